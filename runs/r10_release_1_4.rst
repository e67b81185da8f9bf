Release 1.4: reset trees, one clock tree at both corners, spare cells
=====================================================================

Release 1.4 is a new base layout of release 1.3's function, with register
interface revision 2 in the RTL. Layout r10 is what ``make`` builds at commit
bca88ef and after; it is trial u5 rebuilt, with the same DEF. The plan's
section Base layout of release 1.4 gives the design, and the review B1 to B12
in doc/design_review.rst what was changed on the way.

Starting point (b0)
-------------------

b0 is release 1.3's flow on the revision 2 netlist (70,433 cells, 11,955
registers). It shows the four things that 1.4 was to change: the pix_rst_n
tree that synthesis and placement left (1,948 buffers, up to 32 deep before
the global routes), the strips balanced at fast only, 500 hold buffers, and
no spare cells. Clock report of b0's final layout, registers only:

::

   slow_1p08V_125C    registers    11466     1.884     2.121     2.266     0.382
   fast_1p32V_m40C    registers    11466     0.793     0.901     0.968     0.175

Reset trees
-----------

The reset stage runs after global placement. It takes the 2,057 buffers off
the four synchronizers' nets and builds 1,640 new ones. From r10's reset
report (extracted, ``make reset-report``):

::

   tree                                    loads  buffers  depth hold buffers
   u_bridge.u_reset_sync_handshake_apb        33        6      2            0
   u_bridge.u_reset_sync_handshake_pix       202       33      3            0
   u_reset_sync_apb                          452       69      3            0
   u_reset_sync_pix                        10238     1532      6            0

   port net to the synchronizers             cells hold buffers
   pix_rst_n                                    12            0
   apb_rst_n                                     6            0

=================================== ====== ============ ============ ============ ============
Tree                                Corner Release min  mean         max          ns
=================================== ====== ============ ============ ============ ============
u_reset_sync_pix                    slow   3.579        3.886        4.031        from the edge
u_reset_sync_pix                    typ    2.297        2.485        2.586
u_reset_sync_pix                    fast   1.556        1.693        1.767
u_reset_sync_apb                    slow   1.876        1.887        1.904
u_reset_sync_apb                    fast   0.783        0.790        0.801
u_bridge.u_reset_sync_handshake_pix slow   3.087        3.106        3.131
u_bridge.u_reset_sync_handshake_apb slow   1.749        1.762        1.772
=================================== ====== ============ ============ ============ ============

Recovery and removal at the reset pins, worst slack in ns:

=================================== ===== ======== ========
Tree                                Mode  Recovery Removal
=================================== ===== ======== ========
u_reset_sync_pix                    func  +1.310   +0.555
u_reset_sync_pix                    shift +6.575   +0.682
u_reset_sync_apb                    func  +18.264  +0.413
u_reset_sync_apb                    shift +28.246  +0.387
u_bridge.u_reset_sync_handshake_pix func  +6.227   +0.390
u_bridge.u_reset_sync_handshake_pix shift +27.606  +0.416
u_bridge.u_reset_sync_handshake_apb func  +18.443  +0.389
u_bridge.u_reset_sync_handshake_apb shift +26.508  +0.380
=================================== ===== ======== ========

The worst recovery is still into the falling-edge line store enables, now
+1.310 ns against +0.724 ns in s8: the path has the select, the root, the
spine buffer and four levels, where b0's had 20 repair buffers in a row. The picture doc/images/lce_reset_trees.png shows the trees'
cells and wires over the layout; the spine runs along the column tops.

The reset report was seen failing on b0's layout (``FAIL u_reset_sync_pix: 34
buffers to a load, over 10``), and on u1 it first failed on a handshake
synchronizer whose select repair had put behind a buffer, which it now walks
through.

Clock tree
----------

The tree trials ran at the tree stage on b0's placement (clock report on
placement estimates, registers only). k1 to k4 leave out the strip pads, so
they show what the tree builder's own options do to the strips:

