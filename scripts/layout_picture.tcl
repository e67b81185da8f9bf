set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef [file join $kit sg13g2_sram lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
read_def $::env(DEF)

# The supply grid covers the whole core, so it is left out to show the cells. Without a display,
# save_image needs QT_QPA_PLATFORM=offscreen.
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
# A window in microns (AREA="x0 y0 x1 y1") with cells only, and instances to highlight by name
# pattern, which needs openroad's -gui.
if {[info exists ::env(AREA)]} {
    lappend options -area $::env(AREA)
    foreach control {Nets/Signal Nets/Clock Nets/Reset} {
        lappend options -display_option [list $control false]
    }
}
# Each takes one or more name patterns.
if {[info exists ::env(HIGHLIGHT)]} {
    foreach pattern $::env(HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
}
if {[info exists ::env(HIGHLIGHT_NETS)]} {
    foreach pattern $::env(HIGHLIGHT_NETS) { select -type Net -name $pattern -highlight 1 }
}
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] {*}$options $::env(PNG)
