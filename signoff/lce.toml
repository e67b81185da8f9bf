include = "signoff/lce.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lce.v"
def = "build/lce/final.def"
gds = "build/lce/final.gds"

# CORNERS
# The approved subset, written from the kit's Liberty by scripts/approved_cells.tcl.
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# VIEWS
# The layout is made with the kit's own technology and cell LEF files, whose
# TopVia1 and TopVia2 generate rules the power grid uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lce.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after global placement, and the RTL ties scan_out low"

# APPROVED CELLS
[[fault]]
name = "removed_cell_in_netlist"
build = "cat tests/cases/masters_removed_cell.v >> build/synth/lce.v"
needs = ["build/synth/lce.v"]
command = "python3 scripts/check_masters.py build/synth/lce.v"
says = "not on the approved list"

# DECKS
# The kit's optional extra rules run on one core only and are left out for run
# time at this size. The standard rule deck runs in full.
[decks]
extra_rules = false

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.config_request", "u_bridge.config_ack", "u_bridge.config_ask", "u_bridge.statistics_request", "u_bridge.statistics_ack", "pix_rst_n", "apb_rst_n"]
reason = "toggle handshake between pix_clk and apb_clk, and each raw reset read as a signal by the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.config_hold", "u_bridge.statistics_hold"]
reason = "held stable from before the toggle until the receiving side acknowledges it"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the resets come straight from the tester"