=== =============================================== ========== ========== ============ ==========
Run Tree                                            skew slow  skew fast  mean at slow read setup
=== =============================================== ========== ========== ============ ==========
b0  strips padded at fast (release 1.3's flow)      0.383      0.200      2.172        n/r
k1  strips, builder's useful skew 0, no pads        0.360      0.198      2.103        n/r
k2  strips, builder's skew bound 30 ps, no pads     0.360      0.198      2.103        n/r
k3  strips, builder without timing, no pads         0.496      0.245      2.094        n/r
k4  strips, builder's skew bound 0, no pads         0.548      0.329      2.022        n/r
k5  one tree from the port (release 1.1 style)      0.158      0.128      2.273        0.324
k6  k5 without timing                               0.174      0.125      2.321        0.292
k7  trunk to the middle, one tap, early SRAM nets   0.192      0.138      2.065        0.475
k8  k7 with the tap on the trunk line, no middle    0.174      0.159      2.090        0.452
=== =============================================== ========== ========== ============ ==========

n/r: not read, since without pads the SRAM nets carry no lead.
The engine strips (taps 1 and 3) kept 0.19 to 0.26 ns of spread of their own
at slow under k1, k3 and k4 (clock report by tap), as in b0. k5 balanced both corners but came
0.2 ns later and lost the SRAM lead. k7 became the tree (u2 on). On the extracted layouts:

=== ========================================= ========== ========== ============ ========== ======
Run Change                                    skew slow  skew fast  mean at slow read setup hold
                                                                                            buffers
=== ========================================= ========== ========== ============ ========== ======
b0  release 1.3's flow                        0.382      0.175      2.121        0.478      500
u3  k5 tree, SRAM lead 0.25 ns at fast        0.232      0.132      1.892        0.657      317
u4  u3 with the spare mix after review        0.214      0.109      1.900        0.659      545
u5  u4, beat gate moved up a level            0.213      0.105      1.896        0.664      287
u6  u5 without copies of the fall inverters   0.279      0.148      1.913        0.699      46
u7  u6 without the beat gate's move           0.270      0.153      1.899        0.730      572
u8  u5, a buffer behind every inverter copy   0.206      0.124      1.910        0.678      303
    that drives registers (19 leaves)
=== ========================================= ========== ========== ============ ========== ======

u4's 545 hold buffers were 538 on in_data into the beat gate, whose registers
were clocked 0.016 ns after the registers' mean at fast on placement
estimates and 0.18 ns later than the port reference at fast with derates. In
u5 the beat gate's clock pin moves one level up (registers 0.041 ns ahead of
the mean) and the hold buffers fall to 287. u6 and u7 forbid the builder's
copies of the falling-edge inverters, since one copy (an inv_2) drives a leaf
of eight line-store registers 22 ps ahead of every other leaf at slow; without
it u5's slow skew would be 0.191 ns. The builder then balanced the rest worse,
so u5 stays. u8, after the release run, gave each of the 19 inverter copies
that drive registers the leaf buffer of the other registers. The early leaf
caught up, but other falling-edge leaves, which the builder had balanced with
the copy's own delay, became the latest (u_line_store.u_bank_a_w2
memory_enable at 1.992 ns), so slow skew fell only to 0.206 ns while fast skew
rose to 0.124 ns; the change was not kept. u5's slow skew of 0.213 ns stays
over the bar of 0.20 ns, after the structures above.

Spare cells
-----------

The spare stage runs after detailed placement. From r10's log and
``make check-spares``:

::

   spare group: 21 cells, 51 inputs on 7 tie cells, footprint 39.84 x 11.34 um
   spare groups: 78 on the grid, 48 added for reach; pins in their bins 113 at most, 0 over the ninth decile (145 pins), median 55
   spares: 126 groups, 3528 cells, 41379.2 um2
   PASS spares: 126 groups, 3528 cells, 2.64% of standard-cell area, farthest of 1834503 row sites 168.4 um

