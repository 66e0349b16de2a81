# ----------------------------------------------------------------------------
# motion_estimator.toml  Sign-off configuration of the motion estimator
# ----------------------------------------------------------------------------
include = "signoff/motion_estimator.limits.toml"
design  = "design.json"
patience = 3

# core_clk and cfg_clk come from one source, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/motion_estimator/synth/motion_estimator.v"
def   = "build/motion_estimator/final.def"
gds   = "build/motion_estimator/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
