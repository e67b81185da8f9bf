Integration notes
=================

These notes are for the chip level that places the ``lce`` block. Its layout
r15 carries the rate buffer's read window in the RTL (interface specification,
Back-pressure) and register interface revision 3, is timed at 140 MHz and is
judged at two grades: ``lce`` at the specification's 126 MHz and ``lce_140`` at
140 MHz. Sign-off run s23 gave SIGNOFF PASS under both, and under
``lce_compact`` for the derivative below. The outline, pins and pin order,
macro places, clocks, modes and port budgets in ns are those of releases 1.4
to 2.1, and r15 is made by release 2.0's flow with the leaf balance of the
plan's SRAM lead section, every layer new.

Speed grades
------------

================ ============= ==============================================
Grade            pix_clk       Constraints of the functional mode
================ ============= ==============================================
``lce``          7.936 ns      ``lce_func_CORNER.sdc`` in the views
``lce_140``      7.142 ns      ``lce_func140_CORNER.sdc`` in the views
================ ============= ==============================================

apb_clk (20 ns) and scan shift (40 ns) are the same in both. The layout,
netlist, GDS, abstract and SPEF are one set for both grades.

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
lce_MODE_CORNER.lib              timing model of mode func (126 MHz), func140 or shift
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
mode and grade, because case analysis on ``scan_en`` and ``test_mode`` decides which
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
3.2 + 2.028 = 5.228 ns against ``pix_clk`` at the block's pin. Because the
insertion differs by corner, there is one file for each mode and corner, and
its first lines give the insertion it used. On r15:

================= ================= =================
Corner            pix_clk (ns)      apb_clk (ns)
================= ================= =================
slow_1p08V_125C   1.794 to 2.028    0.599 to 0.682
typ_1p20V_25C     1.145 to 1.302    0.376 to 0.432
fast_1p32V_m40C   0.772 to 0.884    0.253 to 0.292
================= ================= =================

Every mode and grade has the same insertion. The port budgets assume that the
chip's registers facing the block see the clock about this long after the
block's clock pin, so the chip's tree should allow for it.

Timing of the models against flat timing of the routed layout is compared by
``make view-correlation``, for the three modes at all three corners. On r15
every port group agrees within 5 ps in setup and 15 ps in hold except output
hold on ``out_*``, where the model is pessimistic by 79 ps at slow, 54 ps at
typical and 51 ps at fast, and keeps 38 ps of output hold at fast against the
flat 88 ps. The flat check
captures against the reference register, whose clock path shares its first
buffers with the launching register, and gets that common path back as clock
reconvergence credit. The model captures at the block's clock pin and has no
common path to credit. Setup of the 140 MHz mode agrees within 5 ps (in_*
+1.049 ns, out_* +0.440 ns at slow). The scan ports are timed against the
clock of their own chain (Scan and test below), so no scan path depends on a
clock crossing bound.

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
block's own static drop, fed over all straps, is 0.116% on VDD and 0.200%
on VSS at 183.9 mW at 140 MHz, and 0.105% and 0.182% at 166.6 mW at 126 MHz
(typical corner, workload run of sign-off run s23). The 3% budget of each rail
is shared between the levels, since their drops add, so the chip's grid and
package have the rest, about 2.8%.

Clocks and insertion delays
---------------------------

pix_clk and apb_clk enter on the west edge and each drives its own tree. The
pix_clk tree is the plan's (Clocks and resets, Clock distribution): a trunk
along the north band's south edge to one tap, and the tree builder's tree
below it for every register of the core. Register skew on r15 is 0.172 ns at
slow and 0.131 ns at fast. The mean insertion delays at the block's registers
are in the SDC of the views table above. The chip's registers that face the
block's ports should be clocked about that long after the block's clock pins,
since the port budgets count from the block's mean register clock.

The SRAMs are clocked ahead of the registers that capture their read data, by
a lead that the layout's last clock stage sets at slow (plan, Speed grade of
release 2.0). On r15 the lead is 0.566 to 0.632 ns at slow, 0.358 to
0.405 ns at typical and 0.239 to 0.280 ns at fast, and the read path keeps
+0.148 ns at 140 MHz at slow by sign-off.

