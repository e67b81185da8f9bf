Integration notes
=================

These notes are for the chip level that places the ``lce`` block. The figures
come from the layout of run r3 and its sign-off s1.

Views
-----

``make views`` writes the hand-off views to ``build/lce/views``. Each corner's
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
extraction.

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
3.2 + 1.918 = 5.118 ns against ``pix_clk`` at the block's pin. Because the
insertion differs by corner, there is one file for each mode and corner, and
its first lines give the insertion it used. On the layout of run r3:

================= ================= =================
Corner            pix_clk (ns)      apb_clk (ns)
================= ================= =================
slow_1p08V_125C   1.692 to 1.918    0.601 to 0.685
typ_1p20V_25C     1.096 to 1.250    0.378 to 0.433
fast_1p32V_m40C   0.754 to 0.867    0.254 to 0.293
================= ================= =================

Both modes have the same insertion. The port budgets assume that the chip's
registers facing the block see the clock about this long after the block's
clock pin, so the chip's tree should allow for it.

Timing of the models against flat timing of the routed layout is compared by
``make view-correlation``. The model is pessimistic in two places: it gets no
clock reconvergence credit between a launching register and the reference
register (up to 92 ps on output hold at slow), and the clock crossing bounds
(``set_max_delay -ignore_clock_latency``) cannot take the block's clock
insertion out of its clock-to-output arcs. The latter reaches the scan ports,
which are timed against both clocks, and the model reads ``scan_out`` to an
``apb_clk`` port delay 1.2 ns tighter than flat timing at slow. The figures
are in the run record Views: timing models against flat timing.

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
grid, which should drop onto every TopMetal1 strap. Fed over all straps the
block's own static drop is 0.11% on each rail at 172.9 mW (typical corner,
workload run), so nearly all of the 3% budget is left for the chip's grid.

Clocks, resets and timing
-------------------------

- Clock insertion delay at the slow corner is about 1.8 ns for pix_clk and
  0.64 ns for apb_clk (mean at the registers, see SDC of the views). Port
  budgets are met at the specification's delays with those latencies counted.
- Each reset must be held low for at least 200 ns (Lodos-LCE interface specification, Resets).
- Scan shift runs at 25 MHz with test_mode and scan_en high. There are 16
  chains of up to 765 flops; chain 15 holds the 489 apb_clk flops.

Not included
------------

- Metal fill and the density rules: the block has no metal fill, and the
  density rules are judged after the chip's fill.
- The kit's optional extra DRC rules were not run on the block.
