// Radix-4 Booth multiplier, 17 by 8 bits
module xform_mult (
  input  logic signed [16:0] data,
  input  logic signed [7:0]  coef,
  output logic signed [24:0] product
);

  logic [8:0]  digits;
  logic [24:0] term [4];
  logic [7:0]  negate;

  assign digits = {coef, 1'b0};

  // one partial product for each pair of coefficient bits, negated as ones' complement plus one
  always_comb begin
    negate = '0;
    for (int j = 0; j < 4; j++) begin
      logic [2:0]  triple;
      logic [17:0] magnitude;
      triple = digits[2 * j +: 3];
      case (triple)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 18'(data);
        3'b011, 3'b100:                 magnitude = {data, 1'b0};
        default:                        magnitude = '0;
      endcase
      if (triple[2] && triple != 3'b111) begin
        term[j]          = 25'($signed(~magnitude)) << (2 * j);
        negate[2 * j]    = 1'b1;
      end else begin
        term[j] = 25'($signed(magnitude)) << (2 * j);
      end
    end
  end

  assign product = term[0] + term[1] + term[2] + term[3] + 25'(negate);

endmodule
