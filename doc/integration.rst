Integration notes
=================

These notes are for the chip level that places the ``lce`` block. The figures
come from the layout of run r3 and its sign-off s1.

Views
-----

``make views`` writes the hand-off views to ``build/lce/views``:

============================= ===================================================
File                          Contents
============================= ===================================================
lce.gds                       layout, cells merged, SRAM macros included
lce.lef                       abstract with pins and blockages
lce.def, lce.v                routed design and its netlist, fill left out
lce_CORNER.lib                timing model at slow_1p08V_125C, typ_1p20V_25C and
                              fast_1p32V_m40C, each written in a session of its own
lce_CORNER.spef               extracted parasitics of the same sessions
lce.func.sdc, lce.shift.sdc   the block's constraints, with lce.shared.sdc
============================= ===================================================

The timing models are written without the SDC's driving cell on the inputs, so
the chip's own drivers are counted once. The extraction rules of the kit are
nominal only, so the three SPEF files hold the same values.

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

- Clock insertion delay at the slow corner is about 1.79 ns for pix_clk and
  0.64 ns for apb_clk (mean at the port registers). Port budgets are met at
  the specification's delays with those latencies counted.
- Each reset must be held low for at least 200 ns (Lodos-LCE interface specification, Resets).
- Scan shift runs at 25 MHz with test_mode and scan_en high. There are 16
  chains of up to 765 flops; chain 15 holds the 489 apb_clk flops.

Not included
------------

- Metal fill and the density rules: the block has no metal fill, and the
  density rules are judged after the chip's fill.
- The kit's optional extra DRC rules were not run on the block.
