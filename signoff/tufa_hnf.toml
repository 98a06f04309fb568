# ------------------------------------------------------------------
# tufa_hnf.toml
# Sign-off configuration of the top
# ------------------------------------------------------------------
include = ["signoff/tufa_hnf.limits.toml", "signoff/tufa_hnf.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/tufa_hnf/1_synth.v"
odb   = "build/tufa_hnf/6_final.odb"
gds   = "build/tufa_hnf/6_final.gds"

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/tufa_hnf/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tufa_hnf/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tufa_hnf/shift.sdc"]

# ---- Hardened tile ----
[[macro]]
name = "hnf_tile"
lef  = "build/hnf_tile/hnf_tile.lef"
gds  = "build/hnf_tile/6_final.gds"
lib  = { slow = "build/hnf_tile/hnf_tile_SS.lib", typical = "build/hnf_tile/hnf_tile_TT.lib", fast = "build/hnf_tile/hnf_tile_FF.lib" }

# ---- Structure ----
[[allow]]
what   = "latch"
names  = ["*u_core_gate.u_latch*", "*u_ring_gate.u_latch*"]
reason = "each leaf clock gate's latch holds its group's phase enable while the clock is high, so that its AND gate passes whole pulses (specification, section 4.3)"

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ---- Registers clocked apart ----
[[timing.offset]]
name   = ["u_test_clocks.scan_phase*"]
reason = "the shift phase counter is clocked at the depth of the leaf clock gates, whose latches its count enables within one test clock cycle in shift; scan_phase is timed from that clock (integration notes, section 7.2)"

# ---- Port budgets beyond the specification's modes ----
[[timing.port]]
name = "scan_phase*"
modes = ["func", "capture"]
output_ns = [0.0, 0.3556]

[[timing.port]]
name = "scan_phase*"
modes = ["shift"]
output_ns = [0.0, 0.3333]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.333]
output_ns = [0.0, 1.333]

# ---- Crossings ----
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.first_stage"]
reason = "core reset pin, asserted at any time and released through two plain flops on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_sync.first_stage", "u_ring_core_reset_sync.u_sync.first_stage"]
reason = "ring reset pin, released through two plain flops on ring_clk and, for the core side of both handshakes, on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_registers.u_commit_request.request", "u_top_registers.u_commit_response.acknowledge", "u_top_registers.u_snapshot_request.request", "u_top_registers.u_snapshot_response.acknowledge", "u_top_registers.u_snapshot_clear.request", "u_top_registers.u_snapshot_clear.acknowledge"]
reason = "levels of the four-phase commit, snapshot and snapshot clear handshakes, each held until the other side answers, through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_registers.u_ring_reset.node_reset"]
reason = "stretched ring node reset, held for three ring_clk cycles, into a two-flop reset synchronizer on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_top_registers.max_length_shadow", "u_top_registers.min_length_shadow"]
to     = ["u_top_registers.max_length", "u_top_registers.min_length"]
reason = "the shadow copy loads the active copy only while core_apply is high, which follows the commit request synchronized into clk; shadow writes are refused from the commit until its end"

[[crossing]]
scheme = "qualified"
from   = ["u_top_registers.snapshot", "u_top_registers.u_snapshot_response.error"]
to     = ["u_top_registers.u_node.out_data", "u_top_registers.u_snapshot_request.failed"]
reason = "the ring side reads the snapshot and its error flag only after the snapshot acknowledge, synchronized into ring_clk, has risen, and takes counter reads only while the snapshot clear request is low. Both hold until the next request, and the clear after a core reset waits for the ring side's acknowledge one edge after its first refusal"

[[crossing]]
scheme = "qualified"
from   = ["u_top_registers.u_commit_response.error"]
to     = ["u_top_registers.u_commit_request.failed"]
reason = "the ring side reads the commit error only after the commit acknowledge, synchronized into ring_clk, has risen, and it holds until the next request"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
reason = "scan inputs reach only the SI pins of each tile chain's first flop, which scan_en low blocks outside shift; a tile chain starts on its ring-clock flops, and in shift every flop of a group runs on the group's shift clock"
