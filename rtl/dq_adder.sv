// Parallel-prefix adder
module dq_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Sklansky prefix: at level l every bit with bit l of its index set
  // takes the group below it, whose top bit has that index bit clear
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH:0]   carry;

  always_comb begin
    int below;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; (1 << level) < WIDTH; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          below = ((i >> level) << level) - 1;
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[below]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[below];
        end
      end
    end
    carry = {generate_bits, carry_in};
  end

  assign sum       = a ^ b ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
