# ----------------------------------------------------------------------------
# motion_estimator_eco.toml  Sign-off configuration of release 1.2
# ----------------------------------------------------------------------------
# The frozen layout's table is generated from the ECO's reports
include = ["signoff/motion_estimator.limits.toml", "signoff/motion_estimator_eco_frozen.toml"]
design  = "eco/design.json"
patience = 3

# core_clk and cfg_clk come from one source, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The patched netlist, and the routed layout of release 1.1 after the
# functional ECO
[files]
synth = "build/motion_estimator/eco/synth/motion_estimator.v"
def   = "build/motion_estimator/eco/layout/final.def"
gds   = "build/motion_estimator/eco/layout/final.gds"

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
# Ports beyond the specification's interfaces
# ----------------------------------------------------------------------------
# Each reset feeds only its synchronizer's first flop near the south pins.
[[timing.port]]
name     = "core_rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 4.2]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "cfg_rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 6.45]
driver   = "sg13g2_buf_4"

[[timing.port]]
name   = "*_clk"
driver = "sg13g2_buf_4"

# The last flop of each chain drives its scan_out in every mode.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Shift mode: the functional ports hold their place in the chains' paths.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
          "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are 32-bit words, so byte address bits 1:0 select nothing, and no register has a field in write data bits 15:10 or 31:26"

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
# The patched bench's runs take the patched cases, which is in their names
[power]
workload = "test=workload,case_root=cases"
mode     = "func"

# ----------------------------------------------------------------------------
# Design rule decks
# ----------------------------------------------------------------------------
# The kit's main rules run in full. Its extra rules are left out, as a
# release run of a design over 10,000 cells leaves them out: on this 3.0 x
# 2.3 mm die they ran on one core each and had not ended after an hour.
[decks]
extra_rules = false
