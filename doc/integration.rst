Integration notes
=================

These notes are for the chip level that places the ``lce`` block. Release 1.5
is release 1.4's layout (run r10) changed by a metal-only ECO (layout m3) to
register interface revision 3, and the section Release 1.5 below gives what
that changes. The other figures come from release 1.4's layout and its
sign-off runs. Release 1.4 is
a new base layout with register interface revision 2 (interface specification,
Registers), reset trees built from the floorplan, one pix_clk tree below the
trunk and spare cell groups for a metal-only ECO. The outline, pins and pin
order, macro places, clocks, modes and port budgets are those of releases 1.2
and 1.3.

Release 1.5
-----------

Release 1.5 adds APB_ERROR with its FAILED flag (interface specification,
Registers). Every cell is where release 1.4 put it, fill included, and only
metal and via masks change:

================================= ==============================================
Layers                            Release 1.5 against release 1.4
================================= ==============================================
Metal1 to Metal5, Via1 to Via4    new masks (55 nets rewired)
TopVia1, TopMetal1, TopVia2,      unchanged, held by the ECO's sign-off
TopMetal2
front-end layers, cells, fill     unchanged
================================= ==============================================

Metal5 and Via4 change because one rerouted net, the write data bit 0 behind
its port buffer, had wires there; the new wiring itself stays on Metal2 to
Metal4. The ECO uses 20 spare cells of five groups (52, 61, 69, 70 and 97).
The new register is the spare flip-flop spare_70_sdfrbpq_2_0, which holds
u_apb_regs.failed of the RTL under its spare name, on apb_clk leaf
clknet_leaf_42_apb_clk and on the apb_rst_n tree. It stands in chain 15
between u_bridge.statistics_copy[14] and [72], which now has 490 flops, so a
chip-level scan controller must shift chain 15 one cycle longer than in
release 1.4. The other 125 spare flip-flops and every unused spare keep their
ties. ``make eco-views`` writes release 1.5's views to build/eco/layout/views;
the ports, pins, abstract and port timing budgets are those of release 1.4.

Views
-----

``make views`` writes the hand-off views to ``build/lce/views``. The abstract
and the pin order are the same as in releases 1.2 and 1.3. Each corner's
timing views come from a router session of their own, because with several
corners loaded the fast view took the slow corner's clock-to-output delays,
which hides hold misses at the chip level.

================================ ===================================================
File                             Contents
================================ ===================================================
lce.gds                          layout, cells merged, SRAM macros included
lce.lef                          abstract with pins and blockages
lce.def                          routed layout, fill included
lce.v                            routed netlist, fill cells left out
lce_MODE_CORNER.lib              timing model of mode func or shift
lce_CORNER.spef                  extracted parasitics at the corner's RC
lce_MODE_CORNER.sdc              constraints of the mode, standing alone
pin_order.txt, pin_order.tcl     pin order and the script that writes it
approved_cells.tcl               script that writes the approved cell subset
================================ ===================================================

CORNER is one of the sign-off corners below. The kit's extraction rules are
nominal, so each SPEF takes sign-off's spread of the capacitance from one
extraction. The spread stands in the file's unit line (``*C_UNIT 1.12 PF`` at
slow, ``0.88 PF`` at fast), as in the sign-off command's own files. OpenSTA
and the router read it so. A reader that accepts only 1, 10 or 100 there needs
the values scaled instead.

================= ============ ============
Corner            RC           Capacitance
================= ============ ============
slow_1p08V_125C   maximum      x 1.12
typ_1p20V_25C     nominal      x 1.00
fast_1p32V_m40C   minimum      x 0.88
================= ============ ============

The timing models are written against the block's own SDC without its driving
cells, so the chip's drivers are counted once. There is one model for each
mode, because case analysis on ``scan_en`` and ``test_mode`` decides which
arcs a model holds. Neither model has an arc at ``scan_en`` or ``test_mode``,
since both modes hold them constant. The models leave out the exceptions
with ``-to``, which are the clock crossing bounds, and the SDC applies them
again at the block's ports.

SDC of the views
----------------

The views' SDC holds the clocks, case analysis, uncertainty, derates, port
drivers and loads, port delays and every exception of the project's SDC,
with the comments of the exceptions, and sets the clocks propagated. It
sources nothing. Each file loads in a fresh OpenSTA session with the kit's
standard-cell Liberty, the timing model and a wrapper that holds the block as
one instance (``make views`` checks this), and it also serves the netlist
with the SPEF of its corner.

The project's SDC counts port budgets from the mean clock arrival at the
block's registers and names a register near the mean as the reference pin.
The views have no such pin, so their port delays count from the clock edge at
the block's clock pin and include the mean insertion delay of that clock at
the corner:

- input delay = budget + insertion
- output delay = budget - insertion

The insertion is the mean arrival of the clock's rising edge at its
rising-edge registers, macros and clock gates left out. The SDC's 5% derates
make it early or late, and each delay takes the side that the timer reads at
the reference register: the late insertion for the input ``-max`` and output
``-min`` delays, the early one for the input ``-min`` and output ``-max``
delays. A 3.2 ns input budget at slow thus becomes an input delay of
3.2 + 2.014 = 5.214 ns against ``pix_clk`` at the block's pin. Because the
insertion differs by corner, there is one file for each mode and corner, and
its first lines give the insertion it used. On the release layout:

================= ================= =================
Corner            pix_clk (ns)      apb_clk (ns)
================= ================= =================
slow_1p08V_125C   1.780 to 2.014    0.622 to 0.709
typ_1p20V_25C     1.142 to 1.300    0.391 to 0.448
fast_1p32V_m40C   0.775 to 0.889    0.261 to 0.302
================= ================= =================

