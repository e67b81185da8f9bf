Release 2.0: a 140 MHz speed grade on a new base layout
=======================================================

Release 2.0 is a new base layout, every layer new, with register interface
revision 3 in the RTL, timed at 7.142 ns (140 MHz) and signed off twice on the
one layout: ``lce`` at the specification's 126 MHz and ``lce_140`` at 140 MHz.
Layout r13 is what ``make`` builds from commit f734feb on. The plan's section Speed grade of release 2.0 gives the design, and
the review S1 to S4 and V1 to V4 in doc/design_review.rst what was changed on
the way.

Trial at placement
------------------

Synthesis at 7.142 ns gave 70,444 cells with 11,957 registers on the release
RTL. Worst setup path of each class at slow, from ``make path-classes``: at
placement with ideal clocks and before any repair, then behind the tree after
the repair of the tree stage (placement estimates), then on the routed and
extracted layout r13, whose stages up to the tree are r12's. Slack in ns at
7.142 ns:

========================== ========== =========== ========
Class                      placed     tree, fixed final
========================== ========== =========== ========
SRAM read                  -0.305     +0.101      +0.178
falling-edge hop to SRAM   +1.474     +0.680      +0.877
rising to falling          +0.552     +0.778      +1.016
falling to rising          +1.474     +0.680      +0.877
engine loop (stage 4)      +1.283     +0.996      +1.002
packer shifters            +0.847     +0.740      +1.091
merger and CRC             +0.494     +0.260      +0.142
in\_ ports                 +1.233     +0.638      +0.721
out\_ ports                +2.138     +1.783      +1.864
reset recovery             +1.023     +0.787      +0.948
========================== ========== =========== ========

Only the read path missed at placement, since the lead is a clock-tree
matter. The merger's worst path at the end starts at out_ready, whose input
delay of 4.0 ns leaves 2.9 ns to its 256 output data registers. On the first netlist (run r11, before the input stage change) the
rising-to-falling class read -0.327 ns at placement, from
``u_input.beat_column`` through the compare against the line above into the
line store's falling-edge read enables. An a22oi_1 there drove 0.055 pF with a
0.75 ns slew before repair, and the tree stage's repair brought the class to
+0.507 ns, so no class but the read path waited for routing.

First layout and the duty window (r11, k9)
------------------------------------------

r11 is the first full layout at 7.142 ns (commit 0dc0dd8): setup +0.159 ns at
slow, hold +0.160 ns at slow and +0.026 ns at fast, 101 hold buffers. The lead
stage took one pad out of every strip. Register skew was 0.244 ns at slow and
0.157 ns at fast. Its 24 earliest registers hung on three leaves of the line
store's read-data capture registers, 0.13 to 0.16 ns ahead of the registers'
mean; without them the skew would have been 0.195 ns.

Trial k9 added the leaf pads on the global routes (S4). They padded five
leaves, and the skew came to 0.197 ns at slow and 0.135 ns at fast. k9's worst
rising-to-falling path, read over every path group, was +0.569 ns on the same
compare, so its clock high time could be no less than 3.002 ns, 42.0% of the
period, against the 40% that the grade needs (S2). The clock report of the
time read the first path group only and gave 36.4%; it now takes the worst
over the groups. The compare moved to the cycle that accepts the beat
(commit 16b90b8), and the path became a register and the bank select.

Release layouts (r12, r13)
--------------------------

On the new netlist the tree differs, and the first route of r12 showed two
problems:

- The leaf pads also padded 32 leaves below the beat gate, whose registers
  the port capture step puts ahead of the mean for the hold of in_data. Hold
  buffers went from 321 at the tree stage to 543. The pads now keep off the
  port capture gates' leaves: 5 leaves padded, 472 hold buffers.
