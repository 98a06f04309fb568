// ----------------------------------------------------------------------
// hnf_tile.sv
// Hardened tile, one window position
// ----------------------------------------------------------------------

module hnf_tile
  import hnf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic [WINDOW_BITS-1:0]      win_data,
  input  logic [WINDOW_SEGMENTS-1:0]  win_valid,
  input  logic                        win_sop,
  input  logic [WINDOW_SEGMENTS-1:0]  win_eop,
  input  logic [4*WINDOW_SEGMENTS-1:0] win_empty,
  input  logic                        win_runt,
  input  logic                        core_apply,
  input  logic                        core_snapshot,

  output logic [WINDOW_BITS-1:0]      rw_data,
  output logic                        rw_valid,
  output logic                        rw_sop,
  output logic                        rw_eop,
  output logic [3:0]                  rw_empty,
  output logic                        rw_drop,
  output logic                        rw_slow,
  output logic [LENGTH_BITS-1:0]      rw_length,
  output logic                        rw_length_check,

  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,
  input  logic                        ring_commit_end,
  input  logic                        ring_snapshot_busy,
  input  logic [2:0]                  ring_node
);

  localparam int LANE_BITS = SEGMENT_BITS;

  // Scan is inserted after synthesis
  assign scan_out = '0;

  // ==================================================================
  // Resets
  // ==================================================================
  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // ==================================================================
  // Port registers (L4)
  // ==================================================================
  logic [WINDOW_BITS-1:0]      window_4;
  logic [WINDOW_SEGMENTS-1:0]  valid_4;
  logic                        sop_4;
  logic [WINDOW_SEGMENTS-1:0]  eop_4;
  logic [4*WINDOW_SEGMENTS-1:0] empty_4;
  logic                        runt_4;
  logic                        apply_4;
  logic                        snapshot_4;
  logic                        commit_end_4;
  logic                        snapshot_busy_4;

  always_ff @(posedge clk) begin
    window_4 <= win_data;
    empty_4  <= win_empty;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_4    <= '0;
      sop_4      <= 1'b0;
      eop_4      <= '0;
      runt_4     <= 1'b0;
      apply_4    <= 1'b0;
      snapshot_4 <= 1'b0;
    end else begin
      valid_4    <= win_valid;
      sop_4      <= win_sop;
      eop_4      <= win_eop;
      runt_4     <= win_runt;
      apply_4    <= core_apply;
      snapshot_4 <= core_snapshot;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      commit_end_4    <= 1'b0;
      snapshot_busy_4 <= 1'b0;
    end else begin
      commit_end_4    <= ring_commit_end;
      snapshot_busy_4 <= ring_snapshot_busy;
    end
  end

  // ==================================================================
  // Lane 0 sideband (L5 to L9)
  // ==================================================================
  logic       start_4;
  logic       valid_5, valid_6, valid_7, valid_8;
  logic       sop_5,   sop_6,   sop_7,   sop_8;
  logic       eop_5,   eop_6,   eop_7,   eop_8;
  logic       start_5, start_6, start_7, start_8;
  logic       runt_5,  runt_6;
  logic [3:0] empty_5, empty_6, empty_7, empty_8;

  assign start_4 = valid_4[0] & sop_4;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      {valid_5, valid_6, valid_7, valid_8, rw_valid} <= '0;
      {sop_5,   sop_6,   sop_7,   sop_8,   rw_sop}   <= '0;
      {eop_5,   eop_6,   eop_7,   eop_8,   rw_eop}   <= '0;
      {start_5, start_6, start_7, start_8}           <= '0;
      {runt_5,  runt_6}                              <= '0;
    end else begin
      valid_5  <= valid_4[0];
      valid_6  <= valid_5;
      valid_7  <= valid_6;
      valid_8  <= valid_7;
      rw_valid <= valid_8;
      sop_5    <= sop_4;
      sop_6    <= sop_5;
      sop_7    <= sop_6;
      sop_8    <= sop_7;
      rw_sop   <= sop_8;
      eop_5    <= eop_4[0];
      eop_6    <= eop_5;
      eop_7    <= eop_6;
      eop_8    <= eop_7;
      rw_eop   <= eop_8;
      start_5  <= start_4;
      start_6  <= start_5;
      start_7  <= start_6;
      start_8  <= start_7;
      runt_5   <= runt_4;
      runt_6   <= runt_5;
    end
  end

  always_ff @(posedge clk) begin
    empty_5  <= empty_4[3:0];
    empty_6  <= empty_5;
    empty_7  <= empty_6;
    empty_8  <= empty_7;
    rw_empty <= empty_8;
  end

  // ==================================================================
  // Clock gates
  // ==================================================================
  // Lanes 1 to 3 and the parser and rewrite registers of a stage load
  // only when a start enters that stage. The port register is not gated,
  // so that no input port reaches a gate enable through logic.
  logic clock_5;
  logic clock_6;
  logic clock_7;
  logic clock_8;
  logic clock_9;

  hnf_clock_gate u_gate_5 (
    .clk       (clk),
    .enable    (start_4),
    .scan_en   (scan_en),
    .gated_clk (clock_5)
  );

  hnf_clock_gate u_gate_6 (
    .clk       (clk),
    .enable    (start_5),
    .scan_en   (scan_en),
    .gated_clk (clock_6)
  );

  hnf_clock_gate u_gate_7 (
    .clk       (clk),
    .enable    (start_6),
    .scan_en   (scan_en),
    .gated_clk (clock_7)
  );

  hnf_clock_gate u_gate_8 (
    .clk       (clk),
    .enable    (start_7),
    .scan_en   (scan_en),
    .gated_clk (clock_8)
  );

  hnf_clock_gate u_gate_9 (
    .clk       (clk),
    .enable    (start_8),
    .scan_en   (scan_en),
    .gated_clk (clock_9)
  );

  // ==================================================================
  // Window pipeline (L5 to L8)
  // ==================================================================
  logic [LANE_BITS-1:0]             lane_5;
  logic [LANE_BITS-1:0]             lane_6;
  logic [LANE_BITS-1:0]             lane_7;
  logic [LANE_BITS-1:0]             lane_8;
  logic [WINDOW_BITS-1:LANE_BITS]   upper_5;
  logic [WINDOW_BITS-1:LANE_BITS]   upper_6;
  logic [WINDOW_BITS-1:LANE_BITS]   upper_7;
  logic [WINDOW_BITS-1:LANE_BITS]   upper_8;
  logic [WINDOW_BITS-1:0]           window_5;
  logic [WINDOW_BITS-1:0]           window_8;

  always_ff @(posedge clk) begin
    lane_5 <= window_4[LANE_BITS-1:0];
    lane_6 <= lane_5;
    lane_7 <= lane_6;
    lane_8 <= lane_7;
  end

  always_ff @(posedge clock_5) begin
    upper_5 <= window_4[WINDOW_BITS-1:LANE_BITS];
  end

  always_ff @(posedge clock_6) begin
    upper_6 <= upper_5;
  end

  always_ff @(posedge clock_7) begin
    upper_7 <= upper_6;
  end

  always_ff @(posedge clock_8) begin
    upper_8 <= upper_7;
  end

  assign window_5 = {upper_5, lane_5};
  assign window_8 = {upper_8, lane_8};

  // ==================================================================
  // Active configuration and counters
  // ==================================================================
  logic [383:0] dscp_map;
  logic [7:0]   ttl_floor;
  logic [11:0]  scrub_mask;
  logic [6:0]   rules;
  logic [7:0]   count_8;

  hnf_tile_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .ring_node          (ring_node),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_commit_end    (commit_end_4),
    .ring_snapshot_busy (snapshot_busy_4),
    .core_apply         (apply_4),
    .core_snapshot      (snapshot_4),
    .count_increment    (count_8),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .dscp_map           (dscp_map),
    .ttl_floor          (ttl_floor),
    .scrub_mask         (scrub_mask),
    .rules              (rules)
  );

  // ==================================================================
  // Parser (stages 1 to 4)
  // ==================================================================
  logic [9:0][7:0]        header_6;
  logic [15:0]            fresh_sum_6;
  logic [15:0]            fresh_carry_6;
  logic [15:0]            update_sum_6;
  logic [15:0]            update_carry_6;
  logic [15:0]            tcp_word_6;
  logic [15:0]            tcp_check_6;
  logic                   vlan_6;
  logic [4:0]             layer4_index_6;
  logic                   options_differ_6;
  logic [3:0]             lane_live_6;
  logic [3:0]             lane_end_6;
  logic [3:0]             end_empty_6;
  logic                   rewrite;
  logic                   drop_8;
  logic                   slow_8;
  logic                   length_check_8;
  logic [LENGTH_BITS-1:0] length_8;

  hnf_parser u_parser (
    .clk              (clk),
    .clock_5          (clock_5),
    .clock_6          (clock_6),
    .clock_7          (clock_7),
    .clock_8          (clock_8),
    .reset_n          (core_reset_n),
    .window_4         (window_4),
    .valid_4          (valid_4),
    .eop_4            (eop_4),
    .empty_4          (empty_4),
    .window_5         (window_5),
    .runt_6           (runt_6),
    .start_7          (start_7),
    .rules            (rules[6:4]),
    .header_6         (header_6),
    .fresh_sum_6      (fresh_sum_6),
    .fresh_carry_6    (fresh_carry_6),
    .update_sum_6     (update_sum_6),
    .update_carry_6   (update_carry_6),
    .tcp_word_6       (tcp_word_6),
    .tcp_check_6      (tcp_check_6),
    .vlan_6           (vlan_6),
    .layer4_index_6   (layer4_index_6),
    .options_differ_6 (options_differ_6),
    .lane_live_6      (lane_live_6),
    .lane_end_6       (lane_end_6),
    .end_empty_6      (end_empty_6),
    .rewrite          (rewrite),
    .drop_8           (drop_8),
    .slow_8           (slow_8),
    .length_check_8   (length_check_8),
    .length_8         (length_8),
    .count_8          (count_8)
  );

  // ==================================================================
  // Rewrite (stages 3 to 5)
  // ==================================================================
  logic [WINDOW_BITS-1:0] rewritten_8;

  hnf_rewrite u_rewrite (
    .clk              (clk),
    .clock_7          (clock_7),
    .clock_8          (clock_8),
    .reset_n          (core_reset_n),
    .header_6         (header_6),
    .fresh_sum_6      (fresh_sum_6),
    .fresh_carry_6    (fresh_carry_6),
    .update_sum_6     (update_sum_6),
    .update_carry_6   (update_carry_6),
    .tcp_word_6       (tcp_word_6),
    .tcp_check_6      (tcp_check_6),
    .vlan_6           (vlan_6),
    .layer4_index_6   (layer4_index_6),
    .options_differ_6 (options_differ_6),
    .lane_live_6      (lane_live_6),
    .lane_end_6       (lane_end_6),
    .end_empty_6      (end_empty_6),
    .rewrite          (rewrite),
    .dscp_map         (dscp_map),
    .ttl_floor        (ttl_floor),
    .scrub_mask       (scrub_mask),
    .rules            (rules[3:0]),
    .window_8         (window_8),
    .rewritten_8      (rewritten_8)
  );

  // ==================================================================
  // Output registers (L9)
  // ==================================================================
  // Rewritten bytes reach lane 0 only with a start, so lane 0 takes the
  // rewrite output in every cycle.
  logic [LANE_BITS-1:0]           lane_9;
  logic [WINDOW_BITS-1:LANE_BITS] upper_9;

  always_ff @(posedge clk) begin
    lane_9 <= rewritten_8[LANE_BITS-1:0];
  end

  always_ff @(posedge clock_9) begin
    upper_9   <= rewritten_8[WINDOW_BITS-1:LANE_BITS];
    rw_length <= length_8;
  end

  assign rw_data = {upper_9, lane_9};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rw_drop         <= 1'b0;
      rw_slow         <= 1'b0;
      rw_length_check <= 1'b0;
    end else begin
      rw_drop         <= drop_8;
      rw_slow         <= slow_8;
      rw_length_check <= length_check_8;
    end
  end

endmodule
