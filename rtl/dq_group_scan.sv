// Reverse diagonal group order
module dq_group_scan (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       load,
  input  logic [1:0] load_log2w,
  input  logic [1:0] load_log2h,
  input  logic       load_single,
  input  logic       advance,

  output logic       last,
  output logic [5:0] raster
);

  logic [1:0] log2w;
  logic [2:0] x;
  logic [2:0] y;
  logic [2:0] width_less;
  logic [2:0] height_less;

  // from (w-1, h-1): along the diagonal towards larger y, then to the previous diagonal
  logic [3:0] diagonal_less;
  logic [2:0] next_x;
  logic [2:0] next_y;

  always_comb begin
    diagonal_less = 4'(x) + 4'(y) - 4'd1;
    if (y != height_less && x != 3'd0) begin
      next_x = x - 3'd1;
      next_y = y + 3'd1;
    end else if (diagonal_less > 4'(width_less)) begin
      next_x = width_less;
      next_y = 3'(diagonal_less - 4'(width_less));
    end else begin
      next_x = 3'(diagonal_less);
      next_y = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
    end else if (load) begin
      x <= load_single ? 3'd0 : 3'((4'd1 << load_log2w) - 4'd1);
      y <= load_single ? 3'd0 : 3'((4'd1 << load_log2h) - 4'd1);
    end else if (advance) begin
      x <= next_x;
      y <= next_y;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      log2w       <= load_log2w;
      width_less  <= 3'((4'd1 << load_log2w) - 4'd1);
      height_less <= 3'((4'd1 << load_log2h) - 4'd1);
    end
  end

  assign last   = x == 3'd0 && y == 3'd0;
  assign raster = 6'({3'd0, y} << log2w) | 6'(x);

endmodule
