# ------------------------------------------------------------------
# hnf_tile.toml
# Sign-off configuration of the hardened tile
# ------------------------------------------------------------------
include = "signoff/hnf_tile.limits.toml"
design  = "designs/hnf_tile.json"

[files]
synth = "build/hnf_tile/1_synth.v"
odb   = "build/hnf_tile/6_final.odb"
gds   = "build/hnf_tile/6_final.gds"

# ---- Modes ----
[[mode]]
name = "func"
sdc  = ["constraints/hnf_tile/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/hnf_tile/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hnf_tile/shift.sdc"]

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ---- Port budgets ----
# The top leaves the tile 40% of each period on its side of every port
[[timing.port]]
name = "win_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5334]

[[timing.port]]
name = "core_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5334]

[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [0.0, 0.5334]

[[timing.port]]
name = "rw_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5334]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5334]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5334]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.9999]
output_ns = [0.0, 1.9999]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---- Crossings ----
# The tile's only synchronizers are those of its snapshot clear. The top
# synchronizes the commit and snapshot handshakes once and reaches every
# tile through pipelines of equal length, so their qualifying strobes
# arrive at the tile's ports in their own domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_snapshot_clear.request", "u_registers.u_snapshot_clear.acknowledge"]
reason = "levels of the four-phase snapshot clear handshake, each held until the other side answers, through two flops"

[[crossing]]
scheme = "other"
from   = ["u_registers.ttl_shadow", "u_registers.scrub_shadow", "u_registers.rules_shadow", "u_registers.dscp_shadow"]
to     = ["u_registers.ttl_floor", "u_registers.scrub_mask", "u_registers.rules", "u_registers.dscp_map"]
reason = "qualified in the top: the shadow copy loads the active copy only while core_apply is high, which follows the commit request synchronized into the core domain in the top, and every tile refuses shadow writes from when the commit passes it until ring_commit_end"

[[crossing]]
scheme = "other"
from   = ["u_registers.snapshot"]
to     = ["u_registers.u_node.out_data"]
reason = "the ring node takes counter reads only while ring_snapshot_busy and the clear request are low. The snapshot changes only in a copy, which starts after the top's request has waited for every tile to see busy, and in the clear after a core reset, which waits for the ring node's acknowledge one edge after its first refusal"
