Release 1.2: designed clock structure, tie cells, hold buffers and power
========================================================================

Release 1.1 closed with the tree builder's own clock tree, 1,639 hold buffers
and 175.4 mW, against 973 buffers and 169.9 mW in release 1.0. Run r9 is the
first layout with the clock structure of the plan (Clocks and resets, Clock
distribution), tie cells at their loads and hold repair that pads only the
ends that miss its margin. The RTL and the testbench did not change.

Where r8's hold buffers came from
---------------------------------

``make hold-classes`` follows each hold buffer to the ends it serves and
times each end's worst hold path through it, with the clock branch of both
sides. On r8 (extracted, fast corner):

=========================================== ======= ========================================
Class                                       Buffers Worst pairs, capture minus launch
=========================================== ======= ========================================
pix_clk functional                          895     in_data into the beat gate (386), stage 1
                                                    gate into stage 2 gate (324), lane 1 gate
                                                    into engine 1 stage 1 (120)
scan shift (SCD)                            537     69 pairs of gated branches along the chains
shared, functional and scan shift           194     the same two gate pairs
output port                                 8       out_data, tree into the port reference
shared, functional on both clocks (resets)  4       pix_rst_n and apb_rst_n in shift
apb_clk functional                          1
=========================================== ======= ========================================

Only one pair is real skew: the stage 2 gate's registers were clocked 51 ps
after the stage 1 gate's at fast (nominal, without derates). Everywhere else
the nominal difference is under 40 ps, and the 0.12 to 0.17 ns that the timer
reads is the 5% derate on clock paths that share little of the tree, plus the
50 ps of uncertainty. The input port group has no reconvergence credit at
all, because its reference pin is a register. The count came from the hold
repair: behind the tree and on the global routes it padded every end that
met its margin narrowly, not only those that missed it, so r8's buffered
ends sit at a median slack of 0.17 to 0.18 ns at fast.

Clock structure (r9)
--------------------

The clock stage now builds the trunk from the port along the north band's
south edge, three branches and a tap in each of the five strips between the
SRAM columns, an early buffer for each strip's SRAMs, and one copy of the
falling-edge inverter a strip, all placed by query from the macros and sinks.
The tree builder builds each strip from its tap as a clock of its own, and
each early net into a small tree to its SRAM clock pins. The strips are
padded at fast behind the tree (35 pads) and again on the global routes (7):

::

   global_route balance 1: clk_tap_0      mean 1.050 ns, aim 1.123 ns, 1 pads
   global_route balance 1: clk_tap_1      mean 1.073 ns, aim 1.123 ns, 1 pads
   global_route balance 1: clk_tap_2      mean 1.091 ns, aim 1.123 ns, 1 pads
   global_route balance 1: clk_tap_3      mean 1.123 ns, aim 1.123 ns, 0 pads
   global_route balance 1: clk_tap_4      mean 1.084 ns, aim 1.123 ns, 1 pads

The first builds on this structure were not better than r8. Built per net
with ``-clk_nets``, the builder balanced no net against another, and the
registers of pix_clk lay 2.1 to 5.0 ns apart by the builder's own report (trials c1 and c2). With the
strips as clocks of their own, each strip came out balanced, but the trunk
levels were heavily loaded, the mean insertion delay at fast rose to 1.25 ns
(r8: 0.85 ns), and the first full layout (t1) took 1,635 hold buffers. The
trunk then lost its extra root buffer (the port net is kept as built), the
early buffers moved onto the trunk line, and the strips were balanced again
on the global routes, which took the insertion at fast back to 0.90 ns.

Hold repair
-----------

Behind the tree and on the global routes, hold repair now pads only the ends
that miss its margin (``-hold_missed_only``, as the ECO stage already did),
with margins from what the designed tree's runs showed at fast: the worst
hold moved 31 ps from the tree to the global routes and 10 ps from the global
routes to extraction, so the margins are 50 and 30 ps, and the ECO stage
repairs what misses 20 ps. The control run t5 put the same repair on r8's
tree settings and took 346 buffers, so most of the saving is the repair's and
not the tree's.

======================================================== ====== ======
Class                                                    r8     r9
======================================================== ====== ======
pix_clk functional                                       895    225
scan shift                                               537    26
shared, functional and scan shift                        194    0
output port                                              8      0
shared, functional on both clocks (resets)               4      1
apb_clk functional                                       1      0
Total                                                    1,639  252
Share of standard-cell area                              0.97%  0.15%
======================================================== ====== ======

