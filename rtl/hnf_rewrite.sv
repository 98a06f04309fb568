// ----------------------------------------------------------------------
// hnf_rewrite.sv
// Header rewrite and incremental checksums
// ----------------------------------------------------------------------

module hnf_rewrite
  import hnf_pkg::*;
(
  input  logic                   clk,
  input  logic                   clock_7,
  input  logic                   clock_8,
  input  logic                   reset_n,

  input  logic [9:0][7:0]        header_6,
  input  logic [15:0]            fresh_sum_6,
  input  logic [15:0]            fresh_carry_6,
  input  logic [15:0]            update_sum_6,
  input  logic [15:0]            update_carry_6,
  input  logic [15:0]            tcp_word_6,
  input  logic [15:0]            tcp_check_6,
  input  logic                   vlan_6,
  input  logic [4:0]             layer4_index_6,
  input  logic                   options_differ_6,
  input  logic [3:0]             lane_live_6,
  input  logic [3:0]             lane_end_6,
  input  logic [3:0]             end_empty_6,

  input  logic                   rewrite,

  input  logic [383:0]           dscp_map,
  input  logic [7:0]             ttl_floor,
  input  logic [11:0]            scrub_mask,
  input  logic [3:0]             rules,

  input  logic [WINDOW_BITS-1:0] window_8,
  output logic [WINDOW_BITS-1:0] rewritten_8
);

  // ==================================================================
  // Stage 3: new field values, fixed checksum operands
  // ==================================================================
  logic [5:0]  dscp;
  logic [5:0]  dscp_new;
  logic [7:0]  tos_new;
  logic [7:0]  ttl;
  logic [7:0]  ttl_new;
  logic        options_enable;
  logic [4:0]  option_count;
  logic [15:0] option_new_sum;
  logic        ttl_changed;
  logic        options_changed;

  // TTL floor and DSCP remap
  always_comb begin
    dscp            = header_6[1][7:2];
    dscp_new        = rules[1] ? dscp_map[6*dscp +: 6] : dscp;
    tos_new         = {dscp_new, header_6[1][1:0]};
    ttl             = header_6[8];
    ttl_changed     = rules[0] & (ttl < ttl_floor);
    ttl_new         = ttl_changed ? ttl_floor : ttl;
    options_enable  = rules[3];
    options_changed = options_enable & options_differ_6;
  end

  // Option NOP sum
  // Every new option word is 0x0101, so their sum is the word count
  // repeated in both bytes (at most 14, no carry).
  always_comb begin
    option_count   = {header_6[0][3:0], 1'b0} - 5'd10;
    option_new_sum = {3'b000, option_count, 3'b000, option_count};
  end

  // IPv4 checksum, operands but new word 0
  // Without option rewrite this is RFC 1624 equation 3 over words 0 and 4.
  // With it, m and m' would need the old option sum. Because the header
  // checksum was right, ~HC + ~m + m' equals the sum of every new header
  // word but the checksum, which needs only the fixed header and the NOP
  // sum. Either way word 0 keeps version 4, so the final sum is never zero
  // and only the class modulo 0xFFFF of each operand matters.
  logic [15:0] partial_sum;
  logic [15:0] partial_carry;

  hnf_ones_reduce #(
    .WORDS (4)
  ) u_header_fixed_tree (
    .words ({{ttl_new, header_6[9]},
             options_enable ? option_new_sum : 16'h0000,
             options_enable ? fresh_carry_6  : update_carry_6,
             options_enable ? fresh_sum_6    : update_sum_6}),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  // TCP flag scrub
  // Scrub only where the total length covers the fixed TCP header, so that
  // no rewrite lands past the frame end.
  logic        tcp_first;
  logic        tcp_covered;
  logic [15:0] tcp_word_new;
  logic        tcp_changed;
  logic [15:0] tcp_sum;
  logic [15:0] tcp_carry;

  always_comb begin
    tcp_first   = (header_6[9] == 8'd6) & ({header_6[6][4:0], header_6[7]} == 13'd0);
    tcp_covered = tcp_first & ({header_6[2], header_6[3]} >= {10'b0, header_6[0][3:0], 2'b00} + 16'd20);
    if (rules[2] && tcp_covered) begin
      tcp_word_new = tcp_word_6 & ~{4'b0000, scrub_mask};
    end else begin
      tcp_word_new = tcp_word_6;
    end
    tcp_changed = rules[2] & tcp_covered & (|(tcp_word_6 & {4'b0000, scrub_mask}));
  end

  hnf_ones_reduce #(
    .WORDS (3)
  ) u_tcp_tree (
    .words ({tcp_word_new, ~tcp_word_6, ~tcp_check_6}),
    .sum   (tcp_sum),
    .carry (tcp_carry)
  );

  // Stage 3 registers
  logic [15:0] partial_sum_7;
  logic [15:0] partial_carry_7;
  logic [15:0] word_zero_7;
  logic [7:0]  ttl_7;
  logic [7:0]  tos_7;
  logic        ttl_changed_7;
  logic        options_changed_7;
  logic        options_enable_7;
  logic [15:0] tcp_sum_7;
  logic [15:0] tcp_carry_7;
  logic [15:0] tcp_word_new_7;
  logic        tcp_changed_7;
  logic        vlan_7;
  logic [4:0]  layer4_index_7;
  logic [3:0]  lane_live_7;
  logic [3:0]  lane_end_7;
  logic [3:0]  end_empty_7;

  always_ff @(posedge clock_7) begin
    partial_sum_7     <= partial_sum;
    partial_carry_7   <= partial_carry;
    word_zero_7       <= {header_6[0], tos_new};
    ttl_7             <= ttl_new;
    tos_7             <= header_6[1];
    ttl_changed_7     <= ttl_changed;
    options_changed_7 <= options_changed;
    options_enable_7  <= options_enable;
    tcp_sum_7         <= tcp_sum;
    tcp_carry_7       <= tcp_carry;
    tcp_word_new_7    <= tcp_word_new;
    tcp_changed_7     <= tcp_changed;
    vlan_7            <= vlan_6;
    layer4_index_7    <= layer4_index_6;
    lane_live_7       <= lane_live_6;
    lane_end_7        <= lane_end_6;
    end_empty_7       <= end_empty_6;
  end

  // ==================================================================
  // Stage 4: new checksums
  // ==================================================================
  logic [15:0] header_sum;
  logic [15:0] header_carry;
  logic [15:0] header_total;
  logic [15:0] tcp_total;

  hnf_ones_reduce #(
    .WORDS (3)
  ) u_header_tree (
    .words ({word_zero_7, partial_carry_7, partial_sum_7}),
    .sum   (header_sum),
    .carry (header_carry)
  );

  hnf_ones_adder u_header_adder (
    .a   (header_sum),
    .b   (header_carry),
    .sum (header_total)
  );

  hnf_ones_adder u_tcp_adder (
    .a   (tcp_sum_7),
    .b   (tcp_carry_7),
    .sum (tcp_total)
  );

  // Frame bytes
  // Bytes past the frame end or in an idle lane keep their input value,
  // even where the checksum counted them as zero.
  logic [WINDOW_BYTES-1:0] keep;

  always_comb begin
    for (int lane = 0; lane < WINDOW_SEGMENTS; lane++) begin
      for (int position = 0; position < SEGMENT_BYTES; position++) begin
        keep[SEGMENT_BYTES*lane + position] = lane_live_7[lane]
                                            & (~lane_end_7[lane] | ((5'(position) + {1'b0, end_empty_7}) < 5'd16));
      end
    end
  end

  // Byte write enables
  // Decode every written position here, so that stage 5 is one mux level.
  logic                    write_header;
  logic                    write_tcp;
  logic [2:0]              tcp_select;
  logic [5:0]              layer3;
  logic [6:0]              layer4;
  logic [WINDOW_BYTES-1:0] write;

  always_comb begin
    write_header = rewrite & ((word_zero_7[7:0] != tos_7) | ttl_changed_7 | options_changed_7);
    write_tcp    = rewrite & tcp_changed_7;
    for (int index = 0; index < 3; index++) begin
      tcp_select[index] = write_tcp & (layer4_index_7 == 5'(5 + index));
    end
    layer3 = vlan_7 ? 6'd18 : 6'd14;
    layer4 = 7'd14 + {layer4_index_7, 2'b00};
    for (int position = 0; position < WINDOW_BYTES; position++) begin
      write[position] = 1'b0;
      if ((6'(position) == layer3 + 6'd1) || (6'(position) == layer3 + 6'd8)
          || (6'(position) == layer3 + 6'd10) || (6'(position) == layer3 + 6'd11)) begin
        write[position] = write_header;
      end
      if ((7'(position) >= {1'b0, layer3} + 7'd20) && (7'(position) < layer4)) begin
        write[position] = write_header & options_enable_7;
      end
      for (int index = 0; index < 3; index++) begin
        if ((position == 46 + 4 * index) || (position == 47 + 4 * index)
            || (position == 50 + 4 * index) || (position == 51 + 4 * index)) begin
          write[position] = write[position] | tcp_select[index];
        end
      end
      write[position] = write[position] & keep[position];
    end
  end

  // Stage 4 registers
  // Write enables load in every cycle and are reset, so that no stale
  // enable reaches lane 0 between starts.
  logic [WINDOW_BYTES-1:0] write_8;
  logic [2:0]              tcp_select_8;
  logic [15:0]             header_check_8;
  logic [15:0]             tcp_check_8;
  logic [7:0]              tos_8;
  logic [7:0]              ttl_8;
  logic [15:0]             tcp_word_8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_8      <= '0;
      tcp_select_8 <= '0;
    end else begin
      write_8      <= write;
      tcp_select_8 <= tcp_select;
    end
  end

  always_ff @(posedge clock_8) begin
    header_check_8 <= ~header_total;
    tcp_check_8    <= ~tcp_total;
    tos_8          <= word_zero_7[7:0];
    ttl_8          <= ttl_7;
    tcp_word_8     <= tcp_word_new_7;
  end

  // ==================================================================
  // Stage 5: byte writes
  // ==================================================================
  // Each written position holds one field for a given L3 and L4, so the
  // new value follows from the position and, past byte 45, the TCP
  // offset. Untagged and tagged header fields never share a position.
  logic [WINDOW_BYTES-1:0][7:0] bytes_8;
  logic [WINDOW_BYTES-1:0][7:0] new_bytes;

  assign bytes_8 = window_8;

  always_comb begin
    for (int position = 0; position < WINDOW_BYTES; position++) begin
      case (position)
        15, 19:  new_bytes[position] = tos_8;
        22, 26:  new_bytes[position] = ttl_8;
        24, 28:  new_bytes[position] = header_check_8[15:8];
        25, 29:  new_bytes[position] = header_check_8[7:0];
        default: new_bytes[position] = 8'h01;
      endcase
      for (int index = 0; index < 3; index++) begin
        if ((position == 46 + 4 * index) && tcp_select_8[index]) begin
          new_bytes[position] = tcp_word_8[15:8];
        end
        if ((position == 47 + 4 * index) && tcp_select_8[index]) begin
          new_bytes[position] = tcp_word_8[7:0];
        end
        if ((position == 50 + 4 * index) && tcp_select_8[index]) begin
          new_bytes[position] = tcp_check_8[15:8];
        end
        if ((position == 51 + 4 * index) && tcp_select_8[index]) begin
          new_bytes[position] = tcp_check_8[7:0];
        end
      end
      rewritten_8[8*position +: 8] = write_8[position] ? new_bytes[position] : bytes_8[position];
    end
  end

endmodule
