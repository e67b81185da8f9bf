# START AND PATCH
set eco_start [setting ECO_START build/lce/final.odb]
set eco_patch [setting ECO_PATCH build/eco/patch/patch.tcl]

# Masters that hold state, which the search for dead gates never removes.
set eco_state_cells {^sg13g2_(s?df|dl|slgcp|lgcp)}

# PLACEMENT
# Rounds of moving each new cell to the mean of its pins, which settles within a few.
set eco_placement_rounds 20

# CONE INPUTS
# The library's fan-out limit, and the buffer that takes the new loads off a net that would pass it.
set eco_max_fanout 8
set eco_input_buffer sg13g2_buf_2
