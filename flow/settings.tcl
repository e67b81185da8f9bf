# FILES
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top_module   lce_top
set layout_dir   [setting LAYOUT_DIR build/lce]
set netlist      [setting NETLIST build/synth/lce.v]
set func_sdc     [setting SDC constraints/lce_140.func.sdc]
set approved_dir [setting APPROVED_DIR build/kit]

set kit_dir      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_lef     [file join $kit_dir sg13g2_stdcell lef sg13g2_tech.lef]
set cell_lef     [file join $kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef]
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef     [file join $kit_dir sg13g2_sram lef $sram_master.lef]
set sram_slow_lib [file join $kit_dir sg13g2_sram lib ${sram_master}_slow_1p08V_125C.lib]
set slow_corner  slow_1p08V_125C
set typical_corner typ_1p20V_25C
set fast_corner  fast_1p32V_m40C
# SRAM view of each corner. The kit's fast view is at -55 C, the nearest to the cells' fast corner.
set sram_libs [dict create \
    $slow_corner    $sram_slow_lib \
    $typical_corner [file join $kit_dir sg13g2_sram lib ${sram_master}_typ_1p20V_25C.lib] \
    $fast_corner    [file join $kit_dir sg13g2_sram lib ${sram_master}_fast_1p32V_m55C.lib]]
