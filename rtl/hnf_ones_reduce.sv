// ----------------------------------------------------------------------
// hnf_ones_reduce.sv
// Ones' complement carry-save reduction to two words
// ----------------------------------------------------------------------

module hnf_ones_reduce #(
  parameter int WORDS = 3
) (
  input  logic [WORDS*16-1:0] words,
  output logic [15:0]         sum,
  output logic [15:0]         carry
);

  // ------------------------------------------------------------------
  // Tree shape
  // ------------------------------------------------------------------
  function automatic int next_count(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = WORDS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = WORDS;
    levels = 0;
    while (count > 2) begin
      count  = next_count(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ------------------------------------------------------------------
  // Carry-save levels
  // ------------------------------------------------------------------
  // The carry out of bit 15 weighs 2^16, which is 1 modulo 2^16 - 1, so
  // every carry word is rotated left by one instead of shifted.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT           = count_at(level);
    localparam int PREVIOUS_GROUPS = count_at(level > 0 ? level - 1 : 0) / 3;

    logic [15:0] level_words [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < WORDS; index++) begin : g_word
        assign level_words[index] = words[16*index +: 16];
      end
    end else begin : g_compress
      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : g_group
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;
        logic [15:0] majority;

        assign a        = g_level[level-1].level_words[3*group];
        assign b        = g_level[level-1].level_words[3*group+1];
        assign c        = g_level[level-1].level_words[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);

        assign level_words[2*group]   = a ^ b ^ c;
        assign level_words[2*group+1] = {majority[14:0], majority[15]};
      end

      for (genvar index = 2 * PREVIOUS_GROUPS; index < COUNT; index++) begin : g_pass
        assign level_words[index] = g_level[level-1].level_words[index + PREVIOUS_GROUPS];
      end
    end
  end

  // ------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------
  if (count_at(LEVELS) == 1) begin : g_single
    assign sum   = g_level[LEVELS].level_words[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum   = g_level[LEVELS].level_words[0];
    assign carry = g_level[LEVELS].level_words[1];
  end

endmodule
