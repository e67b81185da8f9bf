array set setting $argv
foreach key {top sources parameters liberty lef dont_use sdc netlist stages reports threads} {
    if {![info exists setting($key)]} { error "synth.tcl: no value for $key" }
}
file mkdir $setting(reports)

# LIBRARIES
set_thread_count $setting(threads)
foreach liberty $setting(liberty) {
    read_liberty $liberty
}
read_lef {*}$setting(lef)

set channel [open $setting(dont_use)]
set barred {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend barred [lindex [split $line \t] 0] }
}
close $channel
set_dont_use -quiet $barred

# DESIGN RULES
# Registers keep their names and polarity, and constant or equal ones stay, so
# the gate netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set rtl_options [list -top $setting(top)]
foreach parameter $setting(parameters) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$setting(sources)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $setting(sdc)

# Clock gates and macros stay as instantiated, also where an enable is constant.
set instantiated [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ RM_IHPSG13_*"]
puts "keeping [llength $instantiated] clock gates and macros"
set_dont_touch $instantiated

# SYNTHESIS
synthesize -stages $setting(stages)

# REPORTS
report_results > $setting(reports)/results.txt
report_cell_usage -flat > $setting(reports)/cells.txt
report_estimate -path_count 4 > $setting(reports)/estimate.txt
report_checks -path_count 20 > $setting(reports)/checks.txt
report_check_types -violators > $setting(reports)/electrical.txt
write_register_record -flat $setting(reports)/registers.tsv
report_results

write_netlist $setting(netlist)
