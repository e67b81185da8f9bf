Metal-only ECO, release 1.5
===========================

Release 1.5 puts register interface revision 3 (APB_ERROR with the sticky
FAILED flag, ID 4C434503) into release 1.4's routed layout r10 with metal and
via masks alone, on spare cells that r10 already holds. The ECO is ``make
eco-layout``, from the patches in eco/ and r10's final database, and the
configuration ``lce_eco`` signs it off. Layout m3 is the result.

Finding the change
------------------

The patched RTL synthesizes to 70,437 cells with 11,956 registers (one more
than release 1.4). The checker, with the registers of release 1.4's synthesis
and of the patched one paired by name, lists exactly the three points that
the plan expects::

   changed u_apb_regs.apb_prdata[0]$_DFF_PP0_/D
   changed u_apb_regs.apb_pslverr$_DFF_PP0_/D
   new u_apb_regs.failed$_DFFE_PP0P_

eco/spare_logic.sv gives each new next state from release 1.4's own next
state of that input and from registers and ports, and synthesis maps it onto
the spare masters alone: 19 gates (2 a22oi_1, 1 and3_2, 2 inv_2, 1 nand2_2,
2 nand3_1, 2 nor2_2, 4 nor2b_2, 2 or2_2, 3 or3_2), 215.8 um2. The plan
script stops unless the outputs of that logic are the checker's list, then
gives each gate a free spare of its master in the group nearest the register
block, and each input the nearest buffered copy of its signal with room under
the fan-out limit of 8 and, where there is a choice, no Metal5.

Spares used
-----------

===== ======================================================================
Group Masters
===== ======================================================================
52    or3_2
61    or3_2
69    2 a22oi_1, and3_2, 2 inv_2, nand2_2, nand3_1, nor2_2, 2 nor2b_2, 2 or2_2
70    sdfrbpq_2 (FAILED)
97    nand3_1, nor2_2, 2 nor2b_2, or3_2
===== ======================================================================

Three or3_2 are needed and a group holds one, and group 69's own or3_2 could
not be reached (below), so the or3_2 come from groups 97, 52 and 61, the last
about 330 um from the register block. The wires are long for APB logic and
cost nothing in timing at 20 ns.

The flip-flop spare_70_sdfrbpq_2_0 takes clock leaf clknet_leaf_42_apb_clk
(7 sinks, 19 um away), reset leaf reset_u_reset_sync_apb_1594_net of the
apb_rst_n tree (7 loads), scan enable net1233 (5 loads), and the place in
chain 15 between u_bridge.statistics_copy[14] and [72]. Hold before routing
on placement estimates, at fast: +0.349 ns at its data input, +0.221 ns at
its scan input and +0.264 ns at the scan input that it feeds.

Trials
------

m1 ran the stages for the first time. The scratch route stopped at the
detailed router's pin access::

   [ERROR DRT-0073] No access point for spare_69_or3_2_0/X (sg13g2_or3_2). 1 pins have none

Release 1.4's wires pass over that output pin, which was open when they were
routed. eco/spares_barred.txt now lists the spare with its reason and the
plan leaves it out. m2 routed all 55 nets clean, and the check of the spliced
DEF then failed with 9,579 faults: a tie net left with one pin has no wiring
in the router's DEF, the splice wrote its record without the closing
semicolon, and two nets after such records vanished. Such a net now keeps its
record as it was. m3 is the layout of release 1.5::

   eco: 74 pins moved, 20 nets new, 55 nets to route
   eco route: 55 nets, 0 unrouted, 0 router violations on them (43 among held wires alone), 0 antenna violations, 0 cells added
   hold_wires: 55 nets spliced, 0 vias added
   held nets: 75181 identical to build/eco/work/patched.def
   final: 0 rule violations, 0 antenna violations

The 43 router violations between held wires alone come from the clock wires
that the scratch copy widens by their rule's spacing, and the fresh check of
the spliced DEF finds none. The route added one antenna jumper and no cell.
The stages from the plan to the finish take about 1.5 minutes on 8 threads,
2 GB at most.

Rerouted nets
-------------

Sign-off counts 55 rerouted nets, exactly the nets whose pins the ECO
changed, and the ECO's own comparison with r10 finds no other net changed
(build/eco/layout/reports/eco_changes.txt):

=============================================== ===== ==========================================
Nets                                            Count Cause
=============================================== ===== ==========================================
eco_*                                           20    new nets of the patch
tie nets of groups 52, 61, 69, 70 and 97        13    spare inputs taken off
net19132 to net19144, net19165                  14    a spare input added behind the port buffer
(apb_paddr[11:2], apb_psel, apb_penable,
apb_pwdata[0], apb_pwrite)
net19412, net19413 (apb_pready and apb_pslverr  2     a spare input added
register outputs)
_019316_, _042971_                              2     the old next states of apb_pslverr and
                                                      apb_prdata[0], now a spare input each
clknet_leaf_42_apb_clk                          1     FAILED's clock
reset_u_reset_sync_apb_1594_net                 1     FAILED's reset
net1233                                         1     FAILED's scan enable
u_bridge.statistics_copy[14]                    1     chain 15 link into FAILED
=============================================== ===== ==========================================

One clock net and one reset net change, the leaf and the reset leaf that
FAILED joins. The layers that change, compared shape by shape with r10, are
Metal1 to Metal5 and Via1 to Via4. Metal5 and Via4 change only because
net19144 (apb_pwdata[0] behind its port buffer, the one copy of that signal)
ran on Metal5 in r10 and is routed again whole; the new wires stay on Metal2
to Metal4. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.

