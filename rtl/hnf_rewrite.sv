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

  input  logic [11:0][7:0]       header_6,
  input  logic [15:0]            option_sum_6,
  input  logic [15:0]            option_carry_6,
  input  logic [15:0]            tcp_word_6,
  input  logic [15:0]            tcp_check_6,
  input  logic                   vlan_6,
  input  logic [4:0]             layer4_index_6,
  input  logic                   options_differ_6,
  input  logic [3:0]             lane_live_6,
  input  logic [3:0]             lane_end_6,
  input  logic [3:0]             end_empty_6,

  input  logic                   rewrite_7,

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
  logic        header_changed;

  // TTL floor and DSCP remap
  always_comb begin
    dscp           = header_6[1][7:2];
    dscp_new       = rules[1] ? dscp_map[6*dscp +: 6] : dscp;
    tos_new        = {dscp_new, header_6[1][1:0]};
    ttl            = header_6[8];
    ttl_new        = (rules[0] && (ttl < ttl_floor)) ? ttl_floor : ttl;
    options_enable = rules[3];
    header_changed = (dscp_new != dscp) | (ttl_new != ttl) | (options_enable & options_differ_6);
  end

  // Option NOP sum
  // Every new option word is 0x0101, so their sum is the word count
  // repeated in both bytes (at most 14, no carry).
  always_comb begin
    option_count   = {header_6[0][3:0], 1'b0} - 5'd10;
    option_new_sum = {3'b000, option_count, 3'b000, option_count};
  end

  // IPv4 checksum, fixed operands
  // RFC 1624 equation 3 with m and m' spread over their words. Only the
  // class modulo 0xFFFF of each operand matters, because word 0 keeps
  // version 4 and the final sum is never zero.
  logic [15:0] partial_sum;
  logic [15:0] partial_carry;

  hnf_ones_reduce #(
    .WORDS (6)
  ) u_header_fixed_tree (
    .words ({options_enable ? option_new_sum  : 16'h0000,
             options_enable ? ~option_carry_6 : 16'h0000,
             options_enable ? ~option_sum_6   : 16'h0000,
             ~{header_6[8], header_6[9]},
             ~{header_6[0], header_6[1]},
             ~{header_6[10], header_6[11]}}),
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
    tcp_changed = tcp_word_new != tcp_word_6;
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
  logic [15:0] word_four_7;
  logic        header_changed_7;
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
    partial_sum_7    <= partial_sum;
    partial_carry_7  <= partial_carry;
    word_zero_7      <= {header_6[0], tos_new};
    word_four_7      <= {ttl_new, header_6[9]};
    header_changed_7 <= header_changed;
    options_enable_7 <= options_enable;
    tcp_sum_7        <= tcp_sum;
    tcp_carry_7      <= tcp_carry;
    tcp_word_new_7   <= tcp_word_new;
    tcp_changed_7    <= tcp_changed;
    vlan_7           <= vlan_6;
    layer4_index_7   <= layer4_index_6;
    lane_live_7      <= lane_live_6;
    lane_end_7       <= lane_end_6;
    end_empty_7      <= end_empty_6;
  end

  // ==================================================================
  // Stage 4: new checksums
  // ==================================================================
  logic [15:0] header_sum;
  logic [15:0] header_carry;
  logic [15:0] header_total;
  logic [15:0] tcp_total;

  hnf_ones_reduce #(
    .WORDS (4)
  ) u_header_tree (
    .words ({word_four_7, word_zero_7, partial_carry_7, partial_sum_7}),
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

  // Stage 4 registers
  logic        write_header_8;
  logic        write_tcp_8;
  logic [15:0] header_check_8;
  logic [15:0] tcp_check_8;
  logic [7:0]  tos_8;
  logic [7:0]  ttl_8;
  logic [15:0] tcp_word_8;
  logic        options_enable_8;
  logic        vlan_8;
  logic [4:0]  layer4_index_8;
  logic [3:0]  lane_live_8;
  logic [3:0]  lane_end_8;
  logic [3:0]  end_empty_8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_header_8 <= 1'b0;
      write_tcp_8    <= 1'b0;
    end else begin
      write_header_8 <= rewrite_7 & header_changed_7;
      write_tcp_8    <= rewrite_7 & tcp_changed_7;
    end
  end

  always_ff @(posedge clock_8) begin
    header_check_8   <= ~header_total;
    tcp_check_8      <= ~tcp_total;
    tos_8            <= word_zero_7[7:0];
    ttl_8            <= word_four_7[15:8];
    tcp_word_8       <= tcp_word_new_7;
    options_enable_8 <= options_enable_7;
    vlan_8           <= vlan_7;
    layer4_index_8   <= layer4_index_7;
    lane_live_8      <= lane_live_7;
    lane_end_8       <= lane_end_7;
    end_empty_8      <= end_empty_7;
  end

  // ==================================================================
  // Stage 5: byte writes
  // ==================================================================
  logic [WINDOW_BYTES-1:0][7:0] bytes_8;
  logic [WINDOW_BYTES-1:0][7:0] new_bytes;
  logic [WINDOW_BYTES-1:0]      write;
  logic [WINDOW_BYTES-1:0]      keep;
  logic [15:0]                  byte_limit;
  logic [5:0]                   layer3;
  logic [6:0]                   layer4;
  logic [5:0]                   tcp_base;

  assign bytes_8 = window_8;

  // Frame bytes only
  // Bytes past the frame end or in an idle lane keep their input value,
  // even where the checksum counted them as zero.
  always_comb begin
    for (int position = 0; position < SEGMENT_BYTES; position++) begin
      byte_limit[position] = (5'(position) + {1'b0, end_empty_8}) < 5'd16;
    end
    for (int lane = 0; lane < WINDOW_SEGMENTS; lane++) begin
      for (int position = 0; position < SEGMENT_BYTES; position++) begin
        keep[SEGMENT_BYTES*lane + position] = lane_live_8[lane] & (~lane_end_8[lane] | byte_limit[position]);
      end
    end
  end

  // Field positions
  always_comb begin
    layer3   = vlan_8 ? 6'd18 : 6'd14;
    layer4   = 7'd14 + {layer4_index_8, 2'b00};
    tcp_base = 6'(layer4 + 7'd12);
  end

  always_comb begin
    for (int position = 0; position < WINDOW_BYTES; position++) begin
      write[position]     = 1'b0;
      new_bytes[position] = bytes_8[position];

      // IPv4 header
      if (write_header_8) begin
        if (6'(position) == layer3 + 6'd1) begin
          write[position]     = 1'b1;
          new_bytes[position] = tos_8;
        end
        if (6'(position) == layer3 + 6'd8) begin
          write[position]     = 1'b1;
          new_bytes[position] = ttl_8;
        end
        if (6'(position) == layer3 + 6'd10) begin
          write[position]     = 1'b1;
          new_bytes[position] = header_check_8[15:8];
        end
        if (6'(position) == layer3 + 6'd11) begin
          write[position]     = 1'b1;
          new_bytes[position] = header_check_8[7:0];
        end
        if (options_enable_8 && (7'(position) >= {1'b0, layer3} + 7'd20) && (7'(position) < layer4)) begin
          write[position]     = 1'b1;
          new_bytes[position] = 8'h01;
        end
      end

      // TCP word 6 and checksum
      if (write_tcp_8) begin
        if (6'(position) == tcp_base) begin
          write[position]     = 1'b1;
          new_bytes[position] = tcp_word_8[15:8];
        end
        if (6'(position) == tcp_base + 6'd1) begin
          write[position]     = 1'b1;
          new_bytes[position] = tcp_word_8[7:0];
        end
        if (6'(position) == tcp_base + 6'd4) begin
          write[position]     = 1'b1;
          new_bytes[position] = tcp_check_8[15:8];
        end
        if (6'(position) == tcp_base + 6'd5) begin
          write[position]     = 1'b1;
          new_bytes[position] = tcp_check_8[7:0];
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < WINDOW_BYTES; position++) begin
      rewritten_8[8*position +: 8] = (write[position] & keep[position]) ? new_bytes[position] : bytes_8[position];
    end
  end

endmodule