The registers on the falling edge of pix_clk assume the 50% duty cycle of the
constraints. At 140 MHz the block takes a clock high time from 2.650 to
4.469 ns on r15, 36.8% to 62.6% of the 7.142 ns period, from the worst setup
slacks into and out of them at slow with the setup uncertainty already
counted. At 126 MHz each half-cycle path gains half the period difference,
0.397 ns, so the high and low times needed stay the same and the window is
33.1% to 66.3% of 7.936 ns.

Resets
------

pix_rst_n and apb_rst_n are active low, asserted asynchronously and released
through synchronizers inside the block. Each must be held low for at least
200 ns (10 apb_clk cycles and 25 pix_clk edges), alone or together
(Lodos-LCE interface specification, Resets). No port accepts a transfer while
the logic behind it is in reset, except on an edge within one period of the
reset's fall, while the assertion is still on its way through the block's
reset tree (same section). Each synchronizer drives a tree of at most six
buffers, and the release reaches the last pix_clk register 4.05 ns after the
clock edge at slow and 1.78 ns at fast (run s23, reset report of r15).

Spare cells
-----------

Groups of spare cells (names ``spare_G_MASTER_N``) stand over the
standard-cell area, every row site within 200 um of one, for a metal-only ECO
(plan, Base layout of release 1.4). Each group holds two or3_2 and no tiehi
from release 2.0 on, and every pin of every spare keeps an access point on
the routed base. Their inputs are tied low by their own tie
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
scan_in,    16 chains: 15 of 765 or 766 pix_clk flops, falling-edge flops at
scan_out    the head of their chain, and one of 490 apb_clk flops (chain 15).
            With test_mode and scan_en low the scan ports have no function.
            scan_in is ignored, and scan_out[k] follows the last flop of chain
            k in the netlist (the RTL ties it low), so the chip must not use
            it then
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

Compact derivative
------------------

The second SoC places ``lce_compact``: the same netlist, pins, pin order,
clocks, modes and port budgets as ``lce``, laid out in a slot of 2,680 x 2,000
um and judged at 126 MHz, with the same open items. ``make compact-views``
writes its views to ``build/lce_compact/views`` with the file names above, for
the modes ``func`` and ``shift`` only.

The die is 2,679.84 x 1,999.62 um with the long edge north, 9.8% less area
than ``lce``. The north pins keep their order and pitch, 456 pins from 574.08
to 2,106.24 um from the die's west edge, centred on the narrower edge. Each
north pin stands 145.44 um further west than on ``lce`` (719.52 to
2,251.68 um), and the window starts at 539.92 um in place of 685.84 um. The
west pins keep their places, from 1,646.40 to 1,943.76 um.

================= ================= =================
Corner            pix_clk (ns)      apb_clk (ns)
================= ================= =================
slow_1p08V_125C   1.852 to 2.093    0.579 to 0.661
typ_1p20V_25C     1.173 to 1.332    0.364 to 0.418
fast_1p32V_m40C   0.784 to 0.896    0.245 to 0.284
================= ================= =================

The table gives the insertion delays at the registers, early to late, from
the views of layout d8. Register skew is 0.178 ns at slow and 0.122 ns at
fast. The SRAMs lead their capture registers by 0.479 to 0.560 ns at slow,
0.296 to 0.331 ns at typical and 0.182 to 0.220 ns at fast, and the read path
keeps +0.699 ns at slow.

The block takes a clock high time from 2.658 to 5.559 ns, 33.5% to 70.0% of
7.936 ns, from the half-cycle paths' worst setup slacks at slow with the
setup uncertainty counted.

The block draws 168.12 mW at the typical corner on the workload at 126 MHz,
27.43 mW of it in the clock network, and its static drop is 0.113% on VDD and
0.138% on VSS (run s23). The supply pins are its 89 TopMetal1 straps at the
same 30 um pitch.

The timing models of d8 agree with flat timing within 3 ps in setup. Their
out\_ hold is pessimistic by 54 to 108 ps, as on ``lce``.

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

The kit's extra DRC rules were run on r15 and d8 (runs x12 and x13 in runs/):
862 rules, no marker on either.
