// ----------------------------------------------------------------------
// hnf_tile_registers.sv
// Tile ring node, configuration and counters
// ----------------------------------------------------------------------

module hnf_tile_registers
  import hnf_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               ring_node,

  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,
  input  logic                     ring_commit_end,
  input  logic                     ring_snapshot_busy,

  input  logic                     core_apply,
  input  logic                     core_snapshot,
  input  logic [TILE_COUNTERS-1:0] count_increment,

  output logic [383:0]             dscp_map,
  output logic [7:0]               ttl_floor,
  output logic [11:0]              scrub_mask,
  output logic [6:0]               rules
);

  localparam logic [6:0] RULES_RESET = 7'h70;

  logic                    node_rst_n;
  logic                    shadow_rst_n;

  logic                    header_message;
  logic                    header_take;
  logic [3:0]              header_node;
  logic                    header_write;
  logic [ADDRESS_BITS-1:0] header_address;
  logic [1:0]              lookup_status;
  logic                    access_write;
  logic                    access_read;
  logic [ADDRESS_BITS-1:0] access_address;
  logic [RING_BITS-1:0]    access_data;
  logic [RING_BITS-1:0]    read_data;

  logic [3:0]              commit_pending;
  logic                    commit_passing;

  logic                    header_config;
  logic                    header_counter;
  logic                    access_dscp;

  logic [5:0]              dscp_shadow [64];
  logic [7:0]              ttl_shadow;
  logic [11:0]             scrub_shadow;
  logic [6:0]              rules_shadow;

  logic                    active_clk;
  logic [2:0]              snapshot_step;

  logic [47:0]             count          [TILE_COUNTERS];
  logic [TILE_COUNTERS-1:0][47:0] snapshot;
  logic [2:0]              snapshot_clk;
  logic [47:0]             snapshot_word;
  logic                    snapshot_clear;
  logic                    ring_clear_refuse;

  // ------------------------------------------------------------------
  // Ring reset and node
  // ------------------------------------------------------------------
  hnf_ring_reset u_ring_reset (
    .clk          (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .node_rst_n   (node_rst_n),
    .shadow_rst_n (shadow_rst_n)
  );

  hnf_ring_node #(
    .BROADCAST (1'b1)
  ) u_node (
    .clk            (ring_clk),
    .rst_n          (node_rst_n),
    .node_number    ({1'b0, ring_node}),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .header_message (header_message),
    .header_take    (header_take),
    .header_node    (header_node),
    .header_write   (header_write),
    .header_address (header_address),
    .lookup_status  (lookup_status),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  // ------------------------------------------------------------------
  // Commits in flight
  // ------------------------------------------------------------------
  // Count commit messages that have passed this tile and not yet ended at the top
  assign commit_passing = header_message & (header_node == TOP_NODE) & header_write & (header_address == '0);

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n)
      commit_pending <= 4'd0;
    else if (commit_passing && !(ring_commit_end && commit_pending != 4'd0))
      commit_pending <= commit_pending + 4'd1;
    else if (!commit_passing && ring_commit_end && commit_pending != 4'd0)
      commit_pending <= commit_pending - 4'd1;
  end

  // ------------------------------------------------------------------
  // Header lookup
  // ------------------------------------------------------------------
  assign header_config  = (header_address[8:6] == 3'b000) | (header_address == 9'h040) |
                          (header_address == 9'h041) | (header_address == 9'h042);
  assign header_counter = (header_address[8:5] == 4'b0100) & (header_address[1:0] != 2'd3);

  always_comb begin
    if (header_config && header_write && commit_pending != 4'd0)
      lookup_status = STATUS_REFUSED;
    else if (header_config)
      lookup_status = STATUS_DONE;
    else if (header_counter && !header_write && (ring_snapshot_busy || ring_clear_refuse))
      lookup_status = STATUS_REFUSED;
    else if (header_counter && !header_write)
      lookup_status = STATUS_DONE;
    else
      lookup_status = STATUS_ERROR;
  end

  // ------------------------------------------------------------------
  // Shadow configuration
  // ------------------------------------------------------------------
  assign access_dscp = access_write & (access_address[8:6] == 3'b000);

  for (genvar i = 0; i < 64; i++) begin : g_dscp_shadow
    always_ff @(posedge ring_clk) begin
      if (!shadow_rst_n)
        dscp_shadow[i] <= 6'(i);
      else if (access_dscp && access_address[5:0] == 6'(i))
        dscp_shadow[i] <= access_data[5:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!shadow_rst_n) begin
      ttl_shadow   <= 8'h00;
      scrub_shadow <= 12'h000;
      rules_shadow <= RULES_RESET;
    end else if (access_write) begin
      if (access_address == 9'h040)
        ttl_shadow <= access_data[7:0];
      if (access_address == 9'h041)
        scrub_shadow <= access_data[11:0];
      if (access_address == 9'h042)
        rules_shadow <= access_data[6:0];
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  assign snapshot_word = snapshot[access_address[4:2]];

  always_comb begin
    read_data = '0;
    if (access_address[8:6] == 3'b000)
      read_data[5:0] = dscp_shadow[access_address[5:0]];
    else if (access_address == 9'h040)
      read_data[7:0] = ttl_shadow;
    else if (access_address == 9'h041)
      read_data[11:0] = scrub_shadow;
    else if (access_address == 9'h042)
      read_data[6:0] = rules_shadow;
    else if (access_address[1:0] == 2'd0)
      read_data = snapshot_word[15:0];
    else if (access_address[1:0] == 2'd1)
      read_data = snapshot_word[31:16];
    else
      read_data = snapshot_word[47:32];
  end

  // ------------------------------------------------------------------
  // Active configuration
  // ------------------------------------------------------------------
  // The shadow copy is stable while core_apply can be high, since every tile refuses
  // shadow writes until the commit has ended
  hnf_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (core_apply | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  for (genvar i = 0; i < 64; i++) begin : g_dscp_active
    always_ff @(posedge active_clk) begin
      if (!rst_n)
        dscp_map[6*i+5:6*i] <= 6'(i);
      else
        dscp_map[6*i+5:6*i] <= dscp_shadow[i];
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      ttl_floor  <= 8'h00;
      scrub_mask <= 12'h000;
      rules      <= RULES_RESET;
    end else begin
      ttl_floor  <= ttl_shadow;
      scrub_mask <= scrub_shadow;
      rules      <= rules_shadow;
    end
  end

  // ------------------------------------------------------------------
  // Counters and snapshots
  // ------------------------------------------------------------------
  for (genvar r = 0; r < TILE_COUNTERS; r++) begin : g_counter
    hnf_counter #(
      .INCREMENT_BITS (1)
    ) u_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .increment   (count_increment[r]),
      .count       (count[r])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_step[2:1] <= 2'b00;
    else
      snapshot_step[2:1] <= snapshot_step[1:0];
  end

  assign snapshot_step[0] = core_snapshot;

  hnf_snapshot_clear u_snapshot_clear (
    .clk            (clk),
    .rst_n          (rst_n),
    .snapshot_start (snapshot_step[0]),
    .clear          (snapshot_clear),
    .ring_clk       (ring_clk),
    .ring_rst_n     (node_rst_n),
    .ring_refuse    (ring_clear_refuse)
  );

  // Take part p of every count p cycles after the strobe, when the carries have reached it
  for (genvar p = 0; p < 3; p++) begin : g_snapshot_part
    hnf_clock_gate u_snapshot_gate (
      .clk       (clk),
      .enable    (snapshot_step[p] | snapshot_clear),
      .scan_en   (scan_en),
      .gated_clk (snapshot_clk[p])
    );

    for (genvar r = 0; r < TILE_COUNTERS; r++) begin : g_counter
      always_ff @(posedge snapshot_clk[p]) begin
        if (snapshot_step[p])
          snapshot[r][16*p+15:16*p] <= count[r][16*p+15:16*p];
        else
          snapshot[r][16*p+15:16*p] <= '0;
      end
    end
  end

endmodule