- Trial k9 had left 117 of 10,414 spare pins, every one an open output, under
  its own Metal2. An obstruction over each open output's bounding box also
  covered the gates' own inputs, and detailed routing left 4,118 violations
  against them. Over the output's own shapes r12 routed clean and the spare
  access check passed, but sign-off's extraction then found one spare tie net
  open (spare_57_tielo_5_low): the router had reached an and3_2's input C,
  whose track the obstruction's spacing closed, by a Metal2 jog that the
  extraction did not join to the rest of the net. r13 keeps one Metal2 track
  free over each open output instead. It is r12 from the tree stage on, and
  it passes sign-off's parasitics check on every corner.

r13's finish::

   final            setup WNS   0.178 TNS     0.000, hold WNS   0.032 TNS     0.000
   slow_1p08V_125C          setup WNS   0.178 TNS    0.000, hold WNS   0.282 TNS    0.000
   fast_1p32V_m40C          setup WNS   1.052 TNS    0.000, hold WNS   0.032 TNS    0.000
   hold buffers: 406, 3715.9 um2, 0.24% of 1573012.2 um2 of standard cells

The 406 hold buffers are over the release target of 400 (signoff/pending).
By endpoint class: 151 in_data capture registers (233 buffers) and 65 stage 2
registers of the input stage (65), both direct copies under clock gates whose
subtrees lie about 0.3 ns apart at slow once derated, and 106 on scan paths.

Lead stage
----------

r13's lead stage, at slow with the derates (``build/lce/reports/sram_lead_*``).
Lead is the capture registers' mean clock arrival less the macro's, read and
hop are worst setup slacks in ns:

============================= ===== ===== ===== ===== ===== ===== ===== =====
Macro                         before                  after
----------------------------- ----------------------- -----------------------
\                             pads  lead  read  hop   pads  lead  read  hop
============================= ===== ===== ===== ===== ===== ===== ===== =====
line store a_w0               4     0.491 0.104 1.731 3     0.596 0.214 1.633
line store a_w1               4     0.472 0.077 1.556 3     0.569 0.179 1.464
line store a_w2               4     0.487 0.093 1.455 3     0.586 0.197 1.362
line store b_w0               4     0.489 0.106 1.706 3     0.593 0.216 1.607
line store b_w1               4     0.501 0.138 1.780 3     0.598 0.240 1.688
line store b_w2               4     0.524 0.160 1.788 3     0.623 0.264 1.695
rate buffer 0, half 0, part 0 3     0.550 0.189 1.014 3     0.550 0.189 1.014
rate buffer 0, half 0, part 1 3     0.562 0.201 1.604 3     0.562 0.201 1.604
rate buffer 0, half 1, part 0 3     0.554 0.178 1.027 3     0.554 0.178 1.027
rate buffer 0, half 1, part 1 3     0.565 0.203 1.657 3     0.565 0.203 1.657
rate buffer 1, half 0, part 0 4     0.489 0.120 1.013 3     0.586 0.222 0.922
rate buffer 1, half 0, part 1 4     0.493 0.123 1.555 3     0.590 0.225 1.463
rate buffer 1, half 1, part 0 4     0.489 0.117 0.969 3     0.587 0.220 0.877
rate buffer 1, half 1, part 1 4     0.501 0.118 1.319 3     0.598 0.221 1.227
============================= ===== ===== ===== ===== ===== ===== ===== =====

Four strips lost a pad and rate buffer 0's strip kept its three. Only the four
pad nets were routed again. No hop came under the duty aim of 0.72 ns, so no
pad was put back. The leads on the final layout at every corner, from the clock
report: 0.551 to 0.623 ns at slow, 0.351 to 0.392 ns at typical and 0.231 to
0.263 ns at fast, with read slack at slow +0.178 to +0.264 ns. The read
data's hold at fast keeps +1.881 ns.

Clock report of r13's final layout, registers only:

::

   slow_1p08V_125C    registers         11467     1.756     1.897     2.003     0.248
   typ_1p20V_25C      registers         11467     1.120     1.217     1.303     0.183
   fast_1p32V_m40C    registers         11467     0.746     0.824     0.891     0.145
   duty window at 7.142 ns: high time 2.623 to 4.448 ns, 36.7% to 62.3%

The earliest register at slow is an in_data capture register behind the beat
gate, so the slow skew bar of 0.20 ns stays open at 0.248 ns; k9's 0.197 ns
is the best figure of the S4 structure.

