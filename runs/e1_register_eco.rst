Register ECO, release 1.3
=========================

Release 1.3 puts register interface revision 2 (transfer errors on unmapped
offsets and on writes to read-only registers, ID 4C434502) into release 1.2's
routed database as a functional ECO. The stage is ``make eco-layout``
(eco/layout.tcl), its patch comes from eco/rtl.patch through the patched
synthesis, and ``lce_eco`` signs it off.

Finding the patch
-----------------

A structural comparison of release 1.2's netlist with the patched synthesis
came first. It compared each register input's fan-in cone by cell types and
connections, and flagged 7,939 of 36,462 register inputs, spread over every
unit (merger 2,059, both engines 3,511, bridge 635, input 512). Synthesis of
the flat design had restructured far from the change: the patched netlist has
70,433 cells against 70,907, and its estimated worst slack moved from -0.763
to -0.945 ns. Copying those cones would have rebuilt most of the design on a
frozen layout, so the search was changed to function. The equivalence checker,
registers paired by name, found the netlists different at three register
inputs: the D inputs of u_apb_regs.apb_prdata[0], apb_prdata[1] and
apb_pslverr (its report is quoted in tools/README.rst, Register ECO).

Its list is a diagnosis, not a proof. Two runs on the same netlists left 0 and 2,410
points undecided, so the list only proposes the patch. Release 1.2's netlist
with the three new cones in place (80 cells, of which 25 synthesis buffers
are bypassed, leaving 55, and 17 old gates swept as dead) was then proved
equal to the patched synthesis (EQUIVALENT, mode strict, 3.2 s). An endpoint
that the list had missed would have failed that proof. The proof was seen to
fail once: the first patched netlist lost the SRAMs' bus connections, which
the netlist reader did not yet parse, and the checker refused it because a
read-data register's D net had no driver.

Trials
------

e0 ran the first version of the stage. It placed and routed the patch with no
router or antenna violation and then stopped on its own check, since 29 fill
cells showed a new master under an old name. Two faults were found:

* Fill placed after the ECO took the default names, which count along the
  rows, so a new fill cell in a gap took the name of a displaced one. New
  fill now takes the prefix ECO_FILL\_.
* With the cone's synthesis buffers bypassed, apb_paddr[2]'s input buffer
  drove 9 loads against the library's limit of 8, which repair reported and
  could not mend, because it may not touch start cells. A cone input that
  would pass the limit now gets its new loads behind a buffer of its own.

e1 is the first trial that sign-off judged (``--only frozen``). The stage took
51 s on 8 threads, 3.3 GB. Its log::

   eco: u_apb_regs.apb_prdata[0]$_DFF_PP0_/D moved from _038639_ to eco_net_54
   eco: u_apb_regs.apb_prdata[1]$_DFF_PP0_/D moved from _043670_ to eco_net_52
   eco: u_apb_regs.apb_pslverr$_DFF_PP0_/D moved from _024453_ to eco_net_48
   eco: 55 cells added, 17 removed as dead
   eco: 4 new loads of net19666 moved behind eco_input_buffer_0
   eco: new cells legalized within 13.7 um of their targets, median 4.6 um
   eco: 164 cells added (108 of them fill), 97 removed (80 displaced fill), 0 resized, 0 moved, 105 nets rerouted
   final: 0 rule violations, 0 antenna violations

Sign-off's frozen check counts 56 cells added, 17 removed, 0 resized, 0 moved
and 137 nets rerouted, 32 more than the stage's own count of nets whose pins
changed: the router also rewired neighbours of the new cells. Fill is not
counted. The placement item failed on the 17 removed gates alone, which the
configuration now lists under except with their reason. Its goals hold cells
added at 112 and nets rerouted at 274, twice e1's figures.

The DEF and netlist of e1 repeat exactly when the stage runs again in another
folder (md5 bbbe6aac of the DEF, 0f4cba22 of the netlist).

Timing of the patch
-------------------

The paths through the new cells at the stage's own extraction, the worst of
each kind:

======================================= ======== =============================
Path                                    Slack    Corner
======================================= ======== =============================
apb_paddr[10] to apb_prdata[0], setup   +6.228   slow
apb_pwrite to apb_pslverr, hold         +0.166   fast
======================================= ======== =============================

Whole-layout slack is unchanged at the stage's timing (setup +0.632 ns, hold
+0.021 ns, the same as release 1.2's finish stage), and repair found no
violation, so it added nothing.

Sign-off of release 1.3
-----------------------

s9 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 35e37b9
with an empty build folder, in 100 minutes, while CI ran beside it for half
an hour. It rebuilt release 1.2's layout exactly (the DEF and netlist hashes
of r9), ran the ECO stage on it and gave::

   SIGNOFF PASS lce: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   PASS  frozen       7 of 7 items passed, 818 s
           note: placement: frozen.except allows 17 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 67 s
   SIGNOFF PASS lce_eco: 30 passed; not applicable: lock, rebuilt, levels, record

with every own check passing on both layouts. The clone did not sit beside
the lock folder, so lock was not applicable. The record wrote the ECO's 14
figures to runs/signoff.csv and left release 1.2's unchanged. The goals
read cells_moved 0, cells_added 56 (at most 112) and nets_rerouted 137 (at
most 274), and the bench's fault on revision 1 failed as it must::

   pass registers_on_revision_1 | the command exited with 2 and printed 'BENCH FAIL'

Of the 137 nets that sign-off counts as rerouted, 56 are new, 17 are gone
with the removed gates and 64 kept their names with new wires. 15 of those
64 were not among the nets whose pins the stage changed: the router rewired
neighbours of the new cells, one of them the apb_clk leaf net
clknet_leaf_20_apb_clk. The clock tree check holds cells, places and sinks,
which did not change.

s10 is the release run, ``make signoff SIGNOFF_ARGS=--release`` from a fresh
clone at 84443a9 beside the lock folder, with an empty build folder, in 84
minutes. It rebuilt release 1.2's layout and the ECO layout exactly (DEF md5
6a92f2dc and bbbe6aac, the ECO netlist 0f4cba22, the same as r9 and e1) and
gave::

   SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lce_eco: 32 passed; not applicable: rebuilt, levels

with record 16 of 16 in both, and every own check passing on both layouts.
Every figure of both reports equals s9's.

Release 1.2 (s8) against release 1.3 (s10), from sign-off's reports:

================================== =============== ===============
Figure                             s8, 1.2         s10, 1.3
================================== =============== ===============
setup, func, slow                  +0.612 ns       +0.619 ns
recovery, func, slow               +0.724 ns       +0.725 ns
hold, func, slow                   +0.181 ns       +0.189 ns
hold, func, fast                   +0.014 ns       +0.013 ns
setup, shift, slow                 +8.628 ns       +8.635 ns
port skew, pix_clk, func, slow     0.150 ns        0.150 ns
power, workload, typical           169.267 mW      169.270 mW
clock network power                28.398 mW       28.401 mW
IR drop, VDD and VSS               0.122%, 0.113%  0.122%, 0.113%
placed cells                       83,346          83,385
cell area                          1,535,191 um2   1,535,590 um2
wire length                        5,729,605 um    5,734,795 um
vias                               652,109         652,511
synthesized cells                  70,893          70,419
hold buffers                       252             252
mutants, all and control           30/30, 20/20    30/30, 20/20
================================== =============== ===============

Every pix_clk figure stays within 10 ps of s8. The worst hold at fast moved
from a scan link (u_merger.buffer_data[896] into u_input.lane1_pixels[65],
14.3 ps) to in_data[21] into u_input.beat_data[21] (13.3 ps), whose hold at
slow rose by 7.8 ps at the same time. No cell or net of that path was
changed by the ECO, and the shift was not traced further. The 39 more
placed cells are the 56 added less the 17 removed, and fill is not counted.

The clock report and the hold classes ran on the ECO layout in ``make
eco-checks``, and their figures were not compared with r9's beyond those
above. Fill and density, ATPG and glitch power were not run, as for release
1.2.
