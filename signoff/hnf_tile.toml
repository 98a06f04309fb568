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
