// ----------------------------------------------------------------------
// hnf_top_registers.sv
// Top ring node, commit, snapshot and counters
// ----------------------------------------------------------------------

module hnf_top_registers
  import hnf_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_core_rst_n,
  input  logic                   scan_en,

  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,
  output logic                   ring_commit_end,
  output logic                   ring_snapshot_busy,

  input  logic [3:0]             count_runts,
  input  logic [3:0]             count_length_errors,
  input  logic [3:0]             count_protocol_errors,
  input  logic [3:0]             count_discarded,

  output logic [TILES-1:0]       core_apply_tile,
  output logic [TILES-1:0]       core_snapshot_tile,
  output logic [5:0]             min_length,
  output logic [LENGTH_BITS-1:0] max_length
);

  localparam logic [5:0]             MIN_LENGTH_RESET = 6'd60;
  localparam logic [LENGTH_BITS-1:0] MAX_LENGTH_RESET = 14'd1518;

  // Strobe from the handshake to the tile ports and the top's own registers
  localparam int COPY_CYCLES   = 8;
  localparam int REQUEST_DELAY = 3;

  logic [TOP_COUNTERS-1:0] counter_rst_n;
  logic                    strobe_rst_n;
  logic                    active_rst_n;

  logic                    node_rst_n;
  logic                    shadow_rst_n;
  logic                    node_core_rst_n;
  logic [5:0]              ring_core_count;
  logic                    response_rst_n;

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

  logic                    header_shadow;
  logic                    header_counter;

  logic                    commit_request;
  logic                    commit_busy;
  logic                    commit_done;
  logic                    commit_failed;
  logic                    commit_acknowledge;
  logic                    commit_error;
  logic                    commit_start;
  logic                    commit_refused;
  logic                    commit_end_deferred;

  logic                    snapshot_request;
  logic                    snapshot_busy;
  logic                    snapshot_failed;
  logic                    snapshot_acknowledge;
  logic                    snapshot_error;
  logic                    snapshot_start;

  logic [5:0]              min_length_shadow;
  logic [LENGTH_BITS-1:0]  max_length_shadow;

  logic                    apply_center;
  logic [3:0]              apply_column;
  logic [2:0]              apply_local;
  logic                    snapshot_center;
  logic [3:0]              snapshot_column;
  logic [2:0]              snapshot_local;
  logic [2:0]              snapshot_step;

  logic                    active_clk;

  logic [3:0]              count_add      [TOP_COUNTERS];
  logic [47:0]             count          [TOP_COUNTERS];
  logic [TOP_COUNTERS-1:0][47:0]  snapshot;
  logic [2:0]              snapshot_clk;
  logic [47:0]             snapshot_word;
  logic                    snapshot_clear;
  logic                    ring_clear_refuse;

  // ------------------------------------------------------------------
  // Local core resets
  // ------------------------------------------------------------------
  // One copy for each counter, the strobes with the core side of the
  // handshakes and the snapshot clear, and the active configuration. All take
  // one input on one clock, so keep them, or synthesis merges them into
  // one flop that drives every load again.
  for (genvar r = 0; r < TOP_COUNTERS; r++) begin : g_counter_reset
    (* keep *)
    always_ff @(posedge clk) begin
      counter_rst_n[r] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    strobe_rst_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    active_rst_n <= rst_n;
  end

  // ------------------------------------------------------------------
  // Ring reset and node
  // ------------------------------------------------------------------
  hnf_ring_reset u_ring_reset (
    .clk          (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .node_rst_n   (node_rst_n),
    .shadow_rst_n (shadow_rst_n)
  );

  // The ring pin resets the core side of both handshakes at once. A count of 32
  // core cycles, longer than the ring side takes to enter reset, and then the
  // node reset itself keep it there until the ring side has left reset, so that
  // it never samples a request register that the ring reset has not reached yet.
  hnf_reset_sync u_node_core_reset_sync (
    .clk         (clk),
    .rst_n_async (node_rst_n),
    .rst_n_sync  (node_core_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!ring_core_rst_n)
      ring_core_count <= '0;
    else if (!ring_core_count[5])
      ring_core_count <= ring_core_count + 6'd1;
  end

  assign response_rst_n = ring_core_count[5] & node_core_rst_n;

  // The top does not take node 15, which belongs to the tiles
  hnf_ring_node #(
    .BROADCAST (1'b0)
  ) u_node (
    .clk            (ring_clk),
    .rst_n          (node_rst_n),
    .node_number    (TOP_NODE),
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
  // Header lookup
  // ------------------------------------------------------------------
  assign header_shadow  = (header_address == 9'h002) | (header_address == 9'h003);
  assign header_counter = (header_address[8:4] == 5'b00001) & (header_address[1:0] != 2'd3);

  always_comb begin
    if (header_address == 9'h000)
      lookup_status = (header_write && commit_busy) ? STATUS_REFUSED : STATUS_DONE;
    else if (header_address == 9'h001)
      lookup_status = (header_write && snapshot_busy) ? STATUS_REFUSED : STATUS_DONE;
    else if (header_shadow)
      lookup_status = (header_write && commit_busy) ? STATUS_REFUSED : STATUS_DONE;
    else if (header_counter && !header_write)
      lookup_status = (snapshot_busy || ring_clear_refuse) ? STATUS_REFUSED : STATUS_DONE;
    else
      lookup_status = STATUS_ERROR;
  end

  // ------------------------------------------------------------------
  // Commit handshake
  // ------------------------------------------------------------------
  hnf_handshake_request #(
    .REQUEST_DELAY (REQUEST_DELAY)
  ) u_commit_request (
    .clk         (ring_clk),
    .rst_n       (node_rst_n),
    .start       (access_write && access_address == 9'h000),
    .acknowledge (commit_acknowledge),
    .error       (commit_error),
    .request     (commit_request),
    .busy        (commit_busy),
    .done        (commit_done),
    .failed      (commit_failed)
  );

  hnf_handshake_response #(
    .COPY_CYCLES (COPY_CYCLES)
  ) u_commit_response (
    .clk         (clk),
    .ring_rst_n  (response_rst_n),
    .core_rst_n  (strobe_rst_n),
    .request     (commit_request),
    .acknowledge (commit_acknowledge),
    .error       (commit_error),
    .start       (commit_start)
  );

  // ------------------------------------------------------------------
  // Commit end to the tiles
  // ------------------------------------------------------------------
  // A refused commit ends at once. When it meets the end of a handshake, one pulse
  // waits a cycle, since each tile counts one end per pulse.
  assign commit_refused = header_take & header_write & (header_address == 9'h000) & commit_busy;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      ring_commit_end     <= 1'b0;
      commit_end_deferred <= 1'b0;
    end else begin
      ring_commit_end     <= commit_refused | commit_done | commit_end_deferred;
      commit_end_deferred <= commit_refused & commit_done;
    end
  end

  // ------------------------------------------------------------------
  // Snapshot handshake
  // ------------------------------------------------------------------
  hnf_handshake_request #(
    .REQUEST_DELAY (REQUEST_DELAY)
  ) u_snapshot_request (
    .clk         (ring_clk),
    .rst_n       (node_rst_n),
    .start       (access_write && access_address == 9'h001),
    .acknowledge (snapshot_acknowledge),
    .error       (snapshot_error),
    .request     (snapshot_request),
    .busy        (snapshot_busy),
    .done        (),
    .failed      (snapshot_failed)
  );

  hnf_handshake_response #(
    .COPY_CYCLES (COPY_CYCLES)
  ) u_snapshot_response (
    .clk         (clk),
    .ring_rst_n  (response_rst_n),
    .core_rst_n  (strobe_rst_n),
    .request     (snapshot_request),
    .acknowledge (snapshot_acknowledge),
    .error       (snapshot_error),
    .start       (snapshot_start)
  );

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n)
      ring_snapshot_busy <= 1'b0;
    else
      ring_snapshot_busy <= snapshot_busy;
  end

  // ------------------------------------------------------------------
  // Shadow configuration
  // ------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!shadow_rst_n) begin
      min_length_shadow <= MIN_LENGTH_RESET;
      max_length_shadow <= MAX_LENGTH_RESET;
    end else if (access_write) begin
      if (access_address == 9'h002)
        min_length_shadow <= access_data[5:0];
      if (access_address == 9'h003)
        max_length_shadow <= access_data[LENGTH_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  assign snapshot_word = snapshot[access_address[3:2]];

  always_comb begin
    read_data = '0;
    if (access_address == 9'h000)
      read_data[1:0] = {commit_failed, commit_busy};
    else if (access_address == 9'h001)
      read_data[1:0] = {snapshot_failed, snapshot_busy};
    else if (access_address == 9'h002)
      read_data[5:0] = min_length_shadow;
    else if (access_address == 9'h003)
      read_data[LENGTH_BITS-1:0] = max_length_shadow;
    else if (access_address[1:0] == 2'd0)
      read_data = snapshot_word[15:0];
    else if (access_address[1:0] == 2'd1)
      read_data = snapshot_word[31:16];
    else
      read_data = snapshot_word[47:32];
  end

  // ------------------------------------------------------------------
  // Apply and snapshot strobes
  // ------------------------------------------------------------------
  // Every path from a start to a load has the same length. The tile registers its
  // port and loads on the next edge, and apply_local and snapshot_local stand for
  // those two stages in the top.
  always_ff @(posedge clk) begin
    if (!strobe_rst_n) begin
      apply_center       <= 1'b0;
      apply_column       <= '0;
      apply_local        <= '0;
      core_apply_tile    <= '0;
      snapshot_center    <= 1'b0;
      snapshot_column    <= '0;
      snapshot_local     <= '0;
      core_snapshot_tile <= '0;
      snapshot_step[2:1] <= 2'b00;
    end else begin
      apply_center       <= commit_start;
      apply_column       <= {4{apply_center}};
      apply_local        <= {apply_local[1:0], apply_center};
      snapshot_center    <= snapshot_start;
      snapshot_column    <= {4{snapshot_center}};
      snapshot_local     <= {snapshot_local[1:0], snapshot_center};
      snapshot_step[2:1] <= snapshot_step[1:0];
      for (int t = 0; t < TILES; t++) begin
        core_apply_tile[t]    <= apply_column[t/2];
        core_snapshot_tile[t] <= snapshot_column[t/2];
      end
    end
  end

  // ------------------------------------------------------------------
  // Active configuration
  // ------------------------------------------------------------------
  hnf_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply_local[2] | !active_rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!active_rst_n) begin
      min_length <= MIN_LENGTH_RESET;
      max_length <= MAX_LENGTH_RESET;
    end else begin
      min_length <= min_length_shadow;
      max_length <= max_length_shadow;
    end
  end

  // ------------------------------------------------------------------
  // Counters and snapshots
  // ------------------------------------------------------------------
  assign count_add[0] = count_runts;
  assign count_add[1] = count_length_errors;
  assign count_add[2] = count_protocol_errors;
  assign count_add[3] = count_discarded;

  for (genvar r = 0; r < TOP_COUNTERS; r++) begin : g_counter
    hnf_counter #(
      .INCREMENT_BITS (4)
    ) u_counter (
      .clk         (clk),
      .rst_n       (counter_rst_n[r]),
      .increment   (count_add[r]),
      .count       (count[r])
    );
  end

  assign snapshot_step[0] = snapshot_local[2];

  hnf_snapshot_clear u_snapshot_clear (
    .clk            (clk),
    .rst_n          (strobe_rst_n),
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

    for (genvar r = 0; r < TOP_COUNTERS; r++) begin : g_counter
      always_ff @(posedge snapshot_clk[p]) begin
        if (snapshot_step[p])
          snapshot[r][16*p+15:16*p] <= count[r][16*p+15:16*p];
        else
          snapshot[r][16*p+15:16*p] <= '0;
      end
    end
  end

endmodule
