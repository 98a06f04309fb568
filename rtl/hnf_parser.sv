// ----------------------------------------------------------------------
// hnf_parser.sv
// Header parser and verdict for one window
// ----------------------------------------------------------------------

module hnf_parser
  import hnf_pkg::*;
(
  input  logic                   clk,
  input  logic                   clock_5,
  input  logic                   clock_6,
  input  logic                   clock_7,
  input  logic                   clock_8,
  input  logic                   reset_n,

  input  logic [WINDOW_BITS-1:0] window_4,
  input  logic [3:0]             valid_4,
  input  logic [3:0]             eop_4,
  input  logic [15:0]            empty_4,

  input  logic [WINDOW_BITS-1:0] window_5,

  input  logic                   runt_6,
  input  logic                   start_7,
  input  logic [6:4]             rules,

  output logic [9:0][7:0]        header_6,
  output logic [15:0]            fresh_sum_6,
  output logic [15:0]            fresh_carry_6,
  output logic [15:0]            update_sum_6,
  output logic [15:0]            update_carry_6,
  output logic [15:0]            tcp_word_6,
  output logic [15:0]            tcp_check_6,
  output logic                   vlan_6,
  output logic [4:0]             layer4_index_6,
  output logic                   options_differ_6,
  output logic [3:0]             lane_live_6,
  output logic [3:0]             lane_end_6,
  output logic [3:0]             end_empty_6,

  output logic                   rewrite,

  output logic                   drop_8,
  output logic                   slow_8,
  output logic                   length_check_8,
  output logic [LENGTH_BITS-1:0] length_8,
  output logic [7:0]             count_8
);

  localparam int FIXED_BYTES  = 10;
  localparam int FIRST_WORD   = 7;
  localparam int LAST_WORD    = WINDOW_BYTES / 2 - 1;
  localparam int SUM_WORDS    = LAST_WORD - FIRST_WORD + 1;

  // ==================================================================
  // Stage 1: frame extent, EtherType, header word masks
  // ==================================================================
  logic [WINDOW_BYTES-1:0][7:0] bytes_4;
  logic [3:0]                   lane_ends;
  logic [3:0]                   lane_live;
  logic [3:0]                   lane_end;
  logic [3:0]                   end_empty;
  logic [WINDOW_BYTES-1:0]      keep;
  logic [2:0]                   live_count;
  logic [6:0]                   frame_length;
  logic                         vlan;
  logic                         ipv4;
  logic [SUM_WORDS-1:0]         header_words;
  logic [2*SUM_WORDS-1:0]       sum_keep;
  logic [SUM_WORDS-1:0]         option_words;
  logic [4:0]                   layer4_index;

  assign bytes_4 = window_4;

  // First end among live lanes
  // A lane is parsed only while it is valid and no earlier lane ended the
  // frame. An idle lane is parsed as zero at its own position.
  always_comb begin
    lane_ends    = valid_4 & eop_4;
    lane_live[0] = valid_4[0];
    lane_live[1] = valid_4[1] & ~lane_ends[0];
    lane_live[2] = valid_4[2] & ~lane_ends[0] & ~lane_ends[1];
    lane_live[3] = valid_4[3] & ~lane_ends[0] & ~lane_ends[1] & ~lane_ends[2];
    lane_end     = lane_ends & lane_live;
  end

  always_comb begin
    end_empty = '0;
    for (int lane = 0; lane < WINDOW_SEGMENTS; lane++) begin
      end_empty = end_empty | (empty_4[4*lane +: 4] & {4{lane_end[lane]}});
    end
  end

  // Byte keep mask
  // Each lane compares its own empty count, which keeps the selected end
  // count off the path to the EtherType.
  always_comb begin
    for (int lane = 0; lane < WINDOW_SEGMENTS; lane++) begin
      for (int position = 0; position < SEGMENT_BYTES; position++) begin
        keep[SEGMENT_BYTES*lane + position] = lane_live[lane]
                                            & (~lane_ends[lane] | ((5'(position) + {1'b0, empty_4[4*lane +: 4]}) < 5'd16));
      end
    end
  end

  // Frame length
  always_comb begin
    live_count   = 3'(lane_live[0]) + 3'(lane_live[1]) + 3'(lane_live[2]) + 3'(lane_live[3]);
    frame_length = {live_count, 4'b0000} - {3'b000, end_empty};
  end

  // EtherType
  // Compare the masked bytes, since a frame end inside the EtherType still
  // reads the missing byte as zero.
  logic [15:0] outer_type;
  logic [15:0] inner_type;

  always_comb begin
    outer_type = {bytes_4[12] & {8{keep[12]}}, bytes_4[13] & {8{keep[13]}}};
    inner_type = {bytes_4[16] & {8{keep[16]}}, bytes_4[17] & {8{keep[17]}}};
    vlan       = outer_type == 16'h8100;
    ipv4       = vlan ? (inner_type == 16'h0800) : (outer_type == 16'h0800);
  end

  // Header word masks
  // Window word j holds bytes 2j and 2j+1, so the IPv4 header is words
  // 7 + 2 x tag to 7 + 2 x tag + 2 x IHL - 1 and needs no alignment for
  // the checksum. IHL is taken unmasked: when its byte lies outside the
  // frame the version reads as zero and rule 3 drops the packet first.
  logic [SUM_WORDS-1:0] header_plain;
  logic [SUM_WORDS-1:0] header_tagged;
  logic [SUM_WORDS-1:0] option_plain;
  logic [SUM_WORDS-1:0] option_tagged;

  always_comb begin
    for (int word = FIRST_WORD; word <= LAST_WORD; word++) begin
      header_plain[word - FIRST_WORD]  = 6'(word) < 6'd7 + {1'b0, bytes_4[14][3:0], 1'b0};
      header_tagged[word - FIRST_WORD] = (word >= 9) && (6'(word) < 6'd9 + {1'b0, bytes_4[18][3:0], 1'b0});
      option_plain[word - FIRST_WORD]  = (word >= 17) && header_plain[word - FIRST_WORD];
      option_tagged[word - FIRST_WORD] = (word >= 19) && header_tagged[word - FIRST_WORD];
    end
    header_words = vlan ? header_tagged : header_plain;
    option_words = vlan ? option_tagged : option_plain;
  end

  // Checksum byte mask
  // Merge frame and header masks here, which halves the fanout of each
  // mask flop in the stage of the checksum tree.
  always_comb begin
    for (int offset = 0; offset < 2 * SUM_WORDS; offset++) begin
      sum_keep[offset] = keep[2*FIRST_WORD + offset] & header_words[offset / 2];
    end
  end

  // L4 = 14 + 4 x (IHL + tag)
  always_comb begin
    layer4_index = {1'b0, vlan ? bytes_4[18][3:0] : bytes_4[14][3:0]} + {4'b0000, vlan};
  end

  // Stage 1 registers
  logic [WINDOW_BYTES-1:0] keep_5;
  logic                    vlan_5;
  logic                    ipv4_5;
  logic [2*SUM_WORDS-1:0]  sum_keep_5;
  logic [SUM_WORDS-1:0]    option_words_5;
  logic [4:0]              layer4_index_5;
  logic [3:0]              lane_live_5;
  logic [3:0]              lane_end_5;
  logic [3:0]              end_empty_5;
  logic [6:0]              frame_length_5;

  always_ff @(posedge clock_5) begin
    keep_5         <= keep;
    vlan_5         <= vlan;
    ipv4_5         <= ipv4;
    sum_keep_5     <= sum_keep;
    option_words_5 <= option_words;
    layer4_index_5 <= layer4_index;
    lane_live_5    <= lane_live;
    lane_end_5     <= lane_end;
    end_empty_5    <= end_empty;
    frame_length_5 <= frame_length;
  end

  // ==================================================================
  // Stage 2: checksum tree, fixed header, L4 fields
  // ==================================================================
  logic [WINDOW_BYTES-1:0][7:0]  bytes_5;
  logic [WINDOW_BYTES-1:0][7:0]  masked_5;
  logic [SUM_WORDS-1:0][15:0]    window_words;
  logic [SUM_WORDS*16-1:0]       sum_words;
  logic [FIXED_BYTES-1:0][7:0]   header;
  logic [15:0]                   tree_sum [4];
  logic [15:0]                   tcp_word;
  logic [15:0]                   tcp_check;
  logic                          options_differ;

  assign bytes_5 = window_5;

  // Frame bytes
  always_comb begin
    for (int position = 0; position < WINDOW_BYTES; position++) begin
      masked_5[position] = bytes_5[position] & {8{keep_5[position]}};
    end
    for (int word = FIRST_WORD; word <= LAST_WORD; word++) begin
      window_words[word - FIRST_WORD] = {masked_5[2*word], masked_5[2*word+1]};
      sum_words[16*(word - FIRST_WORD) +: 16] = {bytes_5[2*word]   & {8{sum_keep_5[2*(word - FIRST_WORD)]}},
                                                 bytes_5[2*word+1] & {8{sum_keep_5[2*(word - FIRST_WORD) + 1]}}};
    end
  end

  // Checksum tree, first five levels
  // The 25 words reduce in two subtrees to four words, and the last two
  // levels and the test fall into stage 3.
  localparam int LOW_WORDS = 13;

  hnf_ones_reduce #(
    .WORDS (LOW_WORDS)
  ) u_low_tree (
    .words (sum_words[0 +: 16*LOW_WORDS]),
    .sum   (tree_sum[0]),
    .carry (tree_sum[1])
  );

  hnf_ones_reduce #(
    .WORDS (SUM_WORDS - LOW_WORDS)
  ) u_high_tree (
    .words (sum_words[16*LOW_WORDS +: 16*(SUM_WORDS-LOW_WORDS)]),
    .sum   (tree_sum[2]),
    .carry (tree_sum[3])
  );

  // Fixed header aligned to L3
  always_comb begin
    for (int offset = 0; offset < FIXED_BYTES; offset++) begin
      header[offset] = vlan_5 ? masked_5[18 + offset] : masked_5[14 + offset];
    end
  end

  // Fixed header sums for the new checksum
  // The rewrite chooses between the fresh sum of the unchanged words 1, 2,
  // 3 and 6 to 9 and the update terms ~HC, ~w0 and ~w4, by RULES bit 3.
  // Both L3 offsets are summed from window words and selected after the
  // trees, which keeps the tag select off the tree path.
  logic [15:0] fresh_pair  [2][2];
  logic [15:0] update_pair [2][2];
  logic [15:0] fresh_sum;
  logic [15:0] fresh_carry;
  logic [15:0] update_sum;
  logic [15:0] update_carry;

  for (genvar tag = 0; tag < 2; tag++) begin : g_fixed
    localparam int BASE = 2 * tag;

    hnf_ones_reduce #(
      .WORDS (7)
    ) u_fresh_tree (
      .words ({window_words[BASE + 9], window_words[BASE + 8], window_words[BASE + 7], window_words[BASE + 6],
               window_words[BASE + 3], window_words[BASE + 2], window_words[BASE + 1]}),
      .sum   (fresh_pair[tag][0]),
      .carry (fresh_pair[tag][1])
    );

    hnf_ones_reduce #(
      .WORDS (3)
    ) u_update_tree (
      .words ({~window_words[BASE + 4], ~window_words[BASE + 0], ~window_words[BASE + 5]}),
      .sum   (update_pair[tag][0]),
      .carry (update_pair[tag][1])
    );
  end

  always_comb begin
    fresh_sum    = vlan_5 ? fresh_pair[1][0]  : fresh_pair[0][0];
    fresh_carry  = vlan_5 ? fresh_pair[1][1]  : fresh_pair[0][1];
    update_sum   = vlan_5 ? update_pair[1][0] : update_pair[0][0];
    update_carry = vlan_5 ? update_pair[1][1] : update_pair[0][1];
  end

  // Option bytes other than NOP
  always_comb begin
    options_differ = 1'b0;
    for (int word = 0; word < SUM_WORDS; word++) begin
      options_differ = options_differ | (option_words_5[word] & (window_words[word] != 16'h0101));
    end
  end

  // TCP word 6 and checksum
  // A TCP header that is rewritten lies wholly in the window, which leaves
  // only L4 = 34, 38 and 42.
  always_comb begin
    case (layer4_index_5)
      5'd5: begin
        tcp_word  = {masked_5[46], masked_5[47]};
        tcp_check = {masked_5[50], masked_5[51]};
      end
      5'd6: begin
        tcp_word  = {masked_5[50], masked_5[51]};
        tcp_check = {masked_5[54], masked_5[55]};
      end
      5'd7: begin
        tcp_word  = {masked_5[54], masked_5[55]};
        tcp_check = {masked_5[58], masked_5[59]};
      end
      default: begin
        tcp_word  = '0;
        tcp_check = '0;
      end
    endcase
  end

  // Stage 2 registers
  logic [15:0] tree_sum_6 [4];
  logic        ipv4_6;
  logic [6:0]  frame_length_6;

  always_ff @(posedge clock_6) begin
    header_6         <= header;
    tree_sum_6       <= tree_sum;
    fresh_sum_6      <= fresh_sum;
    fresh_carry_6    <= fresh_carry;
    update_sum_6     <= update_sum;
    update_carry_6   <= update_carry;
    tcp_word_6       <= tcp_word;
    tcp_check_6      <= tcp_check;
    vlan_6           <= vlan_5;
    ipv4_6           <= ipv4_5;
    layer4_index_6   <= layer4_index_5;
    options_differ_6 <= options_differ;
    lane_live_6      <= lane_live_5;
    lane_end_6       <= lane_end_5;
    end_empty_6      <= end_empty_5;
    frame_length_6   <= frame_length_5;
  end

  // ==================================================================
  // Stage 3: checksum and rules
  // ==================================================================
  logic [15:0] total_sum;
  logic [15:0] total_carry;
  logic        checksum_right;

  hnf_ones_reduce #(
    .WORDS (4)
  ) u_total_tree (
    .words ({tree_sum_6[3], tree_sum_6[2], tree_sum_6[1], tree_sum_6[0]}),
    .sum   (total_sum),
    .carry (total_carry)
  );

  // Checksum test without the carry chain
  // The end-around sum of a and b is 0xFFFF exactly when a + b is 0xFFFF,
  // that is a = ~b, or when a and b are both 0xFFFF.
  assign checksum_right = (&(total_sum ^ total_carry)) | (&total_sum & &total_carry);

  // Header fields
  logic [3:0]  version;
  logic [3:0]  ihl;
  logic [5:0]  header_length;
  logic [15:0] total_length;
  logic [12:0] fragment_offset;
  logic [7:0]  protocol;
  logic        tcp;
  logic        udp;
  logic        first;
  logic        frame_ends;
  logic [16:0] expected_length;

  always_comb begin
    version         = header_6[0][7:4];
    ihl             = header_6[0][3:0];
    header_length   = {ihl, 2'b00};
    total_length    = {header_6[2], header_6[3]};
    fragment_offset = {header_6[6][4:0], header_6[7]};
    protocol        = header_6[9];
    tcp             = protocol == 8'd6;
    udp             = protocol == 8'd17;
    first           = fragment_offset == 13'd0;
    frame_ends      = |lane_end_6;
    expected_length = {1'b0, total_length} + 17'd14 + {14'b0, vlan_6, 2'b00};
  end

  // Rules 3 to 11
  logic bad_version;
  logic bad_ihl;
  logic layer4_beyond;
  logic bad_length;
  logic tiny_fragment;
  logic overlap_fragment;
  logic fixed_header_beyond;
  logic syn_fin;

  always_comb begin
    bad_version         = version != 4'd4;
    bad_ihl             = ihl < 4'd5;
    layer4_beyond       = layer4_index_6 > 5'd12;
    bad_length          = (total_length < {10'b0, header_length})
                        | (frame_ends & ({10'b0, frame_length_6} < expected_length));
    tiny_fragment       = tcp & first & rules[4] & (total_length < {10'b0, header_length} + 16'd20);
    overlap_fragment    = tcp & (fragment_offset == 13'd1) & rules[5];
    fixed_header_beyond = first & ((tcp & (layer4_index_6 > 5'd7)) | (udp & (layer4_index_6 > 5'd10)));
    syn_fin             = tcp & first & tcp_word_6[1] & tcp_word_6[0] & rules[6];
  end

  // Stage 3 registers
  logic                   runt_7;
  logic                   ipv4_7;
  logic                   bad_version_7;
  logic                   bad_ihl_7;
  logic                   layer4_beyond_7;
  logic                   bad_length_7;
  logic                   checksum_right_7;
  logic                   tiny_fragment_7;
  logic                   overlap_fragment_7;
  logic                   fixed_header_beyond_7;
  logic                   syn_fin_7;
  logic [LENGTH_BITS-1:0] length_7;

  always_ff @(posedge clock_7) begin
    runt_7                <= runt_6;
    ipv4_7                <= ipv4_6;
    bad_version_7         <= bad_version;
    bad_ihl_7             <= bad_ihl;
    layer4_beyond_7       <= layer4_beyond;
    bad_length_7          <= bad_length;
    checksum_right_7      <= checksum_right;
    tiny_fragment_7       <= tiny_fragment;
    overlap_fragment_7    <= overlap_fragment;
    fixed_header_beyond_7 <= fixed_header_beyond;
    syn_fin_7             <= syn_fin;
  end

  // Expected length saturates at the largest 14-bit value
  always_ff @(posedge clock_7) begin
    if (|expected_length[16:LENGTH_BITS]) begin
      length_7 <= '1;
    end else begin
      length_7 <= expected_length[LENGTH_BITS-1:0];
    end
  end

  // ==================================================================
  // Stage 4: verdict
  // ==================================================================
  logic       drop;
  logic       slow;
  logic [7:0] reason;

  // Verdict in rule order
  always_comb begin
    drop    = 1'b0;
    slow    = 1'b0;
    rewrite = 1'b0;
    reason  = '0;
    if (!start_7) begin
      drop = 1'b0;
    end else if (runt_7) begin
      drop = 1'b1;
    end else if (!ipv4_7) begin
      drop = 1'b0;
    end else if (bad_version_7) begin
      drop      = 1'b1;
      reason[0] = 1'b1;
    end else if (bad_ihl_7) begin
      drop      = 1'b1;
      reason[1] = 1'b1;
    end else if (layer4_beyond_7) begin
      slow      = 1'b1;
      reason[7] = 1'b1;
    end else if (bad_length_7) begin
      drop      = 1'b1;
      reason[2] = 1'b1;
    end else if (!checksum_right_7) begin
      drop      = 1'b1;
      reason[3] = 1'b1;
    end else if (tiny_fragment_7) begin
      drop      = 1'b1;
      reason[4] = 1'b1;
    end else if (overlap_fragment_7) begin
      drop      = 1'b1;
      reason[5] = 1'b1;
    end else if (fixed_header_beyond_7) begin
      slow      = 1'b1;
      reason[7] = 1'b1;
    end else if (syn_fin_7) begin
      drop      = 1'b1;
      reason[6] = 1'b1;
    end else begin
      rewrite = 1'b1;
    end
  end

  // Stage 4 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_8         <= 1'b0;
      slow_8         <= 1'b0;
      length_check_8 <= 1'b0;
      count_8        <= '0;
    end else begin
      drop_8         <= drop;
      slow_8         <= slow;
      length_check_8 <= start_7 & ipv4_7 & ~runt_7 & ~drop;
      count_8        <= reason;
    end
  end

  always_ff @(posedge clock_8) begin
    length_8 <= length_7;
  end

endmodule
