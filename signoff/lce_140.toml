include = ["signoff/lce_140.limits.toml", "signoff/lce.shared.toml"]

# LAYOUT
# Release 2.0's layout r13. settings names the layout's own settings file, which the project's checks
# read after flow/settings.tcl, and r13 has none.
[vars]
layout = "build/lce"                  # another layout folder: -D layout=FOLDER
settings = ""

# MODES
# The 140 MHz speed grade, on lce's layout.
[[mode]]
name = "func"
sdc = ["constraints/lce_140.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lce.shift.sdc"]

# GOALS
# Power at the workload and typical corner of sign-off, held to release 1.0's 169.9 mW (run s4)
# scaled by 140/126.
[[goal]]
figure = "power_mw"
max = 188.8

# POWER
# The workload runs at the grade's period, so its activity is that of 140 MHz.
[power]
workload = "test=workload +period_ns=7.142"
