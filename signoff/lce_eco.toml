include = "signoff/lce.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/eco/layout"           # another layout folder: -D layout=FOLDER

[files]
synth = "build/eco/synth/lce.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# The project's model of the SRAM records its pins for the testbench's macro selection checks, in
# every run on the RTL, the netlists and the mutants, without the bench reaching into the design.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "build/eco/tb/lce_sram_model.sv"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so the byte address bits are not decoded, and these write-data bits fall outside every register field"

# APPROVED CELLS
[[fault]]
name = "removed_cell_in_netlist"
build = "cat tests/cases/masters_removed_cell.v >> build/eco/synth/lce.v"
needs = ["build/eco/synth/lce.v"]
command = "python3 scripts/check_masters.py build/eco/synth/lce.v"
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

# LAYOUT CHECKS
# Each of the project's own layout checks, seen failing on a damaged copy.
[[fault]]
name = "layout_hold_buffers_over_budget"
build = "python3 tests/faults/layout_hold_upsize.py build/eco/layout/final.def build/eco/layout/final.def"
needs = ["build/eco/layout/final.def"]
command = "DEF=build/eco/layout/final.def openroad -no_splash -exit scripts/check_hold_buffers.tcl"
says = "FAIL hold buffers"

[[fault]]
name = "layout_tie_net_buffered"
build = "python3 tests/faults/layout_tie_buffered.py build/eco/layout/final.def build/eco/layout/final.def"
needs = ["build/eco/layout/final.def"]
command = "DEF=build/eco/layout/final.def openroad -no_splash -exit scripts/check_tie_nets.tcl"
says = "fed by a tie cell"

[[fault]]
name = "layout_current_over_limit"
build = "python3 tests/faults/layout_current_raised.py tests/faults/layout_ir/VDD.current.csv tests/faults/layout_ir/VDD.current.csv"
needs = ["build/eco/layout/final.def"]
command = "python3 scripts/check_current_density.py --ir-dir tests/faults/layout_ir --def build/eco/layout/final.def VDD"
says = "over the limit"

[[fault]]
name = "layout_top_metal_lines"
build = "python3 tests/faults/layout_top_metal_lines.py build/eco/layout/final.gds build/eco/layout/final.gds"
needs = ["build/eco/layout/final.gds"]
command = "python3 scripts/check_top_metal.py build/eco/layout/final.gds"
says = "shapes on TopMetal2"

[[fault]]
name = "layout_removed_cell_in_gds"
build = "python3 tests/faults/layout_renamed_cell.py build/eco/layout/final.gds build/eco/layout/final.gds"
needs = ["build/eco/layout/final.gds", "build/eco/layout/final.v"]
command = "python3 scripts/check_masters.py build/eco/layout/final.v --gds build/eco/layout/final.gds"
says = "not on the approved list"

[[fault]]
name = "layout_pin_out_of_order"
build = "python3 tests/faults/layout_pin_moved.py build/eco/layout/final.def build/eco/layout/final.def"
needs = ["build/eco/layout/final.def"]
command = "DEF=build/eco/layout/final.def openroad -no_splash -exit scripts/check_pins.tcl"
says = "out of order"

[[fault]]
name = "layout_spare_group_removed"
build = "python3 tests/faults/layout_spare_group_removed.py build/eco/layout/final.def build/eco/layout/final.def"
needs = ["build/eco/layout/final.def", "build/eco/layout/spares.txt", "build/eco/layout/scan_chains.txt", "build/eco/layout/spares_used.txt"]
command = "python3 scripts/check_spares.py --def build/eco/layout/final.def --spares build/eco/layout/spares.txt --approved build/kit/approved.txt --chains build/eco/layout/scan_chains.txt --used build/eco/layout/spares_used.txt"
says = "is not in the layout"

[[fault]]
name = "layout_spare_input_floating"
build = "python3 tests/faults/layout_spare_input_floating.py build/eco/layout/final.def build/eco/layout/final.def"
needs = ["build/eco/layout/final.def", "build/eco/layout/spares.txt", "build/eco/layout/scan_chains.txt", "build/eco/layout/spares_used.txt"]
command = "python3 scripts/check_spares.py --def build/eco/layout/final.def --spares build/eco/layout/spares.txt --approved build/kit/approved.txt --chains build/eco/layout/scan_chains.txt --used build/eco/layout/spares_used.txt"
says = "is floating"

[[fault]]
name = "layout_spare_used_not_listed"
build = "sed -i '1d' build/eco/layout/spares_used.txt"
needs = ["build/eco/layout/final.def", "build/eco/layout/spares.txt", "build/eco/layout/scan_chains.txt", "build/eco/layout/spares_used.txt"]
command = "python3 scripts/check_spares.py --def build/eco/layout/final.def --spares build/eco/layout/spares.txt --approved build/kit/approved.txt --chains build/eco/layout/scan_chains.txt --used build/eco/layout/spares_used.txt"
says = "is not listed as used"

# The ECO's own comparison with its start holds cells, nets beyond the patch and the held layers.
[[fault]]
name = "layout_eco_cell_moved"
build = "python3 tests/faults/layout_cell_moved.py build/eco/layout/final.def build/eco/layout/final.def"
needs = ["build/eco/layout/final.def", "build/eco/layout/touched_nets.txt", "build/lce/final.def"]
command = "python3 eco/compare_layouts.py --start build/lce/final.def --final build/eco/layout/final.def --touched build/eco/layout/touched_nets.txt --held TopVia1 TopMetal1 TopVia2 TopMetal2 --report build/eco/layout/compare_fault.txt"
says = "FAIL compare"

# SIMULATION CHECKS
[[fault]]
name = "swapped_scan_inputs"
build = "python3 tests/faults/swap_scan_inputs.py build/eco/layout/final.v build/eco/layout/scan_chains.txt build/eco/layout/final.v"
needs = ["build/eco/layout/final.v", "build/eco/layout/scan_chains.txt"]
command = "make -o build/eco/layout/final.v scan-shift LAYOUT_DIR=build/eco/layout"
says = "SCAN SHIFT FAIL"

[[fault]]
name = "merger_reading_no_reset"
patch = "tests/faults/merger_reading_no_reset.patch"
command = "make eco-four-state"
says = "FOUR STATE FAIL"

# Every packet stays correct with the bank parity restarting at each frame, so only the bench's line store
# checks catch it. The edges run has frames of odd height.
[[fault]]
name = "line_store_parity_per_frame"
patch = "tests/faults/line_store_parity_per_frame.patch"
command = "make eco-bench ECO_BENCH_RUNS=edges"
says = "which belongs in bank"

# REGISTER INTERFACE REVISION 3
# With the RTL patch left out of the copy, the bench's register run must fail on revision 2.
[[fault]]
name = "registers_on_revision_2"
build = "patch -R -s -d build/eco -p1 < eco/rtl.patch"
needs = ["build/eco/rtl/patched"]
command = "make -o build/eco/rtl/patched eco-bench ECO_BENCH_RUNS=registers"
says = "BENCH FAIL"

# FROZEN LAYOUT
# Release 1.4's routed layout, written as DEF by its finish stage.
[frozen]
start = "build/lce/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: these are the layers above Metal5, the highest metal that the ECO's nets use, and they keep their masks. The masks of Metal1 to Metal5 and Via1 to Via4 change, since the nets whose pins moved are routed again there, one of them (the write data bit 0 behind its port buffer) with wires on Metal5 in release 1.4"

# GOALS
# Power at the workload and typical corner of sign-off, held to release 1.0's 169.9 mW (run s4).
[[goal]]
figure = "power_mw"
max = 169.9

# The ECO adds, removes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