# Setup is met at the slow corner, hold at the slow and the fast one.
set timing_corners [list $slow_corner $fast_corner]
set shift_sdc    [setting SHIFT_SDC constraints/lce.shift.sdc]
# Functional constraints of each grade for the hand-off views. The layout times at the speed grade.
set grade_sdc    [dict create func constraints/lce.func.sdc func140 constraints/lce_140.func.sdc]
set rcx_rules    [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
# The kit's extraction rules are nominal. Sign-off times the slow corner at maximum and the fast one
# at minimum RC, with the capacitance 12% either side of nominal, so the flow reads its extraction so.
set rc_spread [dict create $slow_corner 1.12 $typical_corner 1.0 $fast_corner 0.88]

# The approved subset leaves the removed cells out of its Liberty, so repair can't pick them.
# These are kept away from repair on top of the subset's own dont-use list.
set layout_dont_use {sg13g2_sdf* sg13g2_slgcp* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# FLOORPLAN
# Core of 2,910 x 1,939 um (3:2, long edge north): the placed area at RTL freeze, cells after scan
# and macros, over 0.63, as derived in the Lodos-LCE plan, Sizes and budgets (Outline).
set site          CoreSite
set site_width    0.48
set row_height    3.78
set core_sites    6063              ;# 2910.24 um
set core_rows     513               ;# 1939.14 um
# Margin for the supply ring, kept on the site and track grid.
set core_margin_x 30.72             ;# 64 sites
set core_margin_y 30.24             ;# 8 rows, 72 Metal1 tracks
# Bounds of the floorplan check
set floorplan_aspect {1.45 1.55}    ;# core width over height
set limits_file   signoff/lce.limits.toml

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_layer  TopMetal1         ;# TopMetal2 is the chip's and carries nothing here
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACROS
# Columns west to east: column number, pin side, and the south and north macro as patterns on the
# instance name. Each pattern must match exactly one SRAM.
set sram_columns {
    1 east {*u_rate_buffer_0*g_half\[0\]*g_part\[0\]*} {*u_rate_buffer_0*g_half\[0\]*g_part\[1\]*}
    2 west {*u_rate_buffer_0*g_half\[1\]*g_part\[0\]*} {*u_rate_buffer_0*g_half\[1\]*g_part\[1\]*}
    3 west {*u_line_store*u_bank_a_w0*}                {*u_line_store*u_bank_b_w0*}
    4 west {*u_line_store*u_bank_a_w1*}                {*u_line_store*u_bank_b_w1*}
    5 east {*u_line_store*u_bank_a_w2*}                {*u_line_store*u_bank_b_w2*}
    6 east {*u_rate_buffer_1*g_half\[1\]*g_part\[0\]*} {*u_rate_buffer_1*g_half\[1\]*g_part\[1\]*}
    7 west {*u_rate_buffer_1*g_half\[0\]*g_part\[0\]*} {*u_rate_buffer_1*g_half\[0\]*g_part\[1\]*}
}
# Space east of each column, in um: the rate buffer 0 channel, engine 0, the W1 channel, W1 and W2
# back to back, engine 1 and the rate buffer 1 channel. The engine regions share what is left.
set column_spacing {1 150 2 engine 3 100 4 30 5 engine 6 150}
set column_gap    20.0              ;# at least, between the two macros of a column
# A rail on a row edge that touches a macro edge is not cut by the grid, so the north macro is
# moved up in steps of a Metal3 track until both its edges keep this far from row edges.
set row_edge_clearance 0.5
# The macro's pins sit on its south edge in the LEF, so a quarter turn points them east or west.
set pin_side_orientation {east R90 west R270}
set halo_pin_side 6.0
set halo_back     10.0
set channel_max_density 50          ;# percent, partial blockage in channels with pins

# PINS
set pin_order_file   flow/pin_order.txt
set north_window     1600.0         ;# centred on the north edge
set north_pin_layer  Metal4         ;# vertical
set west_pin_layer   Metal3         ;# horizontal
set pin_pitch        3.36           ;# 7 vertical tracks
# The 119 west pins must fit the north band, 350 um high above the SRAM columns.
set west_pin_pitch   2.52           ;# 6 horizontal tracks
set north_group_gap  6.72           ;# between the in_ and out_ groups
set west_band_clocks {pix_clk apb_clk}

# SCAN
set scan_chains      16
set scan_swap        {sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_domain_clocks {pix_clk apb_clk}
# Flops of a synchronizer; its first stage is the one not fed by another of these.
set sync_flop_patterns {*u_sync*stage* *u_reset_sync*stage*}
set scan_out_buffer  sg13g2_buf_2
set scan_band_height 60.0           ;# rows of the serpentine within a chain's stripe
# Cells that a clock passes on its way from the port: pin followed and whether it inverts.
set clock_path_cells {
    sg13g2_inv_*    {A 1}
    sg13g2_buf_*    {A 0}
    sg13g2_slgcp_*  {CLK 0}
    sg13g2_lgcp_*   {CLK 0}
}

# POWER GRID
set supply_net   VDD
set ground_net   VSS
set supply_pins  {VDD VDD! VDDARRAY!}
set ground_pins  {VSS VSS!}
set ring_layers  {Metal5 TopMetal1}
set ring_width   8.0
set ring_spacing 2.0
set ring_core_offset 3.0
set rail_width   0.44
# First sizing, before any power figure. At about 200 mW (170 mA) over the core, a Metal1 rail
# carries 0.25 uA/um. Fed every 30 um by a stack of two cuts a level (about 45 ohm), it drops
# i*r*L^2/8 = 0.01 mV along the rail and 0.3 mV in the stack, against 36 mV, so the pitch is set
# by the SRAMs instead: a turned macro's VDD! pins lie in a band 38.8 um wide on its pin side,
# which a VDD strap must cross wherever the column stands (pitch + width < 38.8).
set strap_layer_ns    TopMetal1
set strap_width_ns    5.0
set strap_pitch_ns    30.0
set stack_cuts        2
# Metal5 runs along the rails and can't join them without closing the tracks under it, so its
# east-west straps are laid over the SRAM columns, where they tie the TopMetal1 straps together.
set strap_layer_ew    Metal5
set strap_width_ew    2.0
set strap_pitch_ew    98.28
set strap_offset_ew   48.14

# PLACEMENT
set place_density    0.70
# Timing-driven placement met the stub's paths where the plain one missed by 1.6 ns.
set place_timing_driven 1
set place_routability_driven 1
set place_seed       1
# Register name patterns, each with the free sites kept on either side of the cells in its data
# inputs' logic cone during global placement.
set place_cone_padding {}
set max_port_fanout  8              ;# Liberty default_max_fanout
set tie_pins         {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set tie_separation   0.5            ;# um between a tie cell and its load
# Bounds of the floorplan check on the placed cells, spare groups aside. The outline is sized for the
# start, and the upper bound was set on the first layout, not from a block that failed to route.
set start_utilization 0.63
set max_utilization  0.70

# RESET TREES
# Each synchronizer's output feeds a tree of its own, built from the floorplan as derived in the
# Lodos-LCE plan, Base layout of release 1.4. pix_rst_n's runs along the clock trunk line with one
# buffer above each clock strip, the others grow from the centre of their loads.
set reset_sync_pattern *reset_sync*.stage2*
set reset_trees {
    u_reset_sync_pix                    spine
    u_reset_sync_apb                    centre
    u_bridge.u_reset_sync_handshake_pix centre
    u_bridge.u_reset_sync_handshake_apb centre
}
set reset_fanout      8             ;# Liberty fanout limit of 8
set reset_root_cell   sg13g2_buf_16
# From the level that drives the reset pins upwards.
set reset_level_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set reset_trunk_offset 10.0         ;# um above the column tops, below the clock trunk
set reset_max_depth   10            ;# buffers from a synchronizer to any reset pin

# SPARE CELLS
# The mix of one group is release 1.3's register patch (55 gates and one buffer) shared over about
# four groups, plus a flip-flop, as derived in the Lodos-LCE plan, Base layout of release 1.4. The
# second or3_2 takes the place of a tiehi, which no metal-only change can connect without adding a
# cell (Speed grade of release 2.0).
set spare_mix {
    sg13g2_inv_2 3  sg13g2_a22oi_1 3  sg13g2_o21ai_1 2  sg13g2_nor2b_2 2  sg13g2_or2_2 2
    sg13g2_nand3_1 1  sg13g2_nand3b_1 1  sg13g2_or3_2 2  sg13g2_nor2_2 1
    sg13g2_nand2_2 1  sg13g2_and3_2 1  sg13g2_buf_4 1  sg13g2_sdfrbpq_2 1
}
set spare_tie_cell   sg13g2_tielo
set spare_tie_fanout 8              ;# Liberty fanout limit of 8
set spare_group_rows 3
set spare_padding    1              ;# free sites beside each spare cell
# A checkerboard of this pitch puts every point within the same Manhattan distance of a group.
# Groups then move up to spare_search to the least crowded bin, and the stage adds groups until
# every sampled row site is within spare_reach. A site between samples can be up to 12.6 um
# farther, so the layout check measures the 200 um target at every site.
set spare_pitch      175.0          ;# um
set spare_search     40.0           ;# um
set spare_reach      190.0          ;# um
set spare_bin        20.0           ;# um, pin density bins
set spare_sample     10.0           ;# um along a row
set spare_keep_layer Metal2         ;# kept free over open spare outputs from global routing to the finish

# CLOCK TREE
# The structure is derived in the Lodos-LCE plan, Clock distribution. The SRAM columns cut the core
# into strips. A trunk along the north band's south edge feeds one tap for every register and an
# early buffer above each strip's SRAMs.
set clock_strip_min_space 60.0      ;# um, narrower spaces join a neighbour strip
set clock_trunk_offset 20.0         ;# um above the column tops
set clock_trunk_cell sg13g2_buf_16

# The tree builder builds the registers' tree from the tap. No buffer distance is given: the builder raises
# any value under 40 rows to 151 um, and a tree built with it came out three levels deeper. Its
# own slew aim of 92 ps at the registers sized 1,141 of r8's 2,244 tree cells as buf_8 and 338 as
# buf_16. At 250 ps most leaves are buf_4, and the clock network took 28.2 mW at sign-off in run q1
# against 33.4 mW in run s6.
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer  sg13g2_buf_16
set cts_cluster_size 8              ;# Liberty fanout limit of 8
set cts_max_slew     0.25
# Without a bound the tree builder spends skew on timing.
set cts_max_skew     0.10

# The SRAMs are clocked ahead of the registers' mean insertion delay by clock_sram_lead at the slow
# corner, where the read path is decided. The lead stage after routing sets the last pad, so the
# stages before it aim here (Speed grade of release 2.0, SRAM lead).
set clock_balance_corner $fast_corner
set clock_lead_corner $slow_corner
set clock_sram_lead  0.65           ;# ns at the lead corner
set clock_pad_cell   sg13g2_buf_2
set clock_pad_delay  [dict create $slow_corner 0.105 $fast_corner 0.048]   ;# ns, one pad into the next
set clock_balance_tolerance 0.02    ;# ns
set clock_leaf_early 0.10           ;# ns at the lead corner, the slow register skew bar's half
set clock_balance_samples 40        ;# sinks timed below each root
set clock_balance_rounds 4
# Register skew bars of each clock at slow and fast, which the clock report holds the layout to.
set clock_skew_bars  [dict create $slow_corner 0.20 $fast_corner 0.15]

# Clock gates whose registers capture an input bus are clocked ahead of the registers' mean. The
# lead covers the 5% derate on either side of a hold check at the fast corner (about 2 x 0.04 ns)
# less what the mean-arrival reference already lies early.
set port_capture_gates {u_input.u_beat_gate.u_cell}
set port_capture_lead 0.05          ;# ns at the balance corner
set port_capture_levels 3

# Hold repair pads only the ends that miss its margin. Each margin covers the move to the next
# stage's wires at the fast corner, as seen in the runs of the designed tree: 31 ps from the tree
# to the global routes, 10 ps from the global routes to extraction. The ECO stage then repairs
# what still misses 20 ps.
set cts_hold_margin 0.05
set global_route_hold_margin 0.03
# Setup is repaired to zero slack at the period that the stages time at.
set repair_setup_margin 0.0

# SRAM LEAD
# The stage after detailed routing trims each strip's pads so that its macros' worst read slack at
# slow comes near sram_read_aim. A pad is taken out only while the worst hop into those macros keeps
# sram_hop_min, and one is put back where the hop is under sram_hop_aim, which gives the 40% to 60%
# duty window (10% of the 7.142 ns period). The stage fails under either floor.
set sram_read_aim    0.15
set sram_read_min    0.10
set sram_hop_min     0.10
set sram_hop_aim     0.72

# ROUTING
# A crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
set grt_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode    sg13g2_antennanp
set antenna_ratio_margin 10         ;# percent kept below the LEF's antenna ratios
set antenna_rounds   3

# ECO
# Targets of the repair on the routed layout, timed at sign-off's corners with its RC spread. On the
# layout of run r3 the flow's slack came within 32 ps of sign-off's in setup (shift mode) and within
# 4 ps in hold, so setup is held 50 ps and hold 20 ps clear of zero, on top of the SDC's uncertainty.
set eco_setup_margin [setting ECO_SETUP_MARGIN 0.05]
set eco_hold_margin  [setting ECO_HOLD_MARGIN 0.02]
set eco_slew_margin  0
set eco_cap_margin   0

# FINISH
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# LAYOUT
# A second layout of the same netlist names a file of its own here, which is read last and sets only
# what differs from this layout.
set layout_settings [setting LAYOUT_SETTINGS {}]
if {$layout_settings ne ""} { source $layout_settings }