Sign-off
--------

s18 (``--record``, fresh clone at f734feb) and s19 (``--release``, fresh clone
at 0fecebc) rebuilt r13 exactly and gave the same figures. s19's verdicts,
where s18 had the record not applicable, since it wrote it:

::

   SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lce_140: 31 passed; not applicable: frozen, rebuilt, levels
   lce      setup/func/slow_1p08V_125C : 0.68725 ns, scan_in[14] to ...macro_data[4]$_DFF_N_/SCD
   lce_140  setup/func/slow_1p08V_125C : 0.15831 ns, ...g_half[1].g_part[0].u_sram.u_macro/A_DOUT[15] to ...
   both     hold/func/fast_1p32V_m40C  : 0.033963 ns, u_packer_1.stage_complete to u_input.lane1_pixels[88] SCD
   goals    power_mw : 166.44 (at most 169.9)  /  183.73 (at most 188.8)
   faults   17 of 17 items passed (both)

Before and after
----------------

Release 1.4's layout r10 (sign-off s12 and s16, at 7.936 ns) against r13
(sign-off s18 under both configurations, clock report of s18):

=================================== ===================== ===================================
Figure                              r10 (``lce``)         r13 (``lce`` / ``lce_140``)
=================================== ===================== ===================================
pix_clk period signed off           7.936 ns              7.936 / 7.142 ns
setup at slow                       +0.631 ns             +0.687 / +0.158 ns
hold at slow, at fast               +0.212, +0.047 ns     +0.287, +0.034 ns
recovery at slow                    +1.330 ns             +1.366 / +0.969 ns
removal at fast, func and shift     +0.388, +0.047 ns     +0.328, +0.090 ns
SRAM lead at slow                   0.27 to 0.40 ns       0.551 to 0.623 ns
duty window                         33% to 70% (126 MHz)  33.1% to 66.1% / 36.7% to 62.3%
register skew, slow and fast        0.213, 0.105 ns       0.248, 0.145 ns
mean insertion at slow              1.896 ns              1.897 ns
hold buffers                        287                   406
power, typical, workload            167.55 mW             166.44 / 183.73 mW
clock network power                 26.55 mW              26.32 / 29.08 mW
static drop, VDD and VSS            0.126%, 0.132%        0.125%, 0.158% / 0.138%, 0.174%
current density, worst              41.7% of Metal1's     44.7% of Metal1's
standard-cell area                  1,569,612 um2         1,573,012 um2
spare groups, area                  126, 2.64%            125, 2.67%
spare pins without access point     149 of 9,954          0 of 10,250
register interface                  revision 2            revision 3
=================================== ===================== ===================================

The period and the lead move the read path, so ``lce``'s setup is near r10's
and ``lce_140``'s keeps +0.158 ns. Power falls a little at 126 MHz and rises
by about 140/126 at the grade, under its goal of 188.8 mW.

Not run or open
---------------

- The hold buffers (406 against 400) and the slow register skew (0.248 ns
  against 0.20 ns) miss their release targets and stand in signoff/pending
  with their causes. Both come from the clock gates of the input stage: the
  in_data capture registers are held ahead of the mean for their hold, and the
  direct-copy stages behind them sit under subtrees about 0.3 ns apart once
  derated. The fast skew meets its bar (0.145 ns).
- The lead stage trims by whole buf_2 pads, about 0.10 ns at slow, so a strip's
  read slack lands between +0.15 ns and a pad above it.
- The views' output hold on ``out_*`` is pessimistic by 49 to 85 ps against flat
  timing (Integration notes, Views).
- Release 1.4's open items stay open: the reset assertion window is stated
  from the constraints and not simulated with delays; one seed-2 mutant of the
  bridge survives; spare groups are placed by pin density, not by the
  router's map; fill and density, ATPG, glitch power, current density on
  signal nets and the drop inside the macros were not run.
- The spare access check judges access points, not a whole ECO route from
  them, and it strips the wires of every net on a spare pin, tie nets
  included.
