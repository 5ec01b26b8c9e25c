// 32-bit parallel-prefix adder for the die-state loop.
module sch_predictor_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        carry_in,
  output logic [31:0] sum
);

  logic [31:0] generate_bits [6];
  logic [31:0] propagate_bits [6];
  logic [31:0] carry;

  // Kogge-Stone prefix, five levels of AO21 after the bit generate and propagate.
  // The carry-in is folded into bit 0 as a generate.
  always_comb begin
    generate_bits[0] = a & b;
    propagate_bits[0] = a ^ b;
    generate_bits[0][0] = (a[0] & b[0]) | (carry_in & (a[0] ^ b[0]));
    for (int level = 1; level < 6; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << (level - 1))) begin
          generate_bits[level][i] = generate_bits[level-1][i]
                                    | (propagate_bits[level-1][i] & generate_bits[level-1][i - (1 << (level - 1))]);
          propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i - (1 << (level - 1))];
        end else begin
          generate_bits[level][i] = generate_bits[level-1][i];
          propagate_bits[level][i] = propagate_bits[level-1][i];
        end
      end
    end
    carry = {generate_bits[5][30:0], carry_in};
    sum = propagate_bits[0] ^ carry;
  end

endmodule
