design = "design.json"

[files]
synth = "build/synth/lce.v"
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
model = "tb/lce_sram_model.sv"

# VIEWS
# The layout is made with the kit's own technology and cell LEF files, whose
# TopVia1 and TopVia2 generate rules the power grid uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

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

# LAYOUT CHECKS
# Each of the project's own layout checks, seen failing on a damaged copy of the configuration's layout.
[[fault]]
name = "layout_hold_buffers_over_budget"
build = "python3 tests/faults/layout_hold_upsize.py $layout/final.def $layout/final.def"
needs = ["$layout/final.def"]
command = "LAYOUT_SETTINGS=$settings DEF=$layout/final.def openroad -no_splash -exit scripts/check_hold_buffers.tcl"
says = "FAIL hold buffers"

[[fault]]
name = "layout_tie_net_buffered"
build = "python3 tests/faults/layout_tie_buffered.py $layout/final.def $layout/final.def"
needs = ["$layout/final.def"]
command = "LAYOUT_SETTINGS=$settings DEF=$layout/final.def openroad -no_splash -exit scripts/check_tie_nets.tcl"
says = "fed by a tie cell"

[[fault]]
name = "layout_current_over_limit"
build = "python3 tests/faults/layout_current_raised.py tests/faults/layout_ir/VDD.current.csv tests/faults/layout_ir/VDD.current.csv"
needs = ["$layout/final.def"]
command = "python3 scripts/check_current_density.py --ir-dir tests/faults/layout_ir --def $layout/final.def VDD"
says = "over the limit"

[[fault]]
name = "layout_top_metal_lines"
build = "python3 tests/faults/layout_top_metal_lines.py $layout/final.gds $layout/final.gds"
needs = ["$layout/final.gds"]
command = "python3 scripts/check_top_metal.py $layout/final.gds"
says = "shapes on TopMetal2"

[[fault]]
name = "layout_removed_cell_in_gds"
build = "python3 tests/faults/layout_renamed_cell.py $layout/final.gds $layout/final.gds"
needs = ["$layout/final.gds", "$layout/final.v"]
command = "python3 scripts/check_masters.py $layout/final.v --gds $layout/final.gds"
says = "not on the approved list"

[[fault]]
name = "layout_pin_out_of_order"
build = "python3 tests/faults/layout_pin_moved.py $layout/final.def $layout/final.def"
needs = ["$layout/final.def"]
command = "LAYOUT_SETTINGS=$settings DEF=$layout/final.def openroad -no_splash -exit scripts/check_pins.tcl"
says = "out of order"

[[fault]]
name = "layout_spare_group_removed"
build = "python3 tests/faults/layout_spare_group_removed.py $layout/final.def $layout/final.def"
needs = ["$layout/final.def", "$layout/spares.txt", "$layout/scan_chains.txt"]
command = "python3 scripts/check_spares.py --def $layout/final.def --spares $layout/spares.txt --approved build/kit/approved.txt --chains $layout/scan_chains.txt"
says = "is not in the layout"

[[fault]]
name = "layout_spare_input_floating"
build = "python3 tests/faults/layout_spare_input_floating.py $layout/final.def $layout/final.def"
needs = ["$layout/final.def", "$layout/spares.txt", "$layout/scan_chains.txt"]
command = "python3 scripts/check_spares.py --def $layout/final.def --spares $layout/spares.txt --approved build/kit/approved.txt --chains $layout/scan_chains.txt"
says = "is floating"

# Another net's Metal2 laid over a spare's open output, where a metal-only change would need a via.
[[fault]]
name = "layout_spare_pin_covered"
build = "python3 tests/faults/layout_spare_pin_covered.py $layout/final.def $layout/final.def spare_63_or3_2_0"
needs = ["$layout/final.def", "$layout/spares.txt"]
command = "make -o $layout/final.def -o $layout/spares.txt LAYOUT_DIR=$layout LAYOUT_SETTINGS=$settings CHECKS_DIR=$layout/checks check-spare-access"
says = "spare_63_or3_2_0/X"

# SIMULATION CHECKS
[[fault]]
name = "swapped_scan_inputs"
build = "python3 tests/faults/swap_scan_inputs.py $layout/final.v $layout/scan_chains.txt $layout/final.v"
needs = ["$layout/final.v", "$layout/scan_chains.txt"]
command = "make -o $layout/final.v LAYOUT_DIR=$layout scan-shift"
says = "SCAN SHIFT FAIL"

[[fault]]
name = "merger_reading_no_reset"
patch = "tests/faults/merger_reading_no_reset.patch"
command = "make four-state"
says = "FOUR STATE FAIL"

# The merger shows its read progress at every count, as in release 2.1. Only the recovery runs see the
# block stay below the offered rate after an out_ready stall.
[[fault]]
name = "merger_without_read_window"
patch = "tests/faults/merger_without_read_window.patch"
command = "make recovery"
says = "RECOVERY FAIL"

# Every packet stays correct with the bank parity restarting at each frame, so only the bench's line store
# checks catch it. The edges run has frames of odd height.
[[fault]]
name = "line_store_parity_per_frame"
patch = "tests/faults/line_store_parity_per_frame.patch"
command = "make bench BENCH_RUNS=edges"
says = "which belongs in bank"

# CROSSING UNIT BENCH
# A survivor of a mutant draw: the statistics request keeps its value through a reset. Only the
# bridge's own bench sees the first snapshot after a pixel reset come a crossing late.
[[fault]]
name = "bridge_statistics_request_no_reset"
patch = "tests/faults/bridge_statistics_request_no_reset.patch"
command = "make unit-bridge"
says = "UNIT FAIL"

# REGISTER INTERFACE REVISION 3
# With the register block taken back to an earlier revision in the copy, the bench's register run
# must fail.
[[fault]]
name = "registers_on_revision_1"
patch = "tests/faults/registers_on_revision_1.patch"
command = "make bench BENCH_RUNS=registers"
says = "BENCH FAIL"

[[fault]]
name = "registers_on_revision_2"
patch = "tests/faults/registers_on_revision_2.patch"
command = "make bench BENCH_RUNS=registers"
says = "BENCH FAIL"

# LAYOUT STAGES
# The stitching stage stops when its chains differ from those that the constraints state.
[[fault]]
name = "scan_chains_against_constraints"
build = "sed -i 's/pix_clk {0 1 /pix_clk {1 /; s/apb_clk {15}/apb_clk {0 15}/' constraints/lce.scan_chains.tcl"
needs = ["$layout/6_reset_tree.odb"]
command = "make -o $layout/6_reset_tree.odb LAYOUT_DIR=$layout LAYOUT_SETTINGS=$settings $layout/7_scan_stitch.odb"
says = "the constraints state"
