// Run accumulator, write register and bypass of one feature memory.
module ddp_label_merge #(
  parameter int FEATURE = 0  // 0 area, 1 bbox, 2 peak, 3 sum
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_start,
  input  logic        op_pixel,
  input  logic        op_read,
  input  logic [1:0]  op_tag,
  input  logic        op_write,
  input  logic [7:0]  op_label,
  input  logic        op_flag,
  input  logic [23:0] op_d2,
  input  logic [10:0] op_col,
  input  logic [15:0] op_line,
  input  logic [31:0] read_data,
  output logic        wr_select,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  logic [31:0] accumulator;
  logic [31:0] history1;
  logic [31:0] history2;
  logic [31:0] fetched;
  logic [31:0] base;
  logic [31:0] merged;
  logic [31:0] written;

  // BYPASS
  // Tag 1 is the latest write, 2 and 3 the two before it.
  always_comb begin
    case (op_tag)
      2'd1:    fetched = wr_data;
      2'd2:    fetched = history1;
      2'd3:    fetched = history2;
      default: fetched = read_data;
    endcase
  end

  // MERGE
  generate
    if (FEATURE == 0) begin : g_area
      logic [11:0] area_sum;
      logic [10:0] area;
      logic [15:0] base_age;
      logic [15:0] read_age;
      logic        read_older;
      logic [15:0] y_min;
      logic [15:0] age;
      logic        tall;
      logic        incomplete;

      always_comb begin
        base = op_start ? {5'd0, op_line, 11'd0} : accumulator;
        area_sum = {1'b0, base[10:0]} + {11'd0, op_pixel} + (op_read ? {1'b0, fetched[10:0]} : 12'd0);
        area = area_sum[11] ? 11'h7ff : area_sum[10:0];
        base_age = op_line - base[26:11];
        read_age = op_line - fetched[26:11];
        read_older = op_read && read_age > base_age;
        y_min = read_older ? fetched[26:11] : base[26:11];
        age = read_older ? read_age : base_age;
        tall = base[27] || (op_read && fetched[27]);
        incomplete = base[28] || op_flag || (op_read && fetched[28]);
        merged = {3'd0, incomplete, tall, y_min, area};
        written = {3'd0, incomplete, tall || age > 16'd63, y_min, area};
      end
    end else if (FEATURE == 1) begin : g_bbox
      logic [10:0] x_min;
      logic [10:0] x_max;

      always_comb begin
        base = op_start ? {10'd0, 11'd0, 11'h7ff} : accumulator;
        x_min = base[10:0];
        x_max = base[21:11];
        if (op_pixel && op_col < x_min) begin
          x_min = op_col;
        end
        if (op_pixel && op_col > x_max) begin
          x_max = op_col;
        end
        if (op_read && fetched[10:0] < x_min) begin
          x_min = fetched[10:0];
        end
        if (op_read && fetched[21:11] > x_max) begin
          x_max = fetched[21:11];
        end
        merged = {10'd0, x_max, x_min};
        written = {4'd0, op_line[5:0], x_max, x_min};
      end
    end else if (FEATURE == 2) begin : g_peak
      logic [23:0] peak;

      always_comb begin
        base = op_start ? 32'd0 : accumulator;
        peak = base[23:0];
        if (op_pixel && op_d2 > peak) begin
          peak = op_d2;
        end
        if (op_read && fetched[23:0] > peak) begin
          peak = fetched[23:0];
        end
        merged = {8'd0, peak};
        written = merged;
      end
    end else begin : g_sum
      logic [33:0] total;

      always_comb begin
        base = op_start ? 32'd0 : accumulator;
        total = {2'd0, base} + {10'd0, op_pixel ? op_d2 : 24'd0} + {2'd0, op_read ? fetched : 32'd0};
        merged = total[33:32] != 2'd0 ? 32'hffff_ffff : total[31:0];
        written = merged;
      end
    end
  endgenerate

  // ACCUMULATOR AND WRITE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 32'd0;
      wr_select <= 1'b0;
      wr_addr <= 8'd0;
      wr_data <= 32'd0;
      history1 <= 32'd0;
      history2 <= 32'd0;
    end else begin
      wr_select <= op_valid && op_write;
      if (op_valid) begin
        accumulator <= merged;
      end
      if (op_valid && op_write) begin
        wr_addr <= op_label;
        wr_data <= written;
        history1 <= wr_data;
        history2 <= history1;
      end
    end
  end

endmodule
