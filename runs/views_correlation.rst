Views: timing models against flat timing
========================================

Release 1.5 layout (metal-only ECO, m3)
---------------------------------------

``make eco-view-correlation`` wrote the views of the ECO layout m3 to
build/eco/layout/views and timed both modes at all three corners against
flat timing of m3. Functional mode, worst slack in ns and the difference
(model minus flat) in ps:

================= ======= ====== ====== ===== ====== ====== =====
Functional        Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    1.681  1.683  -1    0.326  0.331  -4
slow_1p08V_125C   out_*   0.980  0.981  -1    0.233  0.387  -154
slow_1p08V_125C   apb_p*  6.347  6.340  +7    0.322  0.330  -8
slow_1p08V_125C   scan_*  0.633  0.633  -1    0.242  0.250  -8
typ_1p20V_25C     in_*    2.771  2.772  -1    0.163  0.166  -3
typ_1p20V_25C     out_*   1.994  1.995  -1    0.116  0.169  -53
typ_1p20V_25C     apb_p*  8.088  8.083  +6    0.175  0.183  -7
typ_1p20V_25C     scan_*  0.977  0.978  -2    0.129  0.136  -7
fast_1p32V_m40C   in_*    3.370  3.372  -2    0.070  0.073  -3
fast_1p32V_m40C   out_*   2.573  2.574  -1    0.054  0.111  -57
fast_1p32V_m40C   apb_p*  9.053  9.048  +5    0.091  0.097  -7
fast_1p32V_m40C   scan_*  1.195  1.197  -2    0.057  0.064  -7
================= ======= ====== ====== ===== ====== ====== =====

Shift mode gives the same hold figures and setup within the same 7 ps. The
APB input setup fell at every corner against r10 (by 0.60 ns at slow, 6.347
against 6.946 ns in the model), which is the ECO's new logic, up to 330 um of
wire and a few gates in front of apb_prdata[0] and apb_pslverr. Every other
model figure equals r10's within 2 ps. Flat output hold at slow on out_data[86] reads
0.387 ns here against 0.351 ns on r10 in a run of the same script in the same
session, so the gap to the model grew from 118 to 154 ps. The ECO changes no
net or cell of that path. The ECO's database is read from its spliced DEF,
while r10's is the router's own, and the two extractions may differ there;
that was not traced further.

Release 1.4 layout (r10)
------------------------

``make views view-correlation`` on layout r10 timed both modes at all three
corners. Functional mode, worst slack in ns and the difference (model minus
flat) in ps:

================= ======= ====== ====== ===== ====== ====== =====
Functional        Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    1.681  1.683  -2    0.327  0.331  -4
slow_1p08V_125C   out_*   0.980  0.982  -2    0.233  0.351  -118
slow_1p08V_125C   apb_p*  6.946  6.939  +7    0.321  0.331  -9
slow_1p08V_125C   scan_*  0.633  0.634  -2    0.241  0.250  -9
typ_1p20V_25C     in_*    2.771  2.772  -1    0.163  0.166  -3
typ_1p20V_25C     out_*   1.993  1.995  -1    0.115  0.169  -53
typ_1p20V_25C     apb_p*  8.432  8.426  +6    0.175  0.183  -8
typ_1p20V_25C     scan_*  0.977  0.979  -2    0.128  0.136  -8
fast_1p32V_m40C   in_*    3.370  3.372  -2    0.070  0.073  -3
fast_1p32V_m40C   out_*   2.572  2.574  -2    0.054  0.111  -57
fast_1p32V_m40C   apb_p*  9.255  9.250  +5    0.090  0.098  -7
fast_1p32V_m40C   scan_*  1.195  1.197  -2    0.056  0.064  -7
================= ======= ====== ====== ===== ====== ====== =====

Shift mode gives the same hold figures and setup within the same 7 ps. Setup
agrees within 7 ps everywhere, and the only differences over 20 ps are output
hold on ``out_*``, where the model is pessimistic as before. At slow the gap
grew from 56 to 118 ps. The worst path on both sides is out_data[86] from its
register in the merger. In the one tree of release 1.4 that register and the
reference register share the trunk, the tap and the tree's upper levels, so
flat timing takes back more common path as reconvergence credit, while the
model has none to take. This is a reading of the two paths, not a traced
figure. The model keeps 54 ps of output hold at fast (release 1.3: 10 ps), and
in_* hold rose from 27 to 70 ps at fast with the beat gate's registers clocked
ahead of the mean.

