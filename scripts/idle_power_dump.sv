/* verilator tracing_off */
`timescale 1ns/1ps

module idle_power_dump;

  string activity_file;
  realtime stop_ns;

  // Every run dumps from time 0, so two runs that stop at the two edges of a
  // window give its activity as their difference.
  initial begin
    if ($value$plusargs("saif=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, ddp_tb.dut);
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY STOP %0.3f", $realtime);
      $finish;
    end
  end

endmodule

bind ddp_tb idle_power_dump u_idle_power_dump();
