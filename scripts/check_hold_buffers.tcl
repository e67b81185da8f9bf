source flow/settings.tcl

proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] hold buffers: $text"
    exit [expr {$ok ? 0 : 1}]
}

# INPUTS
set def_file [setting DEF [file join $layout_dir final.def]]
set max_share 2.0                   ;# percent of standard-cell area, the specification's target
foreach path [list $def_file $tech_lef $cell_lef $sram_lef] {
    if {![file readable $path]} { verdict 0 "missing $path" }
}
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $def_file
} message]} {
    verdict 0 "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { verdict 0 "$def_file holds no design" }
set units [$block getDefUnits]

# AREAS
# Standard cells are the CORE masters less fill, decap (both CORE SPACER) and taps. Hold repair
# names each buffer it inserts hold<N>, and the repair inside setup repair does the same.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict incr hold_masters [$master getName]
        set hold_area [expr {$hold_area + $area}]
    }
}

# VERDICT
# A layout without a single hold<N> instance means the naming has changed, not that hold was met
# for free, so it fails rather than report 0%.
if {!$cell_count} { verdict 0 "$def_file places no standard cell" }
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
if {!$hold_count} { verdict 0 "no instance named hold<N> in $def_file, so the buffers of hold repair were not found" }
set mix [join [lmap name [lsort [dict keys $hold_masters]] { format "%s %d" $name [dict get $hold_masters $name] }] ", "]
set share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$share < $max_share}] [format \
    "%d (%s), %.1f um2, %.2f%% of %.1f um2 in %d standard cells (fill, decap, taps and macros left out), under %.0f%%" \
    $hold_count $mix $hold_area $share $cell_area $cell_count $max_share]
