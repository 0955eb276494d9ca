// Quantizer dequantization and rate sum
module dq_dequant (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [95:0]       rate_sig,
  input  logic [47:0]       rate_gt1,
  input  logic [6:0]        level_scale,
  input  logic [3:0]        step_shift,
  input  logic              rate_clear,

  input  logic              in_valid,
  input  logic [3:0]        in_position,
  input  logic [13:0]       in_level,
  input  logic              in_sign,
  input  logic              in_quantizer,
  input  logic [1:0]        in_context,
  input  logic [5:0]        in_group,

  output logic              busy,
  output logic [255:0]      tile,
  output logic              tile_done,
  output logic [5:0]        tile_group,
  output logic              row_valid,
  output logic [1:0]        row_index,
  output logic [63:0]       row_data,
  output logic [5:0]        row_group,
  output logic [19:0]       rate_sum
);

  function automatic logic [3:0] position_slot(input logic [3:0] position);
    case (position)
      4'd0:    return 4'd15;
      4'd1:    return 4'd11;
      4'd2:    return 4'd14;
      4'd3:    return 4'd7;
      4'd4:    return 4'd10;
      4'd5:    return 4'd13;
      4'd6:    return 4'd3;
      4'd7:    return 4'd6;
      4'd8:    return 4'd9;
      4'd9:    return 4'd12;
      4'd10:   return 4'd2;
      4'd11:   return 4'd5;
      4'd12:   return 4'd8;
      4'd13:   return 4'd1;
      4'd14:   return 4'd4;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] top_bit(input logic [13:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 1; b < 14; b++) begin
      if (value[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  logic [15:0] levels [16];
  logic [15:0] values [16];
  logic [3:0]  in_slot;
  logic [15:0] signed_level;
  logic        signed_unused;

  assign in_slot = position_slot(in_position);

  dq_adder #(.WIDTH(16)) u_level_sign (
    .a        ({2'b00, in_level} ^ {16{in_sign}}),
    .b        (16'd0),
    .carry_in (in_sign),
    .sum      (signed_level),
    .carry_out(signed_unused)
  );

  // store the signed level, a row is complete with its x = 3 entry
  always_ff @(posedge clk) begin
    if (in_valid) begin
      levels[in_slot] <= signed_level;
    end
    row_index <= in_slot[3:2];
    row_group <= in_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= in_valid && in_slot[1:0] == 2'd3;
    end
  end

  assign row_data = {levels[{row_index, 2'd3}], levels[{row_index, 2'd2}], levels[{row_index, 2'd1}], levels[{row_index, 2'd0}]};

  // stage 1: reconstruction index and rate terms
  logic        d1_valid;
  logic        d1_last;
  logic [3:0]  d1_slot;
  logic        d1_sign;
  logic [5:0]  d1_group;
  logic [14:0] d1_index;
  logic        d1_zero;
  logic        d1_one;
  logic [3:0]  d1_log;
  logic [7:0]  d1_rate_sig;
  logic [7:0]  d1_rate_gt1;

  logic [2:0]  sig_context;
  logic        level_zero;
  logic        level_one;

  assign sig_context = (in_quantizer ? 3'd3 : 3'd0) + 3'(in_context);
  assign level_zero  = in_level == 14'd0;
  assign level_one   = in_level == 14'd1;

  // stage 2: (i << e) LS + 32 - n in carry-save form, n = 1 for a negative level, which
  // rounds the signed value as clause 8.7.3 does
  logic        d2_valid;
  logic        d2_last;
  logic [3:0]  d2_slot;
  logic        d2_sign;
  logic [5:0]  d2_group;
  logic [36:0] d2_sum;
  logic [36:0] d2_carry;
  logic [9:0]  d2_rate;

  logic [28:0]      index_shifted;
  logic [7:0][36:0] scale_rows;
  logic [36:0]      scale_tree_sum;
  logic [36:0]      scale_tree_carry;
  logic [9:0]       position_rate;

  assign index_shifted = 29'(d1_index) << step_shift;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      scale_rows[b] = level_scale[b] ? 37'(index_shifted) << b : 37'd0;
    end
    scale_rows[7] = d1_sign ? 37'd31 : 37'd32;
  end

  dq_sum_tree #(.WIDTH(37), .ROWS(8)) u_scale_tree (
    .rows (scale_rows),
    .sum  (scale_tree_sum),
    .carry(scale_tree_carry)
  );

  always_comb begin
    if (d1_zero) begin
      position_rate = 10'(d1_rate_sig);
    end else if (d1_one) begin
      position_rate = 10'(d1_rate_sig) + 10'd16 + 10'(d1_rate_gt1);
    end else begin
      position_rate = 10'(d1_rate_sig) + 10'd32 + 10'(d1_rate_gt1) + {1'b0, d1_log, 5'd0};
    end
  end

  // stage 3: >> 6 and clip to 32767, or 32768 for a negative level
  logic        d3_valid;
  logic        d3_last;
  logic [3:0]  d3_slot;
  logic        d3_sign;
  logic [5:0]  d3_group;
  logic [15:0] d3_low;
  logic        d3_low_carry;
  logic [14:0] d3_high;
  logic        d3_saturate;
  logic [15:0] d3_magnitude;

  logic [21:0] scaled_low;
  logic        scaled_low_carry;
  logic [14:0] scaled_high;
  logic        scaled_high_unused;

  // Bits 21:0 and 36:22 are added apart, and the carry between them is applied in the
  // next stage, only to decide the clip.
  dq_adder #(.WIDTH(22)) u_scale_add_low (
    .a        (d2_sum[21:0]),
    .b        (d2_carry[21:0]),
    .carry_in (1'b0),
    .sum      (scaled_low),
    .carry_out(scaled_low_carry)
  );

  dq_adder #(.WIDTH(15)) u_scale_add_high (
    .a        (d2_sum[36:22]),
    .b        (d2_carry[36:22]),
    .carry_in (1'b0),
    .sum      (scaled_high),
    .carry_out(scaled_high_unused)
  );

  // bits 36:22 of the sum are zero when the high half is 0 without a carry or all ones with one
  assign d3_saturate  = !((d3_high == 15'd0 && !d3_low_carry) || (d3_high == 15'h7fff && d3_low_carry))
                        || (d3_low[15] && (!d3_sign || d3_low[14:0] != 15'd0));
  assign d3_magnitude = d3_saturate ? {d3_sign, {15{!d3_sign}}} : d3_low;

  // sign the value as it lands in its slot
  logic [15:0] value;
  logic        value_unused;

  dq_adder #(.WIDTH(16)) u_value_sign (
    .a        (d3_magnitude ^ {16{d3_sign}}),
    .b        (16'd0),
    .carry_in (d3_sign),
    .sum      (value),
    .carry_out(value_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid  <= 1'b0;
      d2_valid  <= 1'b0;
      d3_valid  <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      d1_valid  <= in_valid;
      d2_valid  <= d1_valid;
      d3_valid  <= d2_valid;
      tile_done <= d3_valid && d3_last;
    end
  end

  always_ff @(posedge clk) begin
    d1_last     <= in_position == 4'd0;
    d1_slot     <= in_slot;
    d1_sign     <= in_sign;
    d1_group    <= in_group;
    d1_index    <= in_quantizer && !level_zero ? {in_level, 1'b0} - 15'd1 : {in_level, 1'b0};
    d1_zero     <= level_zero;
    d1_one      <= level_one;
    d1_log      <= top_bit(in_level - 14'd1);
    d1_rate_sig <= rate_sig[16*sig_context + (level_zero ? 0 : 8) +: 8];
    d1_rate_gt1 <= rate_gt1[16*in_context + (level_one ? 0 : 8) +: 8];

    d2_last  <= d1_last;
    d2_slot  <= d1_slot;
    d2_sign  <= d1_sign;
    d2_group <= d1_group;
    d2_sum   <= scale_tree_sum;
    d2_carry <= scale_tree_carry;
    d2_rate  <= position_rate;

    d3_last   <= d2_last;
    d3_slot   <= d2_slot;
    d3_sign   <= d2_sign;
    d3_group     <= d2_group;
    d3_low       <= scaled_low[21:6];
    d3_low_carry <= scaled_low_carry;
    d3_high      <= scaled_high;

    tile_group <= d3_group;
  end

  // every processed position adds its rate; 1024 positions of at most 958 stay below 2^20
  logic [19:0] rate_next;
  logic        rate_unused;

  dq_adder #(.WIDTH(20)) u_rate_add (
    .a        (rate_sum),
    .b        (20'(d2_rate)),
    .carry_in (1'b0),
    .sum      (rate_next),
    .carry_out(rate_unused)
  );

  always_ff @(posedge clk) begin
    if (rate_clear) begin
      rate_sum <= '0;
    end else if (d2_valid) begin
      rate_sum <= rate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (d3_valid) begin
      values[d3_slot] <= value;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      tile[16*slot +: 16] = values[slot];
    end
  end

  assign busy = in_valid || d1_valid || d2_valid || d3_valid || tile_done || row_valid;

endmodule
