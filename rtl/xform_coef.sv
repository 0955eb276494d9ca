// Transform kernel coefficient
module xform_coef (
  input  logic              [6:0] phase,
  input  logic                    dst,
  input  logic              [1:0] size,
  output logic signed       [7:0] coef
);

  logic [5:0] dct_index;
  logic [5:0] dst_half;
  logic [4:0] dst_index;
  logic [6:0] dct_value;
  logic [6:0] dst_value;
  logic [6:0] magnitude;
  logic       negative;

  // DCT-2 phase in units of pi/64: fold the quadrant onto 0 to 32
  assign dct_index = phase[5] ? 6'(6'd32 - {1'b0, phase[4:0]}) : {1'b0, phase[4:0]};

  // index 0 only occurs in row 0
  always_comb begin
    case (dct_index)
      6'd0:    dct_value = 7'd64;
      6'd1:    dct_value = 7'd90;
      6'd2:    dct_value = 7'd90;
      6'd3:    dct_value = 7'd90;
      6'd4:    dct_value = 7'd89;
      6'd5:    dct_value = 7'd88;
      6'd6:    dct_value = 7'd87;
      6'd7:    dct_value = 7'd85;
      6'd8:    dct_value = 7'd83;
      6'd9:    dct_value = 7'd82;
      6'd10:   dct_value = 7'd80;
      6'd11:   dct_value = 7'd78;
      6'd12:   dct_value = 7'd75;
      6'd13:   dct_value = 7'd73;
      6'd14:   dct_value = 7'd70;
      6'd15:   dct_value = 7'd67;
      6'd16:   dct_value = 7'd64;
      6'd17:   dct_value = 7'd61;
      6'd18:   dct_value = 7'd57;
      6'd19:   dct_value = 7'd54;
      6'd20:   dct_value = 7'd50;
      6'd21:   dct_value = 7'd46;
      6'd22:   dct_value = 7'd43;
      6'd23:   dct_value = 7'd38;
      6'd24:   dct_value = 7'd36;
      6'd25:   dct_value = 7'd31;
      6'd26:   dct_value = 7'd25;
      6'd27:   dct_value = 7'd22;
      6'd28:   dct_value = 7'd18;
      6'd29:   dct_value = 7'd13;
      6'd30:   dct_value = 7'd9;
      6'd31:   dct_value = 7'd4;
      default: dct_value = 7'd0;
    endcase
  end

  // DST-7 phase kept as its sign (bit 6) and its residue r modulo 2N+1 (bits 5:0):
  // r up to N reads s[r], above N reads s[2N+1-r], r = 0 reads 0
  assign dst_half  = 6'((6'd8 << size) + 6'd1);
  assign dst_index = (phase[5:0] <= 6'(6'd4 << size)) ? phase[4:0] : 5'(dst_half - phase[5:0]);

  always_comb begin
    case ({size, dst_index})
      {2'd0, 5'd1}:  dst_value = 7'd29;
      {2'd0, 5'd2}:  dst_value = 7'd55;
      {2'd0, 5'd3}:  dst_value = 7'd74;
      {2'd0, 5'd4}:  dst_value = 7'd84;
      {2'd1, 5'd1}:  dst_value = 7'd17;
      {2'd1, 5'd2}:  dst_value = 7'd32;
      {2'd1, 5'd3}:  dst_value = 7'd46;
      {2'd1, 5'd4}:  dst_value = 7'd60;
      {2'd1, 5'd5}:  dst_value = 7'd71;
      {2'd1, 5'd6}:  dst_value = 7'd78;
      {2'd1, 5'd7}:  dst_value = 7'd85;
      {2'd1, 5'd8}:  dst_value = 7'd86;
      {2'd2, 5'd1}:  dst_value = 7'd8;
      {2'd2, 5'd2}:  dst_value = 7'd17;
      {2'd2, 5'd3}:  dst_value = 7'd25;
      {2'd2, 5'd4}:  dst_value = 7'd33;
      {2'd2, 5'd5}:  dst_value = 7'd40;
      {2'd2, 5'd6}:  dst_value = 7'd48;
      {2'd2, 5'd7}:  dst_value = 7'd55;
      {2'd2, 5'd8}:  dst_value = 7'd62;
      {2'd2, 5'd9}:  dst_value = 7'd68;
      {2'd2, 5'd10}: dst_value = 7'd73;
      {2'd2, 5'd11}: dst_value = 7'd77;
      {2'd2, 5'd12}: dst_value = 7'd81;
      {2'd2, 5'd13}: dst_value = 7'd85;
      {2'd2, 5'd14}: dst_value = 7'd87;
      {2'd2, 5'd15}: dst_value = 7'd88;
      {2'd2, 5'd16}: dst_value = 7'd88;
      default:       dst_value = 7'd0;
    endcase
  end

  // DCT-2 is negative in the second and third quadrants
  assign magnitude = dst ? dst_value : dct_value;
  assign negative  = dst ? phase[6] : (phase[6] ^ phase[5]);
  assign coef      = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
