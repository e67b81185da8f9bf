include = ["signoff/lce_compact.limits.toml", "signoff/lce.shared.toml"]

# LAYOUT
# The compact derivative, the same netlist in the second SoC's slot, in a folder of its own.
[vars]
layout = "build/lce_compact"          # another layout folder: -D layout=FOLDER
settings = "flow/settings_compact.tcl"

# MODES
# The specification's 126 MHz, as lce.
[[mode]]
name = "func"
sdc = ["constraints/lce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lce.shift.sdc"]

# GOALS
# Power at the workload and typical corner of sign-off, held to release 1.0's 169.9 mW (run s4).
[[goal]]
figure = "power_mw"
max = 169.9

# OUTLINE
# The floorplan check holds the derivative to its own bounds, so release 2.0's wider outline in the
# derivative's folder must fail it.
[[fault]]
name = "compact_outline_of_wrong_aspect"
build = "cp build/lce/placed.def build/lce_compact/placed.def"
needs = ["build/lce/placed.def", "build/lce_compact/placed.def"]
command = "LAYOUT_SETTINGS=flow/settings_compact.tcl DEF=build/lce_compact/placed.def openroad -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL outline      aspect"