u1 and u2 had two flip-flops a group, 140 groups and 3.4% of the area, and
then one flip-flop, 125 groups and 2.40%. After review B6 each group gained an
and3_2 and a tiehi. The check was seen failing with a group removed (group 62:
"spare_62_a22oi_1_0 of group 62 is not in the layout", farthest site 223.9 um)
and with an input of a spare left floating. The picture
doc/images/lce_spares.png shows the groups over the layout.

Sign-off's placement, grid, antenna, macros, parasitics, slack, corners,
routing, exceptions, constrained and sdc checks passed on u2 with 125 groups
and their tied flip-flops (run q3), and the equivalence checker proved u5's
routed netlist equal to the RTL with the spares in it.

Sign-off
--------

s11 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at dd70aad
beside the lock, with an empty build folder. It rebuilt r10 exactly (final DEF
0eb4dda8), took 40 minutes while CI ran beside it, and wrote
runs/signoff.csv::

   SIGNOFF PASS lce: 30 passed; not applicable: frozen, rebuilt, levels, record

s12, the release run (``--release``) from a fresh clone at 5fa747a, again
rebuilt r10 exactly and gave the same figures in 40 minutes::

   SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s

Every own check after either run passed, among them::

   PASS hold buffers: 287 (sg13g2_buf_2 282, sg13g2_buf_4 5), 2630.9 um2, 0.17% of 1569612.0 um2 in 85661 standard cells (fill, decap, taps and macros left out), under 2%
   PASS current density: 1368602 segments of VDD, VSS, worst Metal1 at 41.7% of its limit
   PASS masters: build/lce/final.v 85675 instances of 32 masters, build/lce/final.gds 243803 instances of 36 masters, against build/kit/approved.txt
   PASS spares: 126 groups, 3528 cells, 2.64% of standard-cell area, farthest of 1834503 row sites 168.4 um
   SCAN SHIFT PASS: 16 chains, 829 shift cycles
   reset report: no failures

Against release 1.3 (s10, sign-off figures unless a check is named):

============================================ ================= =================
Figure                                       s10 (1.3)         s11 (1.4)
============================================ ================= =================
pix_clk setup, func, slow                    +0.619 ns         +0.631 ns
recovery, func, slow                         +0.725 ns         +1.330 ns
removal, fast, func / shift                  met               +0.388 / +0.047 ns
hold, slow (data and removal)                +0.189 ns         +0.212 ns
hold, fast (data and removal)                +0.013 ns         +0.047 ns
scan shift setup, slow                       +8.635 ns         +8.647 ns
buffers from a synchronizer to a reset pin   39                6 (reset report)
pix_clk register skew, slow / fast           0.371 / 0.151 ns  0.213 / 0.105 ns (clock report)
pix_clk mean insertion, slow                 2.121 ns          1.896 ns (clock report)
skew at port registers, worst                0.150 ns          0.106 ns
hold buffers                                 252 (0.15%)       287 (0.17%)
power at the workload, typical               169.27 mW         167.55 mW
clock network power                          28.40 mW          26.55 mW
static IR drop, VDD / VSS                    0.122 / 0.113%    0.126 / 0.132%
current density, worst                       49.1% of Metal1   41.7% of Metal1
cell area without fill                       1,535,590 um2     1,569,612 um2
placed cells                                 83,385            85,661
spare groups, area                           none              126, 2.64%
mutants, coverage                            30/30, 20/20;     30/30, 20/20;
                                             100%, 99.7%       100%, 99.7%
============================================ ================= =================

The worst hold at fast is now the removal of apb_rst_n's synchronizer's first
stage from the port in shift mode; the worst data hold is +0.063 ns, on a
scan input. The drop on VSS rose with the tap in the middle of the core,
where the worst point now sits (clkbuf_leaf_45_clk_tap_clock).

The kit's extra DRC rules ran on r10's GDS (x5, ``make extra-drc``): 862
rules, no marker, in 67 minutes.

What did not work or was not run
--------------------------------

- Slow register skew 0.213 ns against 0.20 (above).
- The metal-only ECO that the spares are for was not run. Its rules (plan,
  Metal-only ECO) are untested.
- A spare group is kept out of the pins' congestion by pin density alone, not
  by the global router's map.
