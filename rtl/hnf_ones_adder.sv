// ----------------------------------------------------------------------
// hnf_ones_adder.sv
// 16-bit ones' complement adder with end-around carry
// ----------------------------------------------------------------------

module hnf_ones_adder (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [15:0] generate_bits [5];
  logic [15:0] propagate_bits [5];
  logic        carry_out;
  logic [15:0] carry_in;

  // Kogge-Stone prefix
  always_comb begin
    generate_bits[0]  = a & b;
    propagate_bits[0] = a ^ b;
    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          generate_bits[level+1][bit_index]  = generate_bits[level][bit_index]
                                             | (propagate_bits[level][bit_index] & generate_bits[level][bit_index - (1 << level)]);
          propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index - (1 << level)];
        end else begin
          generate_bits[level+1][bit_index]  = generate_bits[level][bit_index];
          propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
        end
      end
    end
  end

  // End-around carry
  // The carry out enters bit 0 through the group propagate terms, one level
  // after the prefix. A sum of exactly 0xFFFF has no carry out and stays
  // 0xFFFF, so the result is 0x0000 only when a and b are.
  always_comb begin
    carry_out   = generate_bits[4][15];
    carry_in[0] = carry_out;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      carry_in[bit_index] = generate_bits[4][bit_index-1] | (propagate_bits[4][bit_index-1] & carry_out);
    end
    sum = propagate_bits[0] ^ carry_in;
  end

endmodule
