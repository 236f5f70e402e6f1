// Reset synchronizer whose output asserts and releases on a clock edge.
module ddp_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Neither stage has an asynchronous clear, so the domain enters reset at an
  // edge as well. The clock must run while rst_in_n is low.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // TEST BYPASS
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