Frozen figures
--------------

q4 is ``signoff run signoff/lce_eco.toml --only logic`` on m3::

   PASS  frozen       10 of 10 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  rtl          7 of 7 items passed, 400 s

with ports, placement, base_layers, pins, pin_order, outline and the four
held layers at 0 changes, cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 55. The equivalence checks pair FAILED, which
keeps its spare name, with u_apb_regs.failed by behaviour: 11,956 of 11,956
registers proved against the patched synthesis, and against the patched RTL
11,923 proved with 33 on 64 random runs of 20,000 cycles, as in release 1.4.

Timing before and after
-----------------------

From sign-off's reports, release 1.4 (s12, r10) against release 1.5 (s13,
m3; s16 gave the same figures):

================================== =============== ===============
Figure                             s12, 1.4        s13, 1.5
================================== =============== ===============
setup, func, slow                  +0.631 ns       +0.632 ns
hold, data, slow                   (not recorded)  +0.250 ns
hold, worst at slow                +0.212 ns       +0.214 ns
hold, data, fast                   +0.063 ns       +0.064 ns
hold, worst at fast (removal)      +0.047 ns       +0.048 ns
recovery, func, slow               +1.330 ns       +1.330 ns
setup, shift, slow                 +8.647 ns       +8.648 ns
port skew, func, slow              0.106 ns        0.107 ns
power, workload, typical           167.55 mW       167.41 mW
IR drop, VDD and VSS               0.126%, 0.132%  0.126%, 0.132%
current density, worst             41.7%           41.7%
hold buffers                       287             287
placed cells                       85,661          85,661
================================== =============== ===============

FAILED's own slack at the finish stage's extraction: setup +7.548 ns at its
data input at slow, hold +0.297 ns at fast, +0.212 ns at its scan input and
+0.246 ns at the scan input of u_bridge.statistics_copy[72]. The apb_clk
registers, 490 with FAILED, keep a skew of 13 ps at slow (r10: 15 ps on 489).
Power fell by 0.14 mW. Its cause was not traced: the patched bench's
workload run is not release 1.4's, and the ECO adds 20 switching cells.

Checks
------

s13 is ``make signoff-eco`` in the working copy on m3: SIGNOFF FAIL with 31
passed and only record failing, since runs/signoff.csv held no lce_eco rows
yet; faults 15 of 15, goals 7 of 7. Its own checks first failed three times,
all on one cause: the checks' make, run in the ECO folder, remade the base's
stages there for the rule of the spare list and so wrote a fresh chain table
without FAILED. The floorplan check then counted 11,956 flops on chains
against 11,955 scan flops, check-spares found the used flip-flop on no
chain, and the scan shift read 171 wrong bits. The inner make now keeps the
ECO's lists, the floorplan check counts a spare flip-flop on a clock net as a
scan flop, and on m3 every own check passes: floorplan and chains (490 flops
on chain 15), hold buffers, tie nets, current density, top metal, masters,
pins, spares (20 used, the rest tied and open, none moved), clock report,
reset report (453 loads on the apb_rst_n tree, recovery and removal met),
hold classes, scan shift through 16 chains in 829 cycles, and the four-state
run. check-spares was seen to fail on a used spare left off the list and on
the used flip-flop taken off the chain table.

Sign-off of release 1.5
-----------------------

s14 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 6ddacef
beside the lock, with an empty build folder. It rebuilt r10 exactly (final
DEF 0eb4dda8) and gave::

   SIGNOFF PASS lce: 30 passed; not applicable: frozen, rebuilt, levels, record

with every own check on r10 passing and lce's rows of runs/signoff.csv
unchanged, and then stopped before the ECO's sign-off: its views read the
ECO database, which make had not yet built (fixed in 1043328). s15 is ``make
signoff-eco SIGNOFF_ARGS=--record`` in the same clone after that fix. It
remade the ECO from r10, to the same DEF as m3 (md5 9747435a), and gave::

   PASS  frozen       10 of 10 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 72 s
   SIGNOFF PASS lce_eco: 31 passed; not applicable: rebuilt, levels, record

with every own check on the ECO layout passing, and wrote lce_eco's 14 rows
of runs/signoff.csv. Each took 41 minutes.

s16 is the release run, ``make signoff SIGNOFF_ARGS=--release`` from a fresh
clone at 547c6a9 beside the lock, with an empty build folder, in 82
minutes::

   SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lce_eco: 32 passed; not applicable: rebuilt, levels

with record 16 of 16 in both, every own check passing on both layouts, and
r10 and m3 rebuilt exactly (DEF md5 0eb4dda8 and 9747435a). Every figure of
the lce_eco report equals s13's.

``signoff lock`` on a fresh clone at c12e8f8 passes, and fails with one
line changed in rtl/lce_top.sv and again with one added to flow/cts.tcl
("1 of 62 locked files are missing or changed"), so the frozen design's
sources are held.

What was not run
----------------

The extra-rule DRC on the ECO's GDS (x6, ``make extra-drc
EXTRA_DRC_CONFIG=signoff/lce_eco.toml``) ran 862 rules and found no marker in
66 minutes. Metal fill and density, ATPG,
glitch power and current density on signal nets were not run, as for release
1.4. The scratch route is not timing-driven. The used-spare check holds every
input of a used spare off its tie net, which is stricter than the plan's rule
that an unused input may stay on its tielo; no such input occurs here.