Release 1.3 layout (register ECO)
---------------------------------

``make eco-views eco-view-correlation`` on the ECO layout of trial e1 timed
both modes at all three corners. Functional mode, worst slack in ns and the
difference (model minus flat) in ps:

================= ======= ====== ====== ===== ====== ====== =====
Functional        Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    1.690  1.692  -2    0.188  0.193  -5
slow_1p08V_125C   out_*   1.059  1.062  -2    0.148  0.204  -56
slow_1p08V_125C   apb_p*  6.224  6.218  +6    0.317  0.328  -11
slow_1p08V_125C   scan_*  0.607  0.611  -4    0.215  0.226  -11
typ_1p20V_25C     in_*    2.771  2.769  +2    0.089  0.089  -0
typ_1p20V_25C     out_*   2.038  2.036  +2    0.056  0.134  -79
typ_1p20V_25C     apb_p*  8.114  8.109  +5    0.176  0.185  -9
typ_1p20V_25C     scan_*  0.960  0.959  +1    0.113  0.122  -9
fast_1p32V_m40C   in_*    3.378  3.376  +2    0.027  0.027  +0
fast_1p32V_m40C   out_*   2.596  2.594  +1    0.010  0.066  -55
fast_1p32V_m40C   apb_p*  9.115  9.113  +2    0.088  0.097  -9
fast_1p32V_m40C   scan_*  1.181  1.180  +1    0.045  0.054  -9
================= ======= ====== ====== ===== ====== ====== =====

Setup agrees within 6 ps everywhere and the only differences over 20 ps are
output hold on ``out_*``, as on release 1.2's layout. The ECO moved only the
APB group. Its worst input setup fell from 7.117 to 6.224 ns at slow, since
the path from apb_paddr[10] through the new decode cone to apb_prdata[0] is
ten gates long, and it still keeps more than 6 ns against the 9 ns port
budget. APB hold moved by at most 1 ps. Release 1.3's views are built at its
own commit (84443a9).

Release 1.2 layout
------------------

``make views view-correlation`` on layout r9, which sign-off run s7 rebuilt
exactly (same DEF and netlist), timed both modes at all three corners.
Functional mode, worst slack in ns and the difference (model minus flat) in
ps:

================= ======= ====== ====== ===== ====== ====== =====
Functional        Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    1.690  1.694  -3    0.188  0.194  -6
slow_1p08V_125C   out_*   1.059  1.063  -4    0.148  0.205  -57
slow_1p08V_125C   apb_p*  7.117  7.111  +7    0.317  0.327  -10
slow_1p08V_125C   scan_*  0.607  0.612  -5    0.216  0.226  -10
typ_1p20V_25C     in_*    2.771  2.769  +2    0.089  0.089  -0
typ_1p20V_25C     out_*   2.038  2.036  +2    0.056  0.134  -79
typ_1p20V_25C     apb_p*  8.514  8.509  +5    0.175  0.184  -9
typ_1p20V_25C     scan_*  0.960  0.960  +1    0.113  0.122  -9
fast_1p32V_m40C   in_*    3.378  3.376  +2    0.027  0.027  +0
fast_1p32V_m40C   out_*   2.596  2.594  +1    0.010  0.066  -55
fast_1p32V_m40C   apb_p*  9.285  9.282  +3    0.089  0.097  -8
fast_1p32V_m40C   scan_*  1.181  1.180  +1    0.046  0.054  -8
================= ======= ====== ====== ===== ====== ====== =====

Shift mode gives the same hold column and the same differences, with setup
at 40 ns (8.623 ns for scan_* at slow, model and flat within 5 ps). Setup now
agrees within 7 ps in every group and corner, where r8's models were 8 to 12
ps optimistic.

