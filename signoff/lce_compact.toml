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
