include = ["signoff/lce.limits.toml", "signoff/lce.shared.toml"]

# LAYOUT
# Release 2.0's layout r13. settings names the layout's own settings file, which the project's checks
# read after flow/settings.tcl, and r13 has none.
[vars]
layout = "build/lce"                  # another layout folder: -D layout=FOLDER
settings = ""

# MODES
# The specification's 126 MHz.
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