Both modes have the same insertion. The port budgets assume that the chip's
registers facing the block see the clock about this long after the block's
clock pin, so the chip's tree should allow for it.

Timing of the models against flat timing of the routed layout is compared by
``make view-correlation``, for both modes at all three corners. On r10 every
port group agrees within 10 ps except output hold on ``out_*``, where the model
is pessimistic by 118 ps at slow, 53 ps at typical and 57 ps at fast. The flat
check captures against the reference register, whose clock path shares its
first buffers with the launching register, and gets that common path back as
clock reconvergence credit. The model captures at the block's clock pin and
has no common path to credit, and keeps 54 ps of output hold at fast. The
scan ports are timed against the clock of their own chain (Scan and test
below), so no scan path depends on a clock crossing bound, and the scan group
agrees within 10 ps in both modes. The
figures are in the run record Views: timing models against flat timing.

Outline and pins
----------------

The die is 2,971.68 x 1,999.62 um with the long edge north. The pins follow
``flow/pin_order.txt``:

- North, on Metal4: the 192-bit input stream and the 256-bit output stream in
  the stream spine's bit order, 456 pins at a 3.36 um pitch over 1,532 um,
  centred on the edge.
- West, on Metal3: APB, both clocks, both resets, test_mode, scan_en and the 16
  scan inputs and outputs, 119 pins at 2.52 um, beside the north band above
  the SRAM columns.

Power
-----

The block's VDD and VSS pins are its TopMetal1 straps, north to south at a
30 um pitch. TopMetal2 carries nothing in the block and is free for the chip's
grid, which should drop onto every TopMetal1 strap with TopVia2 arrays. The
block's own static drop, fed over all straps, is 0.126% on VDD and 0.132%
on VSS at 167.5 mW (typical corner, workload run of sign-off run s11). The 3%
budget of each rail is shared between the levels, since their drops add, so
the chip's grid and package have the rest, about 2.9%.

Clocks and insertion delays
---------------------------

pix_clk and apb_clk enter on the west edge and each drives its own tree. The
pix_clk tree is the plan's (Clocks and resets, Clock distribution): a trunk
along the north band's south edge to one tap, and the tree builder's tree
below it for every register of the core. Register skew on r10 is 0.213 ns at
slow and 0.105 ns at fast. The registers that capture in_data are clocked
about 0.04 ns at fast ahead of the registers' mean. The mean insertion delays at the
block's registers are in the SDC of the views table above. The chip's
registers that face the block's ports should be clocked about that long
after the block's clock pins, since the port budgets count from the block's
mean register clock.

The SRAMs are clocked ahead of the registers around them, by 0.27 to 0.40 ns
at slow and 0.12 to 0.19 ns at fast in run r10, which the read path uses. The
registers on the falling edge of pix_clk assume the 50% duty cycle of the
constraints. Their worst setup slacks at slow in r10 are 1.310 ns into them
and 1.596 ns out of them, so the block takes a clock high time from 2.66 to
5.56 ns (33% to 70% of the period) at slow, with the setup uncertainty
already counted.

Resets
------

pix_rst_n and apb_rst_n are active low, asserted asynchronously and released
through synchronizers inside the block. Each must be held low for at least
200 ns (10 apb_clk cycles and 25 pix_clk edges), alone or together
(Lodos-LCE interface specification, Resets). No port accepts a transfer while
the logic behind it is in reset, except on an edge within one period of the
reset's fall, while the assertion is still on its way through the block's
reset tree (same section). Each synchronizer drives a tree of at most six
buffers, and the release reaches the last pix_clk register 4.03 ns after the
clock edge at slow and 1.77 ns at fast (run r10, reset report).

Spare cells
-----------

126 groups of spare cells (names ``spare_G_MASTER_N``) stand over the
standard-cell area, every row site within 200 um of one, for a metal-only ECO
(plan, Base layout of release 1.4). Their inputs are tied low by their own tie
cells and their outputs are open, so they switch nothing. A chip-level flow
must keep them: they are locked and marked so that the block's own repair
leaves them alone, and removing them as unused logic would take away the
metal-only path.

Scan and test
-------------

=========== ==================================================================
Port        Use
=========== ==================================================================
test_mode   0 in functional mode; 1 in scan, where it bypasses the reset
            synchronizers so that the resets come straight from the tester
scan_en     shift enable of every scan flop, and test enable of the clock gates
scan_in,    16 chains: 15 of 764 or 765 pix_clk flops, falling-edge flops at
scan_out    the head of their chain, and one of 489 apb_clk flops (chain 15),
            490 in release 1.5
=========== ==================================================================

Shift runs at 25 MHz with test_mode and scan_en high, both clocks at 40 ns.
Chains 0 to 14 are clocked by pix_clk and chain 15 by apb_clk, so scan_in[k]
and scan_out[k] are timed against the clock of chain k alone, at a quarter of
its period, in both modes. scan_en reaches both domains and is timed against
both clocks. The chip's scan controller should drive and sample each chain in
the domain of its clock.
The SRAM macros are not on the chains, and their contents are not kept in
scan. The chain order is the one written by the scan stitching stage
(build/lce/scan_chains.txt).

Not run
-------

- Metal fill and the density rules. The block has no fill, and density is
  judged after the chip's fill.
- Capture patterns and ATPG. The chains were shifted in a zero-delay
  simulation of the routed netlist, and shift timing is signed off in the
  shift mode, but no fault coverage was computed.
- Glitch power. Power comes from the zero-delay workload activity.
- Current density on signal nets. Only the supply nets were checked against
  the technology LEF's DC limits.

The kit's extra DRC rules were run on the release layout (run x5 in runs/):
862 rules, no marker, in 67 minutes.