The only differences over 20 ps are again output hold on ``out_*``, in both
modes and now at every corner, with the model the pessimistic side by 55 to
79 ps (r8: 13 to 39 ps). The worst path on both sides is
``u_merger.out_data[163]`` to its port. Flat timing captures against the
reference register of the port delays and takes back as reconvergence credit
the clock path that it shares with the launching register. In r9 both sit in
strip 3 below its tap, and the strip's tree is deeper than r8's tree was
below their common point, so the credit that only flat timing gets is larger.
The model has no common path to credit and keeps 10 ps of hold at fast, so a
chip that times the block by its models sees output hold met with less
margin than the block has.


Release 1.1 layout
------------------

``make views view-correlation`` on layout r8, the layout that sign-off runs
s5 and s6 rebuilt and judged, timed both modes at all three corners. Worst
slack of the paths that start at a group's inputs or end at its outputs, in
ns, and the difference (model minus flat) in ps:

================= ======= ====== ====== ===== ====== ====== =====
Functional        Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    1.778  1.766  +12   0.291  0.301  -10
slow_1p08V_125C   out_*   0.851  0.840  +11   0.209  0.230  -21
slow_1p08V_125C   apb_p*  7.282  7.273  +9    0.314  0.325  -11
slow_1p08V_125C   scan_*  0.426  0.414  +12   0.309  0.320  -11
typ_1p20V_25C     in_*    2.827  2.817  +10   0.156  0.164  -8
typ_1p20V_25C     out_*   1.915  1.906  +9    0.097  0.136  -39
typ_1p20V_25C     apb_p*  8.627  8.619  +8    0.169  0.178  -10
typ_1p20V_25C     scan_*  0.938  0.928  +10   0.169  0.179  -10
fast_1p32V_m40C   in_*    3.414  3.404  +9    0.071  0.079  -8
fast_1p32V_m40C   out_*   2.526  2.517  +9    0.042  0.055  -13
fast_1p32V_m40C   apb_p*  9.402  9.394  +8    0.084  0.093  -9
fast_1p32V_m40C   scan_*  1.211  1.202  +10   0.083  0.093  -9
================= ======= ====== ====== ===== ====== ====== =====

================= ======= ====== ====== ===== ====== ====== =====
Shift             Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    27.042 27.030 +12   0.291  0.301  -10
slow_1p08V_125C   out_*   26.915 26.904 +11   0.210  0.230  -21
slow_1p08V_125C   apb_p*  26.282 26.273 +9    0.314  0.325  -11
slow_1p08V_125C   scan_*  8.442  8.430  +12   0.309  0.320  -11
typ_1p20V_25C     in_*    28.091 28.081 +10   0.156  0.164  -8
typ_1p20V_25C     out_*   27.979 27.970 +9    0.097  0.137  -39
typ_1p20V_25C     apb_p*  27.627 27.619 +8    0.169  0.178  -10
typ_1p20V_25C     scan_*  8.954  8.944  +10   0.169  0.179  -10
fast_1p32V_m40C   in_*    28.678 28.668 +9    0.071  0.079  -8
fast_1p32V_m40C   out_*   28.590 28.581 +9    0.042  0.055  -13
fast_1p32V_m40C   apb_p*  28.402 28.394 +8    0.084  0.093  -9
fast_1p32V_m40C   scan_*  9.227  9.218  +10   0.083  0.093  -9
================= ======= ====== ====== ===== ====== ====== =====

The scan group now agrees within 12 ps in both modes at every corner. In
release 1.0 it read -836 ps in the functional model at slow, from the
``pix_clk`` chains' ``scan_out`` ports timed against ``apb_clk`` through the
crossing bound. Those ports are now timed against ``pix_clk`` alone, so no
scan path depends on a crossing bound, and the worst scan setup path on both
sides is ``scan_in[13]`` into a falling-edge register at the head of its
chain.

Setup is 8 to 12 ps optimistic in the model in every group, within the 20 ps
allowed. The only differences over 20 ps are on output hold, in both modes,
and the model is the pessimistic side:

================= ========= ======== ======= ====================================
Corner            Model     Flat     Diff    Worst paths
================= ========= ======== ======= ====================================
slow_1p08V_125C   0.209     0.230    -21     ``out_data[94]`` on both sides
typ_1p20V_25C     0.097     0.136    -39     model ``out_data[94]``, flat
                                             ``out_data[67]``
================= ========= ======== ======= ====================================

