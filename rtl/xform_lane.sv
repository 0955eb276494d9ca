// Transform lane: coefficient phase, multiply and accumulate
module xform_lane
  import xform_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               clk_ahead,
  input  logic               ahead_first,
  input  logic        [2:0]  ahead_mode,
  input  logic        [1:0]  ahead_size,
  input  logic        [4:0]  ahead_base,
  input  logic               ahead_interleave,
  input  logic               step,
  input  logic        [2:0]  mode,
  input  logic        [1:0]  size,
  input  logic        [7:0]  table_coef,
  input  logic signed [16:0] data,
  input  logic               acc_step,
  input  logic               acc_first,
  input  logic        [15:0] round_value,
  output logic signed [24:0] product,
  output logic signed [31:0] acc
);

  localparam logic [1:0] LOW  = 2'(INDEX % 4);
  localparam logic       HIGH = 1'(INDEX / 4);

  logic        [6:0] phase;
  logic        [6:0] increment;
  logic signed [7:0] coef;
  logic        [4:0] output_index;
  logic        [2:0] scale;
  logic        [6:0] even_phase;
  logic        [6:0] odd_phase;
  logic        [6:0] start_phase;
  logic        [6:0] start_increment;
  logic        [6:0] residue;
  logic        [6:0] period;
  logic        [6:0] advanced;
  logic              ahead_dst;
  logic              dst;
  logic signed [7:0] kernel_coef;
  logic signed [24:0] multiplied;
  logic        [31:0] acc_base;

  // output index of this lane in the coming round
  assign output_index = ahead_base | (ahead_interleave ? {2'd0, LOW, HIGH} : {3'd0, LOW});

  // phases of k 32/N and (2k+1) 32/N, modulo 128
  assign scale      = 3'(3'd3 - {1'b0, ahead_size});
  assign even_phase = 7'({2'd0, output_index} << scale);
  assign odd_phase  = 7'({1'b0, output_index, 1'b1} << scale);
  assign ahead_dst  = (ahead_mode == MODE_FWD_DST) || (ahead_mode == MODE_INV_DST);

  // first phase and step of the round; a DST-7 phase starts positive below 2N+1
  always_comb begin
    case (ahead_mode)
      MODE_FWD_DCT: begin
        start_phase     = even_phase;
        start_increment = 7'(even_phase << 1);
      end
      MODE_FWD_DST: begin
        start_phase     = {1'b0, output_index, 1'b1};
        start_increment = {1'b0, output_index, 1'b1};
      end
      MODE_INV_EO: begin
        start_phase     = HIGH ? odd_phase : 7'd0;
        start_increment = 7'(odd_phase << 1);
      end
      MODE_INV_DCT: begin
        start_phase     = 7'd0;
        start_increment = odd_phase;
      end
      default: begin
        start_phase     = 7'({2'd0, output_index} + 7'd1);
        start_increment = 7'(({2'd0, output_index} + 7'd1) << 1);
      end
    endcase
  end

  // advance the phase: modulo 128, or the DST-7 residue modulo 2N+1 with a sign flip
  assign residue = 7'({1'b0, phase[5:0]} + increment);
  assign period  = 7'((7'd8 << ahead_size) + 7'd1);
  always_comb begin
    if (!ahead_dst) begin
      advanced = 7'(phase + increment);
    end else if (residue >= period) begin
      advanced = {!phase[6], 6'(residue - period)};
    end else begin
      advanced = {phase[6], residue[5:0]};
    end
  end

  // the phase is set up one step ahead of its product
  always_ff @(posedge clk_ahead) begin
    phase     <= ahead_first ? start_phase : advanced;
    increment <= ahead_first ? start_increment : increment;
  end

  assign dst = (mode == MODE_FWD_DST) || (mode == MODE_INV_DST);

  xform_coef u_coef (
    .phase(phase),
    .dst  (dst),
    .size (size),
    .coef (kernel_coef)
  );

  always_ff @(posedge clk) begin
    if (step) begin
      coef <= (mode == MODE_LFNST) ? $signed(table_coef) : kernel_coef;
    end
  end

  // multiply
  xform_mult u_mult (
    .data   (data),
    .coef   (coef),
    .product(multiplied)
  );

  always_ff @(posedge clk) begin
    product <= multiplied;
  end

  // accumulate, the round constant rides on the first product
  assign acc_base = acc_first ? 32'(round_value) : acc;

  always_ff @(posedge clk) begin
    if (acc_step) begin
      acc <= $signed(acc_base) + 32'(product);
    end
  end

endmodule
