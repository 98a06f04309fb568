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
  input  logic                   reset_n,

  input  logic [WINDOW_BITS-1:0] window_4,
  input  logic [3:0]             valid_4,
  input  logic [3:0]             eop_4,
  input  logic [15:0]            empty_4,

  input  logic [WINDOW_BITS-1:0] window_5,

  input  logic                   start_6,
  input  logic                   runt_6,
  input  logic [6:4]             rules,

  output logic [11:0][7:0]       header_6,
  output logic [15:0]            option_sum_6,
  output logic [15:0]            option_carry_6,
  output logic [15:0]            tcp_word_6,
  output logic [15:0]            tcp_check_6,
  output logic                   vlan_6,
  output logic [4:0]             layer4_index_6,
  output logic                   options_differ_6,
  output logic [3:0]             lane_live_6,
  output logic [3:0]             lane_end_6,
  output logic [3:0]             end_empty_6,

  output logic                   drop_7,
  output logic                   slow_7,
  output logic                   rewrite_7,
  output logic                   length_check_7,
  output logic [LENGTH_BITS-1:0] length_7,
  output logic [7:0]             count_7
);

  localparam int HEADER_BYTES = 48;
  localparam int HEADER_WORDS = HEADER_BYTES / 2;
  localparam int BASE_WORDS   = 10;
  localparam int OPTION_WORDS = HEADER_WORDS - BASE_WORDS;

  // ==================================================================
  // Stage 1: frame extent, EtherType, option word mask
  // ==================================================================
  logic [WINDOW_BYTES-1:0][7:0] bytes_4;
  logic [3:0]                   lane_ends;
  logic [3:0]                   lane_live;
  logic [3:0]                   lane_end;
  logic [3:0]                   end_empty;
  logic [15:0]                  byte_limit;
  logic [WINDOW_BYTES-1:0]      keep;
  logic [2:0]                   live_count;
  logic [6:0]                   frame_length;
  logic                         vlan;
  logic                         ipv4;
  logic [3:0]                   ihl_unmasked;
  logic [OPTION_WORDS-1:0]      option_mask;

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
  always_comb begin
    for (int position = 0; position < SEGMENT_BYTES; position++) begin
      byte_limit[position] = (5'(position) + {1'b0, end_empty}) < 5'd16;
    end
    for (int lane = 0; lane < WINDOW_SEGMENTS; lane++) begin
      for (int position = 0; position < SEGMENT_BYTES; position++) begin
        keep[SEGMENT_BYTES*lane + position] = lane_live[lane] & (~lane_end[lane] | byte_limit[position]);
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

  // Option word mask
  // Take IHL unmasked. When its byte lies outside the frame the version
  // reads as zero and rule 3 drops the packet before the checksum counts.
  always_comb begin
    ihl_unmasked = vlan ? bytes_4[18][3:0] : bytes_4[14][3:0];
    for (int word = 0; word < OPTION_WORDS; word++) begin
      option_mask[word] = ihl_unmasked >= 4'(6 + word / 2);
    end
  end

  // Stage 1 registers
  logic [WINDOW_BYTES-1:0] keep_5;
  logic                    vlan_5;
  logic                    ipv4_5;
  logic [OPTION_WORDS-1:0] option_mask_5;
  logic [3:0]              lane_live_5;
  logic [3:0]              lane_end_5;
  logic [3:0]              end_empty_5;
  logic [6:0]              frame_length_5;

  always_ff @(posedge clock_5) begin
    keep_5         <= keep;
    vlan_5         <= vlan;
    ipv4_5         <= ipv4;
    option_mask_5  <= option_mask;
    lane_live_5    <= lane_live;
    lane_end_5     <= lane_end;
    end_empty_5    <= end_empty;
    frame_length_5 <= frame_length;
  end

  // ==================================================================
  // Stage 2: header alignment, checksum subtrees, L4 fields
  // ==================================================================
  logic [WINDOW_BYTES-1:0][7:0] bytes_5;
  logic [WINDOW_BYTES-1:0][7:0] masked_5;
  logic [HEADER_BYTES-1:0][7:0] header;
  logic [HEADER_WORDS-1:0][15:0] words;
  logic [BASE_WORDS*16-1:0]     base_words;
  logic [OPTION_WORDS*16-1:0]   option_words;
  logic [15:0]                  base_sum;
  logic [15:0]                  base_carry;
  logic [15:0]                  option_sum;
  logic [15:0]                  option_carry;
  logic [4:0]                   layer4_index;
  logic [15:0]                  tcp_word;
  logic [15:0]                  tcp_check;
  logic                         options_differ;

  assign bytes_5 = window_5;

  // Masking and alignment to L3
  always_comb begin
    for (int position = 0; position < WINDOW_BYTES; position++) begin
      masked_5[position] = bytes_5[position] & {8{keep_5[position]}};
    end
    for (int offset = 0; offset < HEADER_BYTES; offset++) begin
      if (vlan_5) begin
        header[offset] = (18 + offset < WINDOW_BYTES) ? masked_5[(18 + offset) % WINDOW_BYTES] : 8'h00;
      end else begin
        header[offset] = masked_5[14 + offset];
      end
    end
    for (int word = 0; word < HEADER_WORDS; word++) begin
      words[word] = {header[2*word], header[2*word+1]};
    end
  end

  // Checksum subtrees
  // Words 0 to 9 always count once IHL passes rule 4. Option words count
  // up to 2 x IHL and are kept apart for the incremental update.
  always_comb begin
    for (int word = 0; word < BASE_WORDS; word++) begin
      base_words[16*word +: 16] = words[word];
    end
    for (int word = 0; word < OPTION_WORDS; word++) begin
      option_words[16*word +: 16] = words[BASE_WORDS + word] & {16{option_mask_5[word]}};
    end
  end

  hnf_ones_reduce #(
    .WORDS (BASE_WORDS)
  ) u_base_tree (
    .words (base_words),
    .sum   (base_sum),
    .carry (base_carry)
  );

  hnf_ones_reduce #(
    .WORDS (OPTION_WORDS)
  ) u_option_tree (
    .words (option_words),
    .sum   (option_sum),
    .carry (option_carry)
  );

  // Option bytes other than NOP
  always_comb begin
    options_differ = 1'b0;
    for (int word = 0; word < OPTION_WORDS; word++) begin
      options_differ = options_differ | (option_mask_5[word] & (words[BASE_WORDS + word] != 16'h0101));
    end
  end

  // TCP word 6 and checksum
  // L4 = 14 + 4 x (IHL + tag). A TCP header that is rewritten lies wholly
  // in the window, which leaves only L4 = 34, 38 and 42.
  always_comb begin
    layer4_index = {1'b0, header[0][3:0]} + {4'b0000, vlan_5};
    case (layer4_index)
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
  logic [15:0] base_sum_6;
  logic [15:0] base_carry_6;
  logic        ipv4_6;
  logic [6:0]  frame_length_6;

  always_ff @(posedge clock_6) begin
    for (int offset = 0; offset < 12; offset++) begin
      header_6[offset] <= header[offset];
    end
    base_sum_6       <= base_sum;
    base_carry_6     <= base_carry;
    option_sum_6     <= option_sum;
    option_carry_6   <= option_carry;
    tcp_word_6       <= tcp_word;
    tcp_check_6      <= tcp_check;
    vlan_6         <= vlan_5;
    ipv4_6           <= ipv4_5;
    layer4_index_6   <= layer4_index;
    options_differ_6 <= options_differ;
    lane_live_6      <= lane_live_5;
    lane_end_6       <= lane_end_5;
    end_empty_6      <= end_empty_5;
    frame_length_6   <= frame_length_5;
  end

  // ==================================================================
  // Stage 3: checksum, rules, verdict
  // ==================================================================
  logic [15:0] total_sum;
  logic [15:0] total_carry;
  logic        checksum_right;

  hnf_ones_reduce #(
    .WORDS (4)
  ) u_total_tree (
    .words ({option_carry_6, option_sum_6, base_carry_6, base_sum_6}),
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
  logic bad_checksum;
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
    bad_checksum        = ~checksum_right;
    tiny_fragment       = tcp & first & rules[4] & (total_length < {10'b0, header_length} + 16'd20);
    overlap_fragment    = tcp & (fragment_offset == 13'd1) & rules[5];
    fixed_header_beyond = first & ((tcp & (layer4_index_6 > 5'd7)) | (udp & (layer4_index_6 > 5'd10)));
    syn_fin             = tcp & first & tcp_word_6[1] & tcp_word_6[0] & rules[6];
  end

  // Verdict in rule order
  logic       drop;
  logic       slow;
  logic       rewrite;
  logic [7:0] reason;

  always_comb begin
    drop    = 1'b0;
    slow    = 1'b0;
    rewrite = 1'b0;
    reason  = '0;
    if (runt_6) begin
      drop = 1'b1;
    end else if (!ipv4_6) begin
      drop = 1'b0;
    end else if (bad_version) begin
      drop      = 1'b1;
      reason[0] = 1'b1;
    end else if (bad_ihl) begin
      drop      = 1'b1;
      reason[1] = 1'b1;
    end else if (layer4_beyond) begin
      slow      = 1'b1;
      reason[7] = 1'b1;
    end else if (bad_length) begin
      drop      = 1'b1;
      reason[2] = 1'b1;
    end else if (bad_checksum) begin
      drop      = 1'b1;
      reason[3] = 1'b1;
    end else if (tiny_fragment) begin
      drop      = 1'b1;
      reason[4] = 1'b1;
    end else if (overlap_fragment) begin
      drop      = 1'b1;
      reason[5] = 1'b1;
    end else if (fixed_header_beyond) begin
      slow      = 1'b1;
      reason[7] = 1'b1;
    end else if (syn_fin) begin
      drop      = 1'b1;
      reason[6] = 1'b1;
    end else begin
      rewrite = 1'b1;
    end
  end

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_7         <= 1'b0;
      slow_7         <= 1'b0;
      rewrite_7      <= 1'b0;
      length_check_7 <= 1'b0;
      count_7        <= '0;
    end else begin
      drop_7         <= start_6 & drop;
      slow_7         <= start_6 & slow;
      rewrite_7      <= start_6 & rewrite;
      length_check_7 <= start_6 & ipv4_6 & ~runt_6 & ~drop;
      count_7        <= reason & {8{start_6}};
    end
  end

  // Expected length saturates at the largest 14-bit value
  always_ff @(posedge clock_7) begin
    if (|expected_length[16:LENGTH_BITS]) begin
      length_7 <= '1;
    end else begin
      length_7 <= expected_length[LENGTH_BITS-1:0];
    end
  end

endmodule
