Integration notes
=================

These notes are for the chip level that places the ``lce`` block. The figures
come from release 1.2's layout (run r9) and its sign-off runs s7 and s8. Release
1.3 is that layout with the register ECO (interface specification, Register
interface revisions), which changes the APB register block alone. Its figures
are in the run record Register ECO, release 1.3.

Views
-----

``make eco-views`` writes release 1.3's hand-off views, from the ECO database,
to ``build/eco/layout/views``, and ``make views`` still writes release 1.2's to
``build/lce/views``. The ECO changes no port, pin or outline, so the abstract
and the pin order are the same in both, and only the APB arcs of the timing
views move (worst APB input setup at slow 6.22 ns against 7.12 ns). Each corner's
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
3.2 + 2.253 = 5.453 ns against ``pix_clk`` at the block's pin. Because the
insertion differs by corner, there is one file for each mode and corner, and
its first lines give the insertion it used. On the release layout:

================= ================= =================
Corner            pix_clk (ns)      apb_clk (ns)
================= ================= =================
slow_1p08V_125C   1.988 to 2.253    0.643 to 0.732
typ_1p20V_25C     1.259 to 1.435    0.403 to 0.462
fast_1p32V_m40C   0.843 to 0.966    0.268 to 0.309
================= ================= =================

Both modes have the same insertion. The port budgets assume that the chip's
registers facing the block see the clock about this long after the block's
clock pin, so the chip's tree should allow for it.

Timing of the models against flat timing of the routed layout is compared by
``make view-correlation``, for both modes at all three corners. Every port
group agrees within 20 ps except output hold on ``out_*``, where the model is
pessimistic by 57 ps at slow, 79 ps at typical and 55 ps at fast. The flat
check captures against the reference register, whose clock path shares its
first buffers with the launching register, and gets that common path back as
clock reconvergence credit. The model captures at the block's clock pin and
has no common path to credit, and keeps 10 ps of output hold at fast. The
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
block's own static drop, fed over all straps, is 0.122% on VDD and 0.113%
on VSS at 169.3 mW (typical corner, workload run of sign-off run s7). The 3%
budget of each rail is shared between the levels, since their drops add, so
the chip's grid and package have the rest, about 2.9%.

Clocks and insertion delays
---------------------------

pix_clk and apb_clk enter on the west edge and each drives its own tree. The
pix_clk tree is the plan's (Clocks and resets, Clock distribution): a trunk
along the north band's south edge, one branch for each of the five strips
between the SRAM columns, and the tree builder's tree in each strip, with
the strips balanced at the fast corner. The mean insertion delays at the
block's registers are in the SDC of the views table above. The chip's
registers that face the block's ports should be clocked about that long
after the block's clock pins, since the port budgets count from the block's
mean register clock.

The SRAMs are clocked ahead of the registers around them, by 0.30 to 0.40 ns
at slow and 0.13 to 0.17 ns at fast in run r9, which the read path uses. The
registers on the falling edge of pix_clk assume the 50% duty cycle of the
constraints. Their worst setup slacks at slow in r9 are 0.678 ns into them
and 1.528 ns out of them, so the block takes a clock high time from 3.29 to
5.50 ns (41% to 69% of the period) at slow, with the setup uncertainty
already counted.

Resets
------

pix_rst_n and apb_rst_n are active low, asserted asynchronously and released
through synchronizers inside the block. Each must be held low for at least
200 ns (10 apb_clk cycles and 25 pix_clk edges), alone or together
(Lodos-LCE interface specification, Resets). No port accepts a transfer while
the logic behind it is in reset.

Scan and test
-------------

=========== ==================================================================
Port        Use
=========== ==================================================================
test_mode   0 in functional mode; 1 in scan, where it bypasses the reset
            synchronizers so that the resets come straight from the tester
scan_en     shift enable of every scan flop, and test enable of the clock gates
scan_in,    16 chains: 15 of 764 or 765 pix_clk flops, falling-edge flops at
scan_out    the head of their chain, and one of 489 apb_clk flops (chain 15)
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

The kit's extra DRC rules were run on the release layout (run x3 in runs/):
862 rules, no marker, in 73 minutes.
