Release 2.1: the compact derivative
===================================

Release 2.1 lays the release 2.0 netlist out a second time in the second
SoC's slot of 2,680 x 2,000 um and signs it off at the specification's
126 MHz as ``lce_compact``. Layout d4 is what ``make`` builds into
build/lce_compact from commit 0ae1fb3 on. Release 2.0's layout r13 is
unchanged: trial v1 rebuilt it from the working copy with the derivative's
shared script changes in (the layout's own settings file, the repair margin
setting and the views' modes) and gave the same final DEF (md5 85853e9c).
The plan's section Compact derivative of release 2.1 gives the design, and
the review D1 to D5 and C1 to C8 in doc/design_review.rst what changed on the
way.

Floorplan trials
----------------

Every trial used the one synthesized netlist (70,444 cells, 11,957
registers) and ran from the floorplan through global routing at 7.936 ns on
six router threads. Densities are the cell area over the room in each space
between the columns and in the north band (``make strip-density``), with the
hard keep-outs taken off and the channels counted at their 50% limit.

=============================== ======== ======== ======== ======== ========
Figure                          r13      d1 (A)   d2 (B)   d3       d5
=============================== ======== ======== ======== ======== ========
engine strips, placed           54%, 55% 62%, 63% 61%, 61% n/r      n/r
engine strips, global route     56%, 56% 64%, 64% 63%, 62% 62%, 62% 66%, 66%
rate buffer channels, routed    34%, 33% 38%, 37% 28%, 30% 29%, 28% 28%, 32%
W1 channel, routed              32%      34%      34%      33%      35%
north band, placed              38%      56%      55%      n/r      n/r
north band, global route        40%      60%      57%      58%      50%
edges over hard capacity        0        0        0        0        0
edges over adjusted capacity    10       42       22       35       40
pin window: gcells over, mean   19, 0.49 58, 0.59 43, 0.58 45, 0.58 n/r
hold buffers at global route    n/a      147      227      288      386
=============================== ======== ======== ======== ======== ========

d1 is the released column structure (floorplan A) with 424.5 um engine
regions. d2 is floorplan B: the packer in each engine region, rate buffer
half 1 turned to face it, half 0 in an 80 um channel of its own, engine
regions of 494.6 um. d3 is B with the placement's bin target at 65% in place
of 70%. d5 is B with a partial blockage of 45% over the north band under the
out\_ pins (1,235.9 to 2,106.3 um). The pin window row counts, in the
project's congestion map, the gcells whose worst edge is over the adjusted
capacity, within the 1,600 um window above the column tops, and gives their
mean use.

Where the crowded edges lay, from the router's congestion report:

- d1: 16 edges at the corner of engine 1's region and column 6's top
  (x 2,088 to 2,124 um, y 1,613 to 1,685 um), engine 1's palette history
  against the clock and reset trunks; 18 over the merger's CRC-32 under the
  out\_ pins (x 1,706 to 1,901 um, y 1,836 to 1,901 um), the spot that holds
  all of r13's 10; 7 at W0's pins in engine 0's region; 1 in engine 1's
  region.
- d2: 17 over the CRC, 4 at W0's pins, 1 in engine 0's region. The corner
  spot is gone. d4 has 20 over the CRC and 4 at W0's pins.
- d3: 22 over the CRC, 6 at W0's pins, 5 along column 6's top, 2 more.
- d5: 7 over the CRC, 24 at W0's pins and 8 at engine 1's corner, with the
  engines pushed back into their strips, and 1 more.

The CRC's nets are XOR2 and XNOR2 trees that gather the 256 body bits from
registers along the out\_ pins, so they cross the middle of the out\_ span
horizontally, where only Metal3 and Metal5 run. Spreading every cell (d3)
did not give them more height, and holding the area down (d5) moved the
crowding into the engines. B was chosen for the lowest count and the same
timing as A. The gate's second part (at most 10 edges) stays missed and is
listed in signoff/pending as compact_routing_gate.

Worst setup path of each class at slow, at 7.936 ns, from ``make
path-classes``: at placement with ideal clocks and before any repair, on the
global routes after the tree and repair, and on the routed and extracted
layout d4. Slack in ns:

========================== ======== ======== ======== ======== ========
Class                      A placed A routes B placed B routes d4 final
========================== ======== ======== ======== ======== ========
SRAM read                  +0.451   +0.922   -0.052   +0.715   +0.676
falling-edge hop to SRAM   +2.037   +1.280   +2.151   +1.538   +1.611
rising to falling          +1.361   +1.174   +1.409   +0.903   +1.235
falling to rising          +2.037   +1.280   +2.151   +1.538   +1.611
engine loop (stage 4)      +2.167   +1.977   +2.243   +1.769   +1.760
packer shifters            +1.940   +1.404   +1.763   +1.543   +1.826
merger and CRC             +1.020   +0.830   -1.498   +0.844   +1.128
in\_ ports                 +2.110   +1.570   +1.741   +1.417   +1.369
out\_ ports                +3.048   +2.627   +3.057   +2.681   +2.640
reset recovery             +1.442   +1.252   +1.490   +1.266   +1.388
========================== ======== ======== ======== ======== ========

B's merger path at placement is a chain of 50 buffers that the timing-driven
placement's estimate put on one read select net; the tree stage's repair
removes it, and no class is under +0.68 ns on the final layout. Every class
was within 5% of the period on the global routes, the gate's third part.

Routing and the last stages (d2, d4)
------------------------------------

d2 went on from its global routes: detailed routing left 0 router and 0
antenna violations, setup +0.681 ns at slow, hold +0.193 ns at slow and
+0.041 ns at fast, 227 hold buffers. Its clock report gave a register skew of
0.202 ns at slow, over the bar of 0.20 ns: the earliest register,
u_line_store.u_bank_a_w1.read_data[57], was 0.107 ns ahead of the mean, so
the detailed routes had moved it 7 ps past the 0.10 ns at which the leaf pads
start. d4 starts the pads at 0.08 ns on the derivative and reran from the
global routes: 27 pads in place of 2, 24 edges over the adjusted capacity,
and after detailed routing, the lead stage, the ECO stage and the finish:

=============================== =============================================
Figure (flow, extracted, slow)  d4
=============================== =============================================
setup                           +0.676 ns (SRAM read of W1 bank A)
hold                            +0.207 ns slow, +0.043 ns fast, 228 buffers
router, antenna, DRC            0, 0, 0
register skew                   0.187 ns slow, 0.130 ns fast
mean insertion                  1.895 ns slow, 1.202 ns typical, 0.800 ns fast
duty window at 126 MHz          34.4% to 70.3%
spares                          115 groups, 3,220 cells, 2.45%, farthest
                                site 172.8 um, 9,430 pins with access
final DEF                       md5 bc8f8ae4
=============================== =============================================

The lead stage found every read slack far over its aim at 7.936 ns and
trimmed nothing. Lead and read slack of each macro at slow, and the lead at
typical and fast, from the clock report:

========================================= ====== ======= ======= ======= =====
Macro                                     Pads   Lead    Read    Lead    Lead
                                                 slow    slow    typ     fast
========================================= ====== ======= ======= ======= =====
u_line_store.u_bank_a_w0                  3      0.531   +0.736  0.334   0.213
u_line_store.u_bank_b_w0                  3      0.541   +0.752  0.334   0.212
u_line_store.u_bank_a_w1                  4      0.469   +0.676  0.289   0.181
u_line_store.u_bank_b_w1                  4      0.467   +0.694  0.281   0.175
u_line_store.u_bank_a_w2                  3      0.553   +0.793  0.344   0.219
u_line_store.u_bank_b_w2                  3      0.565   +0.803  0.345   0.218
u_rate_buffer_0 half 0 part 0             4      0.496   +0.746  0.315   0.203
u_rate_buffer_0 half 0 part 1             4      0.514   +0.900  0.315   0.198
u_rate_buffer_0 half 1 part 0             3      0.541   +0.730  0.344   0.223
u_rate_buffer_0 half 1 part 1             3      0.522   +0.913  0.323   0.204
u_rate_buffer_1 half 0 part 0             4      0.511   +0.791  0.334   0.224
u_rate_buffer_1 half 0 part 1             4      0.507   +0.904  0.317   0.201
u_rate_buffer_1 half 1 part 0             3      0.555   +0.743  0.356   0.237
u_rate_buffer_1 half 1 part 1             3      0.570   +0.734  0.344   0.211
========================================= ====== ======= ======= ======= =====

The hops into the macros keep +1.611 ns and more. The hold buffers are 216
on pix_clk functional paths, 10 on shift paths and 1 shared, none into a
macro or at an output port (``make hold-classes``). The reset trees are those
of r13's stage on the new geometry, with no hold buffer on a reset net
(``make reset-report``).

The views of d4 (func and shift at the three corners) correlate with flat
timing within 7 ps in setup. The out\_ hold of the timing model is
pessimistic by 34 to 77 ps, as on r13, and the other groups by at most 10 ps
(``make compact-view-correlation``).

Sign-off
--------

s20 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 0ae1fb3
beside the lock, with an empty build folder. It built both layouts side by
side, rebuilt r13 (final DEF 85853e9c) and d4 (bc8f8ae4) exactly, and took
107 minutes::

   SIGNOFF PASS lce: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS lce_140: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS lce_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  faults       18 of 18 items passed, 85 s
   goals die_area_um2/max pass 5.3587e+06 (at most 5.36e+06)
   goals power_mw pass 167.26 (at most 169.9)
   ir drop/VSS pass 0.185 % (at most 3), 2.22 mV at clkbuf_0__000943_ (1265.04, 1156.29)

Under ``lce_compact`` the faults are the 17 shared ones, each damaging a
copy of the derivative's own layout where it concerns the layout, and
compact_outline_of_wrong_aspect. Every own check passed on both layouts
after the command. The record of ``lce_compact`` went into runs/signoff.csv,
and those of ``lce`` and ``lce_140`` came out unchanged. The kit's extra DRC
rules ran on d4's GDS as x8: 862 rules, no marker, 61 minutes (the GDS of
the working copy, equal to s20's but for the dates in its records).

s21, the release run (``--release``) from a fresh clone at f7a60ae, rebuilt
both layouts exactly again and took 104 minutes::

   SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lce_140: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lce_compact: 31 passed; not applicable: frozen, rebuilt, levels

with the record 16 of 16 in each and every own check passing on both
layouts. CI (.ci/run on a fresh clone, empty HOME) passed at f7a60ae in 23.1
minutes.

Before and after
----------------

Sign-off figures of r13 under ``lce`` (s19) against d4 under
``lce_compact`` (s20, the same in s21), both at 7.936 ns, and the project's own checks on each
layout:

=================================== =============== ===============
Figure                              r13 (s19)       d4 (s20)
=================================== =============== ===============
die area                            5,942,231 um2   5,358,662 um2
core utilization at the end         65.1%           72.4%
standard-cell area                  1,573,012 um2   1,575,424 um2
wire length                         5.650 m         5.606 m
setup at slow                       +0.687 ns       +0.695 ns
hold at slow, fast                  +0.287, +0.034  +0.190, +0.042
recovery, removal (func)            +1.366, +0.328  +1.396, +0.346
removal (shift, fast)               +0.090 ns       +0.150 ns
hold buffers                        406             228
register skew, slow and fast        0.248, 0.145    0.187, 0.130
mean insertion at slow              1.897 ns        1.895 ns
duty window at 126 MHz              33.1% to 66.1%  34.4% to 70.3%
power at typical, workload          166.44 mW       167.26 mW
clock network                       26.32 mW        26.42 mW
IR drop, VDD and VSS                0.125%, 0.158%  0.180%, 0.185%
Metal1 current density              44.7%           40.5%
spares                              125 groups,     115 groups,
                                    2.67%           2.45%
edges over adjusted capacity        10              24
router violations, DRC, LVS         0, 0, 0         0, 0, 0
=================================== =============== ===============

The derivative is smaller in area by 583,569 um2 (9.8%) and draws 0.8 mW
more, with 3% more wire capacitance (973 against 944 pF at slow) on 0.8% less
wire. Its skew meets both bars once the leaf pads start at 0.08 ns (d2 had
0.202 ns at slow). Hold buffers fall from 406 to 228, 216 of them on pix_clk
functional paths; why the new placement needs fewer was not analysed. Drop
rises with the denser engine regions and stays under 0.2%.

Failed or not run
-----------------

- The routing gate's second part: 24 edges over the adjusted capacity on d4
  (22 on d2) against 10, after four floorplans. Listed.
- Trials d3 and d5 were judged on their global routes only; their
  placement path classes were not run.
- Release 2.0's open items stay: r13's 406 hold buffers and its register skew
  of 0.248 ns at slow, and the base items in the README.