The flat check captures against the reference register, whose clock path
shares its first buffers with the launching merger register, and gets that
common path back as clock reconvergence credit. The model captures at the
block's clock pin and has no common path. On ``out_data[94]`` the credit is
33 ps at slow::

     -0.0325    2.0249   clock reconvergence pessimism
                0.2302   slack (MET)

and 89 ps at typical, where flat timing gives that port +0.176 ns against the
model's +0.097 ns; without the credit the flat figure would be 10 ps under
the model's. At typical the flat group's worst path is another output,
``out_data[67]`` (credit 21 ps), so the group difference is smaller than on
the single port.

The sessions took 8 to 16 s each for flat timing and under a second for the
models (make view-correlation, 74 s in all).

Release 1.0 layout
------------------

``make views view-correlation`` on the release layout (run r4, the layout that
sign-off s3 judged) gave the table below. Flat timing there read +0.355 ns
setup and +0.284 ns hold at slow and +0.058 ns hold at fast.

================= ======= ====== ====== ===== ====== ====== =====
Corner            Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    1.684  1.684  -0    0.277  0.284  -6
slow_1p08V_125C   out_*   1.135  1.136  -1    0.283  0.352  -70
slow_1p08V_125C   apb_p*  6.709  6.701  +7    0.322  0.332  -11
slow_1p08V_125C   scan_*  -0.238 0.598  -836  0.385  0.395  -10
fast_1p32V_m40C   in_*    3.374  3.371  +3    0.057  0.058  -1
fast_1p32V_m40C   out_*   2.619  2.616  +3    0.073  0.106  -33
fast_1p32V_m40C   apb_p*  9.176  9.173  +4    0.092  0.101  -9
fast_1p32V_m40C   scan_*  1.161  1.159  +2    0.125  0.133  -8
================= ======= ====== ====== ===== ====== ====== =====

The differences over 20 ps have the causes found on the r3 layout below:
clock reconvergence credit on output hold (-70 ps at slow, -33 ps at fast),
and the crossing bound on ``scan_out`` at slow (-836 ps). The latter now reads
as a violation in the model, -0.238 ns, while flat timing of the same layout
has +0.598 ns on that group and sign-off passed every slack item. The bound
(``set_max_delay -ignore_clock_latency`` from ``pix_clk`` registers to the
``scan_out`` ports timed against ``apb_clk`` in functional mode) cannot take
the block's own clock insertion out of the model's clock-to-output arc. At the
chip level the path must be judged on the netlist with its SPEF, or the bound
on those ports raised by the late ``pix_clk`` insertion at the corner
(2.017 ns at slow). The view SDC does not yet do that.

First run, on the r3 layout
---------------------------

We ran ``make views`` and ``make view-correlation`` on a copy of the routed
layout of run r3 (its ``final.odb``, ``final.def``, ``final.gds`` and
``final.v``, with make told to take them as they were). The figures will be
taken again on the release layout.

The correlation times each port group in two sessions a corner. The model
session loads the abstract LEF, the functional timing view and the view's
SDC, with the block as the one instance of a wrapper. The flat session reads
``final.odb``, one extraction with the corner's capacitance spread, and the
project's functional SDC, in that order as sign-off does. Flat timing gave
+0.398 ns setup and +0.187 ns hold at slow and +0.063 ns hold at fast, against
+0.398, +0.186 and +0.060 in sign-off s2.

Results on r3
~~~~~~~~~~~~~

Worst slack of the paths that start at a group's inputs or end at its
outputs, in ns, and the difference (model minus flat) in ps:

================= ======= ====== ====== ===== ====== ====== =====
Corner            Group   Setup         Diff  Hold          Diff
----------------- ------- ------------- ----- ------------- -----
\                         model  flat         model  flat
================= ======= ====== ====== ===== ====== ====== =====
slow_1p08V_125C   in_*    1.729  1.718  +11   0.274  0.281  -7
slow_1p08V_125C   out_*   0.772  0.760  +12   0.338  0.430  -92
slow_1p08V_125C   apb_p*  6.531  6.524  +7    0.325  0.334  -9
slow_1p08V_125C   scan_*  0.079  0.607  -529  0.343  0.352  -9
fast_1p32V_m40C   in_*    3.370  3.365  +5    0.059  0.069  -10
fast_1p32V_m40C   out_*   2.469  2.463  +6    0.093  0.118  -25
fast_1p32V_m40C   apb_p*  9.075  9.071  +5    0.097  0.104  -6
fast_1p32V_m40C   scan_*  1.218  1.213  +5    0.085  0.091  -6
================= ======= ====== ====== ===== ====== ====== =====

