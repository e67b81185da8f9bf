Release 1.1: scan ports, views and the rebuilt layout
=====================================================

Release 1.0 timed every scan port against both clocks. The functional timing
model then read ``scan_out`` of the ``pix_clk`` chains against ``apb_clk``
at -0.238 ns at slow, a violation that the block does not have, because only
the crossing bound covered those paths and a bound cannot take the block's
clock insertion out of the model's arcs. The constraints now time
``scan_in[k]`` and ``scan_out[k]`` against the clock of chain k alone (chains
0 to 14 ``pix_clk``, chain 15 ``apb_clk``), at a quarter of its period in
both modes, and ``scan_en`` against both clocks. The assignment stands once in
the constraints, and the scan stitching stage stops when its chains differ
from it. Changing the constraints moved the layout, and two problems came
with the new layout before it closed again.

Hold buffers (r5 to r7)
-----------------------

Run r5 was the first layout with the new constraints. Placement and scan
stitching came out exactly as in r4, detailed placement moved a few cells,
and from there the clock tree differed. Hold repair took 3,679 buffers, 2.19%
of the cell area and over the 2% budget, where r4 had taken 973. Most of them
stood in chains of two to six buffers on flop-to-flop paths between gated
branches of the tree. At the fast corner after the tree, one such path read::

   0.098    0.520 ^ u_input.u_stage1_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.001    0.837 ^ u_input.stage1_data[139]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   ...
   0.167    0.692 ^ u_input.u_stage2_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.001    1.061 ^ u_input.stage2_data[139]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
            0.004   slack (MET)

The capturing branch was clocked 224 ps after the launching one, against 145
ps for the same pair in r4. 1,125 endpoints were under the 100 ps hold margin
at the fast corner after the tree, against 609 in r4.

Run r6 lowered the hold margin at global route from 100 to 50 ps, since that
stage only needs to cover the move to extracted wires. It saved 56 buffers
(3,623), so the margin was not the cause. Run r7 lowered the tree's skew
bound from 150 to 100 ps. The tree's own skew fell from 114 to 84 ps, hold
repair took 855 buffers after the tree and 784 at global route, and the
layout closed at 1,639 buffers (0.97%). A trial at 250 ps, run on the same
placement with 4 threads only, also came out low (915), which shows how much
the count depends on the tree's balance between gated branches; the 100 ps
bound was kept because it also keeps the port registers near the mean clock
arrival.

Tied macro pins (r8)
--------------------

Sign-off's electrical check on r7 failed on three macro pins:

::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst
     u_line_store.u_bank_b_w2.u_macro/A_BM[22] 0.6314 ns (at most 0.5952)

Synthesis leaves one tie cell of each kind, so the router buffers the 1,040
tied-high pins as one tree. Here a buf_2 drove three A_BM pins of one macro
and five flop resets 345 um away. The router's timer takes constant nets as
ideal (it gave that pin 0.017 ns), so neither repair nor the ECO stage saw
the slew. The ECO stage now gives every buffer or inverter of a tie tree that
drives a macro pin at least the drive of buf_4 or inv_4. On r7 it resized 651
drivers, legalized and rerouted 749 nets with no router or antenna violation,
and the electrical check passed 19 of 19.

Layouts
-------

=== ======== ======= ====== ============= ======== =========
Run Commit   Setup   Hold   Hold buffers  Overflow Area
=== ======== ======= ====== ============= ======== =========
r4  69a8d7b  +0.355  +0.064 973 (0.59%)   6        1,511,734
r5  a0a00d0  +0.338  +0.039 3,679 (2.19%) 10       1,544,161
r6  a0a00d0  +0.344  +0.039 3,623 (2.15%) 7        1,543,550
r7  0c7d0e7  +0.234  +0.059 1,639 (0.97%) 13       1,541,160
r8  86a18af  +0.233  +0.059 1,639 (0.97%) 13       1,544,386
=== ======== ======= ====== ============= ======== =========

Slack is the flow's own, in ns, with sign-off's corners and RC spread;
overflow counts gcell edges over the adjusted capacity after global route.
r6 ran with the global-route margin of 0c7d0e7 and the skew bound of a0a00d0.

Sign-off (s5, s6)
-----------------

s5 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 318f4e6
with an empty build folder. It rebuilt layout r8 exactly (same DEF and
netlist), gave SIGNOFF PASS with 30 checks passed, wrote runs/signoff.csv,
and every own check after it passed, in 53 minutes. The two new faults were
caught::

   scan_chains_against_constraints | the command exited with 2 and printed 'the constraints state'
   line_store_parity_per_frame     | the command exited with 2 and printed 'which belongs in bank'

s6 is the release run, ``make signoff SIGNOFF_ARGS=--release`` from a fresh
clone at 3c4b7b1, on the same layout (SIGNOFF PASS with 31 checks passed, lock included, and frozen, rebuilt and levels not applicable; the record check passed 16 of 16 against s5, every own check passed, and the DEF and netlist were those of r8, in 49 minutes).

============================ ============== ==============
Figure                       Release 1.0    Release 1.1
                             (s4, r4)       (s5, r8)
============================ ============== ==============
Recovery, func slow          +0.791         +0.256
Setup, func slow             +0.361         +0.330
Hold, func slow              +0.272         +0.285
Hold, fast (both modes)      +0.056         +0.081
Setup, shift slow            +8.612         +8.435
Recovery, shift slow         +5.896         +5.247
Port skew, pix_clk, func     0.066          0.061
Hold buffers                 973 (0.59%)    1,639 (0.97%)
Standard-cell area (um2)     1,511,734      1,544,390
Power (mW)                   169.9          175.4
IR drop VDD / VSS            0.131 / 0.100% 0.133 / 0.117%
Current density, Metal1      39.8%          40.2%
Faults                       8 of 8         10 of 10
============================ ============== ==============

Slack in ns, port skew at slow. The worst setup-side item of release 1.1 is
the recovery check from the pixel-side reset synchronizer into a
falling-edge enable flop of the line store, on the same path as in release
1.0 (+0.791 ns there). The move with the new tree was not traced further. The
data paths keep +0.330 ns.

Views
-----

The run record Views: timing models against flat timing gives the tables on
r8. Before and after, for the groups that moved most:

======================== ============== ==============
Group, check             Release 1.0    Release 1.1
                         model - flat   model - flat
======================== ============== ==============
scan_*, setup, func slow -836 ps        +12 ps
out_*, hold, slow        -70 ps         -21 ps
out_*, hold, typical     not run        -39 ps
out_*, hold, fast        -33 ps         -13 ps
any group, shift mode    not run        -39 to +12 ps
======================== ============== ==============

The layout pictures in doc/images are ``make picture`` output of r8
(scripts/layout_picture.tcl at a width of 800, and scripts/congestion_map.py).

Extra DRC rules (x2)
--------------------

The layout changed, so the sign-off command's drc check ran once more with
the kit's extra rules switched on in a copy of the configuration, on r8's
GDS: 862 rules ran with no marker, in 86 minutes.

Not checked
-----------

- The 250 ps skew bound was tried at 4 threads only, so its count is not one
  the flow would repeat at 8.
- Capture patterns, ATPG, fill and glitch power, as in release 1.0.
