array set setting $argv
foreach key {top sources liberty masters netlist reports} {
    if {![info exists setting($key)]} { error "synth_spares.tcl: no value for $key" }
}
file mkdir $setting(reports)

# LIBRARIES
# Only the masters of the spare groups may be used.
foreach liberty $setting(liberty) {
    read_liberty $liberty
}
set_dont_use *
unset_dont_use $setting(masters)
set_design_rules -same_polarity

# RTL
read_rtl -top $setting(top) {*}$setting(sources)

# SYNTHESIS
# No clock: the logic is mapped for area.
synthesize

report_cell_usage -flat > $setting(reports)/cells.txt
report_results
write_netlist $setting(netlist)