Three differences are over 20 ps, and the model is the pessimistic side in
each.

- Output hold on ``out_*``, -92 ps at slow and -25 ps at fast. The flat check
  captures against the reference register, whose clock path shares its first
  buffers with the launching register, and gets that common path back as
  clock reconvergence credit::

      0.0500    1.9707   clock uncertainty
     -0.1043    1.8665   clock reconvergence pessimism

  at slow on ``out_data[246]``, and 0.031 ns at fast on ``out_eop``. The model
  captures at the block's clock pin and has no common path to credit.
- Setup on ``scan_*`` at slow, -529 ps. The two sessions' worst paths differ.
  The model's is ``scan_out[14]`` from a ``pix_clk`` register against the
  ``apb_clk`` output delay, which the crossing bound (``set_max_delay
  -ignore_clock_latency`` between the two clocks) times. Flat timing leaves
  both clock latencies out of that path and gives it 1.275 ns. The model's
  clock-to-output arc holds the block's clock insertion, which no exception
  can take out, and its output delay holds the early ``apb_clk`` insertion,
  so the same path reads 0.079 ns::

      3.4584    3.4584 ^ u_block/scan_out[14] (lce_top)
      7.9360    7.9360   max_delay
     -4.3990    3.5370   output external delay
                0.0786   slack (MET)

  The flat worst path, ``scan_in[13]`` to a falling-edge register, reads
  0.618 ns in the model against 0.607 ns flat.

The remaining groups agree within 12 ps. The view's SDC was also read with
``lce.v`` and the slow SPEF in place of the model, and gave exactly the flat
figures (+0.398 ns setup, +0.187 ns hold), so the port delays carry the
reference register's timing over to the block's pins.

Changes to the views
~~~~~~~~~~~~~~~~~~~~

The views written before this change counted the SDC's driving cell into every
input arc, because setting a drive resistance of 0 does not remove a driving
cell, and every SPEF held the nominal capacitance. The views are now written
against a mode of the view's own SDC with the driving cells left out, and each
corner's SPEF has sign-off's capacitance spread. The earlier functional views
timed with the new SDC:

================= ======= ============ ============
Corner            Group   Setup diff   Hold diff
                          before/after before/after
================= ======= ============ ============
slow_1p08V_125C   in_*    +30 / +11    +26 / -7
slow_1p08V_125C   out_*   +9 / +12     -174 / -92
slow_1p08V_125C   apb_p*  +107 / +7    -10 / -9
fast_1p32V_m40C   in_*    +1 / +5      -27 / -10
fast_1p32V_m40C   apb_p*  -35 / +5     -11 / -6
================= ======= ============ ============

Before the change the APB input setup was 107 ps optimistic at slow.

The flat session reads the parasitics before the SDC, so the reference
register is chosen on extracted timing. Its late arrival at slow was 1.921 ns
against a mean of 1.918 ns. The layout stages read the SDC first, and there
the register chosen was 25 ps off the mean.

Checks seen to fail
-------------------

- The SDC load check failed on copies of the slow functional SDC with a
  misspelt bus (``in_dta[*]``), a misspelt port (``in_redy``), an unknown
  driving cell, a reference pin on a register, a ``source`` of the sign-off
  helper, and with the file missing. It also failed on the project's own
  functional SDC, which the views used to copy, since that sources the shared
  file and the sign-off helper.
- The SDC writer stopped on a constraint it does not know
  (``set_clock_sense``) and on a port delay with its own reference pin.
- The correlation table failed with one corner's model figures missing, and
  when the model session read an SDC without the APB port delays (no setup or
  hold paths in ``apb_p*``).

Not checked
-----------

- The shift-mode views were loaded by the SDC check but not correlated.
- The typical views were written and loaded, and not correlated.
- The release layout. The r3 copy's RTL is older than the current one.
- The SPEF files carry the corner's spread as their capacitance unit
  (``*C_UNIT 1.12 PF`` at slow). OpenSTA and the router read them so, and no
  other SPEF reader was tried.
