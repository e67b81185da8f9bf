# FILES
# The compact derivative times at the specification's period, and its views carry func and shift.
set layout_dir   [setting LAYOUT_DIR build/lce_compact]
set func_sdc     [setting SDC constraints/lce.func.sdc]
set grade_sdc    [dict create func constraints/lce.func.sdc]
set limits_file  signoff/lce_compact.limits.toml

# FLOORPLAN
# The second SoC's slot of 2,680 x 2,000 um: the released rows and ring with 5,455 sites, a die of
# 2,679.84 x 1,999.62 um (Lodos-LCE plan, Compact derivative of release 2.1).
set core_sites       5455           ;# 2618.40 um
set floorplan_aspect {1.30 1.40}

# MACROS
# Each packer stands in its engine region, beside the rate buffer half whose pins face that region.
# The other half keeps a narrow channel for its own pin registers, and its write data cross the
# column beside it on Metal5 (Lodos-LCE plan, Compact derivative of release 2.1, Floorplan B).
set sram_columns {
    1 east {*u_rate_buffer_0*g_half\[0\]*g_part\[0\]*} {*u_rate_buffer_0*g_half\[0\]*g_part\[1\]*}
    2 east {*u_rate_buffer_0*g_half\[1\]*g_part\[0\]*} {*u_rate_buffer_0*g_half\[1\]*g_part\[1\]*}
    3 west {*u_line_store*u_bank_a_w0*}                {*u_line_store*u_bank_b_w0*}
    4 west {*u_line_store*u_bank_a_w1*}                {*u_line_store*u_bank_b_w1*}
    5 east {*u_line_store*u_bank_a_w2*}                {*u_line_store*u_bank_b_w2*}
    6 west {*u_rate_buffer_1*g_half\[1\]*g_part\[0\]*} {*u_rate_buffer_1*g_half\[1\]*g_part\[1\]*}
    7 west {*u_rate_buffer_1*g_half\[0\]*g_part\[0\]*} {*u_rate_buffer_1*g_half\[0\]*g_part\[1\]*}
}
set column_spacing {1 80 2 engine 3 100 4 30 5 engine 6 80}

# PLACEMENT
# Cells after scan and the macros take 70.1% of this core at placement.
set start_utilization 0.70
set max_utilization  0.71
# The CRC-32's XOR trees gather the 256 body bits from along the out_ pins into one spot under them,
# and the horizontal edges there carried most of the global routes over the adjusted capacity.
# Two free sites on either side of each of their cells spread the spot over more rows.
set place_cone_padding {u_merger.u_crc.* 2}

# SRAM LEAD
# A tenth of 7.936 ns on every hop, for the duty window of 40% to 60% at 126 MHz.
set sram_hop_aim     0.80

# TIMING REPAIR
# The stages time at 7.936 ns, where the released layout had the speed grade's 0.794 ns of margin,
# so repair aims at the specification's +0.50 ns setup target instead of zero.
set repair_setup_margin 0.50
set eco_setup_margin 0.50

# CLOCK TREE
# The routes after the leaf pads moved the earliest read-data capture leaf 7 ps further ahead at
# slow (trial d2: 0.107 ns ahead, skew 0.202 ns), so the pads start 20 ps inside the bar's half.
set clock_leaf_early 0.08
