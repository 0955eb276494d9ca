// Lane result combine, shift and clip
module xform_post
  import xform_pkg::*;
(
  input  logic                     clk,
  input  logic               [3:0] group_hot [8],
  input  logic               [1:0] combine,
  input  logic                     interleave,
  input  logic               [3:0] shift,
  input  logic        [31:0][31:0] acc,
  output logic        [7:0][15:0]  beat,
  output logic        [7:0][15:0]  result
);

  logic signed [31:0] lane [8];
  logic signed [31:0] combined [8];
  logic signed [31:0] stage [8];
  logic        [3:0]  stage_shift;
  logic signed [31:0] shifted [8];
  logic signed [31:0] inverse [8];

  // pick the group that finishes now, from a one-hot copy per lane
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane[i] = '0;
      for (int g = 0; g < 4; g++) begin
        lane[i] = lane[i] | ({32{group_hot[i][g]}} & acc[8 * g + i]);
      end
    end
  end

  // butterfly of even and odd halves, or the sum of two column halves
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      combined[i] = interleave ? lane[4 * (i % 2) + i / 2] : lane[i];
    end
    if (combine == COMBINE_BUTTERFLY) begin
      for (int i = 0; i < 4; i++) begin
        combined[i]     = lane[i] + lane[i + 4];
        combined[7 - i] = lane[i] - lane[i + 4];
      end
    end else if (combine == COMBINE_HALVES) begin
      for (int i = 0; i < 4; i++) begin
        combined[i] = lane[i] + lane[i + 4];
      end
    end
  end

  // inverse rows leave straight from the accumulators, shifted by 10
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      inverse[i] = (interleave ? lane[4 * (i % 2) + i / 2] : lane[i]) >>> 10;
      if (inverse[i] > 32'sd32767) begin
        beat[i] = 16'h7FFF;
      end else if (inverse[i] < -32'sd32768) begin
        beat[i] = 16'h8000;
      end else begin
        beat[i] = inverse[i][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage       <= combined;
    stage_shift <= shift;
  end

  // shift and clip to 16 bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      shifted[i] = stage[i] >>> stage_shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (shifted[i] > 32'sd32767) begin
        result[i] <= 16'h7FFF;
      end else if (shifted[i] < -32'sd32768) begin
        result[i] <= 16'h8000;
      end else begin
        result[i] <= shifted[i][15:0];
      end
    end
  end

endmodule
