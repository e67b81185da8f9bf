set views_dir $env(VIEWS_DIR)
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set kit_lib [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
set view_lib [file join $views_dir lce_${mode}_$corner.lib]
set view_sdc [file join $views_dir lce_${mode}_$corner.sdc]
set wrapper [file join $env(CHECK_DIR) lce_chip_${mode}_$corner.v]
source [file join [file dirname [info script]] view_wrapper.tcl]

# The timer's own redirect catches errors and returns them as the result, so each step keeps its
# error itself.
proc run_step {script} {
    set ::step_error ""
    if {[catch {uplevel #0 $script} message]} { set ::step_error $message }
}

# Every step must load without a message. An SDC line that finds no object only warns in the
# timer, and that is the fault this check is for.
proc quietly {step script} {
    with_output_to_variable text [list run_step $script]
    if {$::step_error ne ""} {
        puts "FAIL $::mode $::corner: $step: $::step_error"
        exit 1
    }
    if {[string trim $text] ne ""} {
        puts "FAIL $::mode $::corner: $step printed:\n[string trim $text]"
        exit 1
    }
}

foreach path [list $kit_lib $view_lib $view_sdc] {
    if {![file readable $path]} {
        puts "FAIL $mode $corner: missing $path"
        exit 1
    }
}

quietly "kit Liberty" [list read_liberty $kit_lib]
quietly "view Liberty" [list read_liberty $view_lib]
quietly wrapper [list write_view_wrapper lce_top lce_chip $wrapper]
quietly netlist [list read_verilog $wrapper]
quietly link {link_design lce_chip}
# The chip level has none of this machine's scripts, so the SDC may source nothing.
proc ::source {args} { error "the SDC sources [lindex $args end]" }
quietly SDC [list read_sdc $view_sdc]

puts "PASS $mode $corner: [file tail $view_sdc] loads with [file tail $view_lib] and the kit's cells"