In r9, 224 of the 225 functional buffers sit on in_data into the beat
gate's registers, two to an end: the port's minimum input delay of 0 against
a reference register behind engine 1's stage 3 gate, 0.136 ns apart at fast
with derates and 12 ps nominal. The price of the thinner padding is a worst
hold slack of 21 ps in the flow and 14 ps at sign-off (runs q1 and s7), where
r8 had 59 ps in the flow and s6 81 ps at sign-off. The worst end is a scan
link in functional timing (``u_merger.buffer_data[896]`` into
``u_input.lane1_pixels[65]``, SCD).

Tie cells
---------

Placement builds each tie cell's net into a tree of buffers and inverters in
pairs (1,002 cells in r9's placement), which is why the ECO stage had to
upsize 651 of them in r8. The detailed placement stage now takes those trees
apart, ties every pin again to a cell of its constant, and gives each tied
pin its own tie cell beside it: 3,930 tie cells (1,988 A_BIST pins, 896
A_BM, 14 A_DLY, 1,026 flop resets and 6 flop inputs), none with a buffer or
an inverter behind it, and the farthest pin 60.9 um from its cell. The ECO
stage's upsizing is gone. ``make check-tie-nets`` holds the rule, and the
fault ``layout_tie_net_buffered`` shows it failing on a damaged copy. A tie
cell has no timing arc in the Liberty, so neither the router's timer nor
sign-off's slew check computes a transition at a pin that a tie cell drives
directly. Those pins meet the macros' slew limit in that no buffer is left to
slow them. Sign-off's electrical check passed, with the worst macro pin at
0.282 ns against 0.595 ns at slow (A_DIN, a driven pin).

Recovery
--------

Release 1.0's worst recovery check was +0.791 ns and release 1.1's +0.256
ns, both from the pixel reset synchronizer into a falling-edge line store
enable flop of bank B, W2. Both layouts' placement builds the same reset tree
(10,239 loads, up to 39 buffers deep, about 2,090 of them buf_2). In r4 the
setup repair behind the tree happened to rebuild the part in front of those
flops; in r8 the same repair was taken back, and a chain of seven buf_2
within 45 um of the flops stayed, costing 1.06 ns for 110 um of wire. That
accounts for 0.37 of the 0.53 ns lost. The clocks moved 0.08 ns, and the
falling-edge flops were clocked 0.24 ns (r4) and 0.32 ns (r8) before the
synchronizer, because the shared inverter hung from one leaf of the main
tree. In r9 each strip's falling-edge registers are balanced with the rest
of their strip, and the worst recovery is +0.668 ns in the flow. The reset
tree itself is still the placement stage's and is not rebuilt.

Before and after
----------------

Power at sign-off, typical corner, workload run (mW):

=============== ====== ====== ======
Group           s4     s6     s7
=============== ====== ====== ======
Clock network   28.55  33.38  28.16
Clock gates     0.23   0.24   0.23
Registers       68.24  68.44  68.24
Logic           24.48  24.75  24.57
Hold buffers    0.40   0.60   0.10
Macros          47.95  47.95  47.95
Total           169.85 175.36 169.27
=============== ====== ====== ======

Clock network: the tree's buffers and inverters, the trunk, taps and pads,
and the builder's copies of the falling-edge inverters (``power_groups.py``).

Insertion delay and skew at the registers (ns, ``make clock-report``,
extracted):

======== ================ =================== ===================
Clock    Corner           r8 min / mean / max r9 min / mean / max
======== ================ =================== ===================
pix_clk  slow_1p08V_125C  1.790 1.884 1.981   1.940 2.121 2.310
pix_clk  typ_1p20V_25C    1.175 1.227 1.296   1.224 1.347 1.446
pix_clk  fast_1p32V_m40C  0.803 0.847 0.906   0.816 0.904 0.967
apb_clk  slow_1p08V_125C  0.693 0.699 0.702   0.678 0.688 0.694
apb_clk  typ_1p20V_25C    0.435 0.440 0.443   0.425 0.433 0.438
apb_clk  fast_1p32V_m40C  0.287 0.292 0.297   0.282 0.289 0.294
======== ================ =================== ===================

pix_clk register skew is 0.190, 0.122 and 0.102 ns in r8 and 0.371, 0.221
and 0.151 ns in r9 at slow, typical and fast. The balance is timed at fast,
and the pads and the strips' trees scale differently to slow, so r9's
strips lie further apart there. Setup at slow keeps more slack than before.

================================== ================== ==================
Clock cells                        r8                 r9
================================== ================== ==================
pix_clk buffers and inverters      2,167              2,222
pix_clk area (um2)                 51,150             42,098
apb_clk buffers                    78                 78
apb_clk area (um2)                 2,210              2,210
buf_4 / buf_8 / buf_16 on pix_clk  765 / 1,080 / 321  1,557 / 382 / 209
================================== ================== ==================

SRAM clocks and paths (worst slack, ns):

================================ ========== ==========
Item                             r8         r9
================================ ========== ==========
SRAM lead at slow                0.00-0.05  0.30-0.40
SRAM lead at fast                0.00-0.02  0.13-0.17
Read data, setup at slow         0.321      0.635
Read data, hold at fast          2.124      2.004
Into the macro, setup at slow    1.921      1.528
Into the macro, hold at fast     3.589      3.684
Into falling-edge flops, setup   0.233      0.678
Out of falling-edge flops, setup 1.921      1.528
================================ ========== ==========

The read path gains 0.31 ns of setup. It costs 0.12 ns of hold on the read
data, which keeps 2.0 ns, and 0.39 ns of setup on the hop into the macro,
which keeps 1.5 ns. Hold at the macro's inputs gains, since the macros are
clocked earlier.

Flow figures (router timing at sign-off's corners and RC spread):

========================== ========= =========
Item                       r8        r9
========================== ========= =========
Setup WNS, slow            +0.233    +0.632
Hold WNS, fast             +0.059    +0.021
Hold buffers               1,639     252
Standard-cell area (um2)   1,544,386 1,535,191
========================== ========= =========

Sign-off
--------

Run s7 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at
a359187 with an empty build folder (43 minutes). It rebuilt r9 exactly (same
DEF and netlist) and wrote runs/signoff.csv. Every check passed but one
fault item:

::

   FAIL  faults       10 of 11 items passed, 60 s
           fail layout_hold_buffers_over_budget: the command exited with 0 and did not print 'FAIL hold buffers'

The damaged copy drew every hold buffer as buf_16, which took r8's 1,639
buffers past 2% but r9's 252 only to 0.72%, so the check rightly passed it.
The fault now also copies the hold buffers until there are 1,000 of them
(2.90% on r9's DEF), and the check was seen failing on it again. The check
itself did not change. Every own check after the sign-off command passed.

=============================== ========= =========
Figure                          s6        s7
=============================== ========= =========
Setup, func, slow (ns)          +0.256    +0.612
Recovery, func, slow (ns)       +0.256    +0.724
Hold, func, slow (ns)           +0.285    +0.181
Hold, func, fast (ns)           +0.081    +0.014
Setup, shift, slow (ns)         +5.247    +6.092
Port skew, pix_clk, slow (ns)   0.061     0.150
Power (mW)                      175.36    169.27
Clock power, sign-off (mW)      33.63     28.40
IR drop VDD (%)                 0.133     0.122
IR drop VSS (%)                 0.117     0.113
Hold buffers                    1,639     252
=============================== ========= =========

Run s8 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone at
7610b21, the release 1.2 commit (46 minutes). It rebuilt r9 exactly again
and gave::

   PASS  faults       11 of 11 items passed, 73 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels

Every own check after it passed, and its figures equal s7's. A clean clone's
CI (``.ci/run`` with an empty HOME) passed at the same commit in 28 minutes.

The kit's extra DRC rules ran on r9's GDS in a copy of the configuration
with ``extra_rules = true`` (run x3): 862 rules, no marker, in 73 minutes.

Clock report excerpts
---------------------

``make clock-report`` on r8's final layout, extracted (columns: count, min,
mean and max insertion, skew, in ns; sink names cut off):

::

   pix_clk: 11466 registers (1064 on the falling edge), 49 clock gates, 14 SRAM clock pin
     slow_1p08V_125C    registers         11466     1.790     1.884     1.981     0.190
     slow_1p08V_125C    clock gates          49     0.877     1.269     1.413     0.536
     slow_1p08V_125C    SRAM clock pins      14     1.809     1.849     1.911     0.101
     typ_1p20V_25C      registers         11466     1.175     1.227     1.296     0.122
     typ_1p20V_25C      clock gates          49     0.577     0.836     0.925     0.348
     typ_1p20V_25C      SRAM clock pins      14     1.174     1.196     1.223     0.049
     fast_1p32V_m40C    registers         11466     0.803     0.847     0.906     0.102
     fast_1p32V_m40C    clock gates          49     0.404     0.586     0.649     0.246
     fast_1p32V_m40C    SRAM clock pins      14     0.799     0.824     0.839     0.040
   apb_clk: 489 registers (0 on the falling edge), 0 clock gates, 0 SRAM clock pins, 646
     slow_1p08V_125C    registers           489     0.693     0.699     0.702     0.009
     slow_1p08V_125C    clock gates           0         -         -         -         -
     slow_1p08V_125C    SRAM clock pins       0         -         -         -         -
     typ_1p20V_25C      registers           489     0.435     0.440     0.443     0.008
     typ_1p20V_25C      clock gates           0         -         -         -         -
     typ_1p20V_25C      SRAM clock pins       0         -         -         -         -
     fast_1p32V_m40C    registers           489     0.287     0.292     0.297     0.010
     fast_1p32V_m40C    clock gates           0         -         -         -         -
     fast_1p32V_m40C    SRAM clock pins       0         -         -         -         -
     pix_clk  buffers and inverters      2167      51149.8
     apb_clk  buffers and inverters        78       2209.9

The same on r9:

::

   pix_clk: 11466 registers (1064 on the falling edge), 49 clock gates, 14 SRAM clock pin
     slow_1p08V_125C    registers         11466     1.940     2.121     2.310     0.371
     slow_1p08V_125C    clock gates          49     1.110     1.522     1.684     0.575
     slow_1p08V_125C    SRAM clock pins      14     1.743     1.767     1.823     0.081
     typ_1p20V_25C      registers         11466     1.224     1.347     1.446     0.221
     typ_1p20V_25C      clock gates          49     0.719     0.978     1.085     0.366
     typ_1p20V_25C      SRAM clock pins      14     1.113     1.128     1.163     0.050
     fast_1p32V_m40C    registers         11466     0.816     0.904     0.967     0.151
     fast_1p32V_m40C    clock gates          49     0.495     0.666     0.741     0.246
     fast_1p32V_m40C    SRAM clock pins      14     0.758     0.769     0.793     0.035
   apb_clk: 489 registers (0 on the falling edge), 0 clock gates, 0 SRAM clock pins, 646
     slow_1p08V_125C    registers           489     0.678     0.688     0.694     0.015
     slow_1p08V_125C    clock gates           0         -         -         -         -
     slow_1p08V_125C    SRAM clock pins       0         -         -         -         -
     typ_1p20V_25C      registers           489     0.425     0.433     0.438     0.013
     typ_1p20V_25C      clock gates           0         -         -         -         -
     typ_1p20V_25C      SRAM clock pins       0         -         -         -         -
     fast_1p32V_m40C    registers           489     0.282     0.289     0.294     0.012
     fast_1p32V_m40C    clock gates           0         -         -         -         -
     fast_1p32V_m40C    SRAM clock pins       0         -         -         -         -
     pix_clk  buffers and inverters      2222      42097.7
     apb_clk  buffers and inverters        78       2209.9

Trials
------

The rows t1 to t6 of the run table are full layouts from the same scan
stitching as r9 that decided a setting, run in the working copy ahead of the
commit that r9 names, with the settings given here. c1 to c3 stopped behind
the tree.

- c1: every strip, gate and inverter net built with ``-clk_nets`` in one
  call: each net balanced on its own, registers 2.1 to 2.7 ns apart over
  two variants of the gates' feed.
- c2: gated nets first, then the taps, in two calls: registers 5.0 ns apart.
- c3: the strips as clocks of their own: each strip balanced within 50 ps,
  strip means 1.95 to 2.50 ns at slow before padding.

- t1: strips as clocks of their own, slew aim 200 ps, old hold repair: 1,635
  hold buffers, insertion 1.25 ns at fast.
- t2: the trunk changes above and ``-hold_missed_only``, slew aim 200 ps:
  304 hold buffers, clock network 19.9 mW in the router's own estimate
  (r8: 22.8 mW).
- t3: leaves limited to buf_4: 625 hold buffers and no power saved (20.1 mW).
- t4: slew aim 250 ps without a rule on the builder's upper levels: 19.9 mW,
  286 hold buffers.
- t5: r8's clock stage with the new hold repair and tie cells: 346 hold
  buffers, clock network 21.1 mW.
- t6: tree cells without buf_16: 19.5 mW, but 410 hold buffers and 1.3 mW
  more in logic.

Run r9 is t4 with the builder's own rule on its upper levels kept (19.8 mW,
252 hold buffers).

Not checked or open
-------------------

- The worst hold at sign-off is 14 ps at fast (s7), thinner than in the
  releases before, because the repair no longer pads ends that meet its
  margin.
- Skew at the port registers at slow rose from 0.061 ns (s6) to 0.150 ns in
  functional mode (limit 0.5 ns), because the port registers stand in
  several strips.
- The reset trees are still built by the placement stage's repair, up to 39
  buffers deep, and recovery is met by the clock balance, not by the tree.
- The strips are balanced at fast only, and pix_clk register skew at slow is
  0.371 ns.
- Scan chains still hop between gated branches; the scan class takes 26
  buffers in r9.
