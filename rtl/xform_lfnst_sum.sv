// Inverse LFNST column sums: two 16-input adder trees
module xform_lfnst_sum (
  input  logic                    clk,
  input  logic        [31:0][24:0] product,
  output logic         [1:0][15:0] result
);

  logic signed [26:0] partial [2][4];
  logic signed [28:0] total [2];
  logic signed [28:0] sum [2];
  logic signed [21:0] shifted [2];

  // sum the four products of each group and column
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < 4; g++) begin
        partial[h][g] <= 27'($signed(product[8 * g + 4 * h]))
                       + 27'($signed(product[8 * g + 4 * h + 1]))
                       + 27'($signed(product[8 * g + 4 * h + 2]))
                       + 27'($signed(product[8 * g + 4 * h + 3]));
      end
    end
  end

  // sum the groups and add the rounding constant
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sum[h] = 29'(partial[h][0]) + 29'(partial[h][1]) + 29'(partial[h][2]) + 29'(partial[h][3])
             + 29'sd64;
    end
  end

  always_ff @(posedge clk) begin
    total <= sum;
  end

  // shift and clip to 16 bits
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      shifted[h] = 22'(total[h] >>> 7);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (shifted[h] > 22'sd32767) begin
        result[h] <= 16'h7FFF;
      end else if (shifted[h] < -22'sd32768) begin
        result[h] <= 16'h8000;
      end else begin
        result[h] <= shifted[h][15:0];
      end
    end
  end

endmodule
