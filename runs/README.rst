Runs
====

One row for each run that decided something. Slack is at the slow corner for
setup and the worse of slow and fast for hold, in ns, from the layout tool's
own extraction and timing unless the row says sign-off. Overflow counts global
route cells over their adjusted capacity. Area is the standard-cell area
without fill, in um2. The commit is the one whose RTL and scripts made the run.

=== ======== ============ ======= ======= ====== ======== ===== ========= =====================================
Run Commit   Stage        WNS     TNS     Hold   Overflow DRC   Area      Record
=== ======== ============ ======= ======= ====== ======== ===== ========= =====================================
r1  15c9e37  final        -0.474  -2.429  0.077  n/r      0     1,535,233 r1_reset_recovery.rst
r2  d19bc19  final, GDS   +0.307  0.000   0.077  4        0     1,523,949 r1_reset_recovery.rst
r3  e52ae77  final, GDS   +0.400  0.000   0.067  8        0     1,522,942 r3_outline_and_signoff.rst
s1  e52ae77  sign-off     +0.398  0.000   0.060  n/a      0     1,522,940 r3_outline_and_signoff.rst
s2  b886ed5  sign-off     +0.398  0.000   0.060  n/a      0     1,522,940 r3_outline_and_signoff.rst
r4  69a8d7b  final, GDS   +0.355  0.000   0.064  6        0     1,511,734 r4_closure_review.rst
x1  69a8d7b  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r4_closure_review.rst
s3  f692b6a  sign-off     +0.361  0.000   0.056  n/a      0     1,511,734 r4_closure_review.rst
s4  24a33e9  release      +0.361  0.000   0.056  n/a      0     1,511,734 r4_closure_review.rst
r5  a0a00d0  final        +0.338  0.000   0.039  10       0     1,544,161 r5_release_1_1.rst
r6  a0a00d0  final        +0.344  0.000   0.039  7        0     1,543,550 r5_release_1_1.rst
r7  0c7d0e7  final, GDS   +0.234  0.000   0.059  13       0     1,541,160 r5_release_1_1.rst
r8  86a18af  final, GDS   +0.233  0.000   0.059  13       0     1,544,386 r5_release_1_1.rst
s5  318f4e6  sign-off     +0.256  0.000   0.081  n/a      0     1,544,390 r5_release_1_1.rst
x2  86a18af  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r5_release_1_1.rst
s6  3c4b7b1  release      +0.256  0.000   0.081  n/a      0     1,544,390 r5_release_1_1.rst
c1  f63a14f  cts          n/a     n/a     n/a    n/a      n/a   n/a       r9_release_1_2.rst
c2  f63a14f  cts          n/a     n/a     n/a    n/a      n/a   n/a       r9_release_1_2.rst
c3  f63a14f  cts          n/a     n/a     n/a    n/a      n/a   n/a       r9_release_1_2.rst
t1  f63a14f  final        +0.479  0.000   0.041  15       0     1,550,064 r9_release_1_2.rst
t2  f63a14f  final        +0.436  0.000   0.021  5        0     1,534,689 r9_release_1_2.rst
t3  f63a14f  final        +0.342  0.000   0.027  3        0     1,533,776 r9_release_1_2.rst
t4  f63a14f  final        +0.525  0.000   0.020  9        0     1,536,263 r9_release_1_2.rst
t5  f63a14f  final        +0.413  0.000   0.020  10       0     1,532,328 r9_release_1_2.rst
t6  f63a14f  final        +0.383  0.000   0.021  11       0     1,536,256 r9_release_1_2.rst
r9  f63a14f  final, GDS   +0.632  0.000   0.021  6        0     1,535,191 r9_release_1_2.rst
q1  f63a14f  sign-off     +0.612  0.000   0.014  n/a      n/a   n/a       r9_release_1_2.rst
s7  a359187  sign-off     +0.612  0.000   0.014  n/a      0     1,535,190 r9_release_1_2.rst
x3  a359187  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r9_release_1_2.rst
s8  7610b21  release      +0.612  0.000   0.014  n/a      0     1,535,190 r9_release_1_2.rst
e0  bc9963c~ ECO, final   +0.632  0.000   0.021  n/a      0     n/r       e1_register_eco.rst
e1  bc9963c  ECO, final   +0.632  0.000   0.021  n/a      0     1,535,590 e1_register_eco.rst
q2  3fab2f6  sign-off     +0.619  0.000   0.013  n/a      n/a   n/a       e1_register_eco.rst
x4  701c6b5  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       e1_register_eco.rst
s9  35e37b9  sign-off     +0.619  0.000   0.013  n/a      0     1,535,590 e1_register_eco.rst
s10 84443a9  release      +0.619  0.000   0.013  n/a      0     1,535,590 e1_register_eco.rst
b0  cb22350  final        +0.478  0.000   0.023  8        0     1,533,259 r10_release_1_4.rst
k1  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
k2  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
k3  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
k4  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
k5  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
k6  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
k7  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
k8  wc       cts          n/a     n/a     n/a    n/a      n/a   n/a       r10_release_1_4.rst
u1  wc       final        +0.485  0.000   0.020  12       0     1,572,421 r10_release_1_4.rst
u2  wc       final        +0.447  0.000   0.020  16       0     1,565,981 r10_release_1_4.rst
q3  wc       sign-off     +0.428  0.000   0.034  n/a      0     1,566,000 r10_release_1_4.rst
u3  c7443fd  final        +0.621  0.000   0.025  18       0     1,564,929 r10_release_1_4.rst
u4  wc       final        +0.580  0.000   0.024  16       0     1,575,754 r10_release_1_4.rst
u5  bca88ef  final        +0.664  0.000   0.045  9        0     1,569,612 r10_release_1_4.rst
u6  wc       final        +0.526  0.000   0.043  14       0     1,570,503 r10_release_1_4.rst
u7  wc       final        +0.605  0.000   0.042  16       0     1,575,148 r10_release_1_4.rst
r10 dd70aad  final, GDS   +0.664  0.000   0.045  9        0     1,569,612 r10_release_1_4.rst
s11 dd70aad  sign-off     +0.631  0.000   0.047  n/a      0     1,569,612 r10_release_1_4.rst
s12 5fa747a  release      +0.631  0.000   0.047  n/a      0     1,569,612 r10_release_1_4.rst
x5  dd70aad  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r10_release_1_4.rst
u8  wc       final        +0.669  0.000   0.040  11       0     1,572,043 r10_release_1_4.rst
m1  wc       ECO route    n/a     n/a     n/a    n/a      n/a   n/a       m3_release_1_5.rst
m2  wc       ECO splice   n/a     n/a     n/a    n/a      0     n/a       m3_release_1_5.rst
m3  3e47397  ECO, final   +0.664  0.000   0.045  n/a      0     1,569,612 m3_release_1_5.rst
q4  3e47397  sign-off     n/a     n/a     n/a    n/a      n/a   n/a       m3_release_1_5.rst
s13 3e47397  sign-off     +0.632  0.000   0.048  n/a      0     1,569,612 m3_release_1_5.rst
x6  6ddacef  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       m3_release_1_5.rst
s14 6ddacef  sign-off     +0.631  0.000   0.047  n/a      0     1,569,612 m3_release_1_5.rst
s15 1043328  sign-off     +0.632  0.000   0.048  n/a      0     1,569,612 m3_release_1_5.rst
s16 547c6a9  release      +0.632  0.000   0.048  n/a      0     1,569,612 m3_release_1_5.rst
r11 0dc0dd8  final        +0.159  0.000   0.026  n/r      0     1,573,259 r13_release_2_0.rst
s17 0dc0dd8  sign-off     +0.680  0.000   0.025  n/a      0     1,573,214 r13_release_2_0.rst
k9  wc       final, GDS   +0.153  0.000   0.029  9        0     1,573,194 r13_release_2_0.rst
r12 39580af  final        +0.168  0.000   0.038  15       0     1,573,987 r13_release_2_0.rst
q5  39580af  sign-off     n/a     n/a     n/a    n/a      n/a   n/a       r13_release_2_0.rst
r13 f734feb  final, GDS   +0.178  0.000   0.032  10       0     1,573,012 r13_release_2_0.rst
q6  f734feb  sign-off     n/a     n/a     n/a    n/a      n/a   n/a       r13_release_2_0.rst
x7  f734feb  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r13_release_2_0.rst
s18 f734feb  sign-off     +0.158  0.000   0.034  n/a      0     1,573,012 r13_release_2_0.rst
s19 0fecebc  release      +0.158  0.000   0.034  n/a      0     1,573,012 r13_release_2_0.rst
v1  wc       final        +0.178  0.000   0.032  10       0     1,573,012 d4_release_2_1.rst
d1  wc       global route +0.585  0.000   0.031  42       n/a   1,575,318 d4_release_2_1.rst
d2  4d5850c  final        +0.681  0.000   0.041  22       0     1,575,273 d4_release_2_1.rst
d3  wc       global route +0.517  0.000   0.030  35       n/a   1,568,335 d4_release_2_1.rst
d5  wc       global route +0.590  0.000   0.032  40       n/a   1,570,089 d4_release_2_1.rst
d4  0ae1fb3  final, GDS   +0.676  0.000   0.043  24       0     1,575,424 d4_release_2_1.rst
x8  0ae1fb3  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       d4_release_2_1.rst
s20 0ae1fb3  sign-off     +0.695  0.000   0.042  n/a      0     1,575,424 d4_release_2_1.rst
s21 f7a60ae  release      +0.695  0.000   0.042  n/a      0     1,575,424 d4_release_2_1.rst
w1  wc       recovery     n/a     n/a     n/a    n/a      n/a   n/a       r14_read_window.rst
w2  wc       recovery     n/a     n/a     n/a    n/a      n/a   n/a       r14_read_window.rst
w3  wc       recovery     n/a     n/a     n/a    n/a      n/a   n/a       r14_read_window.rst
w4  wc       recovery     n/a     n/a     n/a    n/a      n/a   n/a       r14_read_window.rst
w6  wc       recovery     n/a     n/a     n/a    n/a      n/a   n/a       r14_read_window.rst
r14 9a088e3  final, GDS   +0.165  0.000   0.039  13       0     1,572,270 r14_read_window.rst
d6  9a088e3  final, GDS   +0.740  0.000   0.030  31       0     1,570,247 r14_read_window.rst
s22 2618d33  sign-off     +0.142  0.000   0.020  n/a      0     1,572,270 r14_read_window.rst
w5  2618d33  recovery     n/a     n/a     n/a    n/a      n/a   n/a       r14_read_window.rst
x9  9a088e3  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r14_read_window.rst
x10 9a088e3  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r14_read_window.rst
q7  wc       sign-off     n/a     n/a     n/a    n/a      n/a   n/a       r15_clock_leaves.rst
x11 wc       clock report n/a     n/a     n/a    n/a      n/a   n/a       r15_clock_leaves.rst
r15 2e35ee1  final        +0.175  0.000   0.035  11       0     1,571,428 r15_clock_leaves.rst
d7  2e35ee1  final        +0.720  0.000   0.035  27       0     1,569,507 r15_clock_leaves.rst
d8  05da249  final        +0.672  0.000   0.047  21       0     1,569,215 r15_clock_leaves.rst
s23 67203af  sign-off     +0.148  0.000   0.016  n/a      0     1,571,430 r15_clock_leaves.rst
x12 67203af  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r15_clock_leaves.rst
x13 67203af  DRC, extra   n/a     n/a     n/a    n/a      0     n/a       r15_clock_leaves.rst
=== ======== ============ ======= ======= ====== ======== ===== ========= =====================================

Clock figures of the layouts that a release signed off, from ``make
clock-report`` on the extracted final layout (pix_clk registers, insertion
mean and skew in ns) and sign-off's clock power:

=== ============ ============ ============ ============ ===== ========= ========
Run pix_clk slow pix_clk typ  pix_clk fast apb_clk fast Cells Area um2  Clock mW
=== ============ ============ ============ ============ ===== ========= ========
r8  1.884 0.190  1.227 0.122  0.847 0.102  0.292 0.010  2,245 53,360    33.63
r9  2.121 0.371  1.347 0.221  0.904 0.151  0.289 0.012  2,300 44,308    28.40
r10 1.896 0.213  1.221 0.139  0.832 0.105  0.282 0.013  2,056 39,668    26.55
m3  1.897 0.213  1.221 0.139  0.832 0.105  0.282 0.013  2,056 39,668    26.54
r13 1.897 0.248  1.217 0.183  0.824 0.145  0.277 0.012  2,096 39,126    26.32
d4  1.895 0.187  1.202 0.138  0.800 0.130  0.281 0.015  2,061 38,966    26.42
r14 1.903 0.201  1.220 0.148  0.828 0.129  0.268 0.011  2,059 38,518    25.91
d6  1.879 0.264  1.199 0.161  0.812 0.124  0.266 0.007  2,059 39,028    26.37
r15 1.912 0.172  1.224 0.146  0.829 0.131  0.273 0.013  2,076 38,672    25.96
d8  1.973 0.178  1.253 0.138  0.840 0.122  0.264 0.018  2,184 40,844    27.43
=== ============ ============ ============ ============ ===== ========= ========

Cells and area are the buffers and inverters of both trees; the clock power
is sign-off's (s6 for r8, s7 for r9, s11 for r10, s13 for m3).

s1 is the whole sign-off of r3's layout; its slack and area are the sign-off
command's own (runs/signoff.csv). It read r3's layout. Its configuration
took the layout folder as a variable, which was committed with the layout
checks, and the bench change of that period (more content in the edges run,
the design untouched) reached its mutants check but not its bench check. Overflow is
given as gcell edges over the router's adjusted capacity, which is a reserve
and not a hard limit: the routes there still had free tracks.

n/r: not recorded. r1's global route log was overwritten by r2 before its
final overflow was read; it showed an overflow of 125 during incremental
repair.

x1 is the sign-off command's drc check alone, with the kit's extra rules
switched on in a copy of the configuration, on r4's GDS (862 rules, no
marker, 79 minutes). s3 and s4 are ``make signoff`` from fresh clones with
an empty build folder; both rebuilt r4's layout exactly (same DEF and
netlist). s3 wrote the record and failed one fault item; s4 is the release
run (``SIGNOFF_ARGS=--release``).

x2 repeats x1 on r8's GDS, which s5 and s6 rebuilt exactly. s5 wrote the
record and s6 is the release run, both from fresh clones with an empty build
folder. r5 to r8 were run in the working folder.

c1 to c3 and t1 to t6 ran in the working copy ahead of f63a14f, with the
settings that the record gives for each. q1 is the sign-off command's timing,
electrical and power checks alone (``--only``) on r9's layout. s7 wrote the
record from a fresh clone and rebuilt r9 exactly; it failed one fault item,
whose damaged copy no longer went over the hold-buffer budget. x3 repeats
x2 on r9's GDS (862 rules, no marker, 73 minutes). s8 is the release run
(``SIGNOFF_ARGS=--release``) from a fresh clone at 7610b21, which rebuilt r9
exactly.

e0 and e1 are the register ECO stage on r9's routed database, in the working
copy; e0 ran a version of the stage from before bc9963c, which stopped on its
own check. Their slack is the stage's own timing of the whole layout, and
e1's area is the stage's count of standard cells without fill. q2 is the
sign-off command's slack, electrical and clocks checks alone on e1's layout,
and x4 the drc check with the extra rules on e1's GDS (862 rules, no marker,
84 minutes).
s9 and s10 run ``make signoff``, which now signs off release 1.2 (``lce``) and
then the ECO (``lce_eco``); their row gives the ECO's figures. s9 wrote the
record from a fresh clone; s10 is the release run from a fresh clone at
84443a9. Both rebuilt r9 and e1 exactly.

b0 is release 1.3's flow on the revision 2 RTL. k1 to k8 are clock tree
trials at the tree stage on b0's placement, in the working copy (wc), with no
slack read. u1 to u8 are layouts of the release 1.4 flow: u1 and u2 before
c7443fd, u4 between 2f6e470 and bca88ef, u6 and u7 with the falling-edge
inverter copies forbidden on top of bca88ef, and u8, after the release, with
a buffer behind every inverter copy that drives registers on top of 58d1f83.
q3 is the sign-off command's placement, grid, antenna, macros, parasitics,
slack, corners, routing, exceptions, constrained and sdc checks on u2, with
sign-off's cell area to four digits. r10 is ``make`` at dd70aad and equals u5 (same DEF). s11 is
``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at dd70aad beside the
lock, with an empty build folder (40 minutes, SIGNOFF PASS, 30 passed, every
own check passing). It rebuilt r10 exactly and wrote runs/signoff.csv, from
which the rows of the retired ``lce_eco`` configuration were then dropped.
s12 is the release run (``SIGNOFF_ARGS=--release``) from a fresh clone at
5fa747a beside the lock, 40 minutes: SIGNOFF PASS, 31 passed, record 16 of 16,
every own check passing, r10 rebuilt exactly.
x5 is the drc check with the kit's extra rules (``make extra-drc``) on r10's
GDS in the working copy: 862 rules, no marker, 67 minutes.

m1 to m3 are the metal-only ECO of release 1.5 on r10 (``make eco-layout``).
m1 and m2 ran the route scripts as they stood before 3e47397: m1 stopped at
the router's pin access on one spare, m2 routed clean and failed the check of
the spliced DEF. m3 is the ECO layout of release 1.5; its slack and hold are
the finish session's over the whole layout. q4 is ``signoff run
signoff/lce_eco.toml --only logic`` on m3 (frozen, equiv, rtl, structure,
crossings, size: all passed), and s13 is ``make signoff-eco`` in the working
copy on m3, which failed only the record, before runs/signoff.csv had rows
for lce_eco.
x6 is the drc check with the kit's extra rules on m3's GDS (``make extra-drc
EXTRA_DRC_CONFIG=signoff/lce_eco.toml``): 862 rules, no marker, 66 minutes.
s14 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 6ddacef
beside the lock, with an empty build folder. It rebuilt r10 exactly and gave
SIGNOFF PASS on lce (30 passed, every own check passing, 41 minutes; its rows
of runs/signoff.csv came out unchanged), and then stopped at the ECO's views,
which read the ECO database that make had not yet built. After that fix
(1043328), s15 is ``make signoff-eco SIGNOFF_ARGS=--record`` in the same
clone: it remade the ECO from r10 (the same DEF as m3, md5 9747435a) and gave
SIGNOFF PASS on lce_eco (31 passed, record not applicable, 41 minutes) with
every own check on the ECO layout passing, and wrote lce_eco's 14 rows.
s16 is the release run of release 1.5 (``make signoff SIGNOFF_ARGS=--release``)
from a fresh clone at 547c6a9 beside the lock, with an empty build folder, 82
minutes: SIGNOFF PASS on lce (31 passed, record 16 of 16) and on lce_eco (32
passed, record 16 of 16), every own check passing on both layouts, r10 and m3
rebuilt exactly (DEF md5 0eb4dda8 and 9747435a). CI (.ci/run on a fresh clone,
empty HOME) passed at 547c6a9 in 28 minutes beside it.

r11 to r13 are layouts of release 2.0, timed at 7.142 ns; their slack is at
7.142 ns and slow, from the finish stage. r11 is the first layout (commit
0dc0dd8), k9 adds the leaf pads in the working copy on top of it, r12 is the
flow at 39580af with the input stage change, and r13 is r12 from the tree
stage on with one Metal2 track kept free over each open spare output; ``make``
builds r13 from f734feb on. s17 is ``make signoff`` in the working copy on
r11: SIGNOFF PASS on ``lce`` (31 passed, slack at 7.936 ns), after which its
``lce_140`` run was stopped once r11 was superseded. q5 is ``signoff run
signoff/lce_140.toml --only rtl,power,equiv`` on r12 (power 183.86 mW at
140 MHz), and q6 is ``--only parasitics`` under ``lce_140`` on r13, which
passed where r12's had found one open spare tie net (CI on 39580af stopped
there).

x7 is the drc check with the kit's extra rules on r13's GDS (``make
extra-drc`` with r13's folder in the working copy): 862 rules, no marker, 67
minutes. s18 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at
f734feb beside the lock, with an empty build folder, 74 minutes: it rebuilt
r13 exactly (final DEF 85853e9c), gave SIGNOFF PASS on ``lce`` (30 passed,
setup +0.687 ns at 7.936 ns) and on ``lce_140`` (30 passed, setup +0.158 ns at
7.142 ns; the row gives these), every own check passing, and wrote both
configurations' rows of runs/signoff.csv. CI (.ci/run on a fresh clone, empty
HOME) passed at f734feb in 24.5 minutes beside it. The clock row of r13 is
s18's clock report, its clock power s18's under ``lce`` (29.08 mW under
``lce_140``).
s19 is the release run of release 2.0 (``make signoff SIGNOFF_ARGS=--release``)
from a fresh clone at 0fecebc beside the lock, with an empty build folder, 70
minutes: r13 rebuilt exactly (final DEF 85853e9c), SIGNOFF PASS on ``lce`` and
on ``lce_140`` (31 passed in each, record 16 of 16 in each), every own check
passing.

v1 and d1 to d5 are the runs of release 2.1. v1 rebuilt r13 from the
working copy with the derivative's changes to the shared scripts in, and gave
r13's final DEF (md5 85853e9c). d1 to d5 are layouts of the compact
derivative, timed at 7.936 ns; their slack is at 7.936 ns and slow, from the
global route or finish stage. d1 is floorplan A (the released columns), d2
floorplan B, d3 B at a bin target of 65%, d5 B with the north band under the
out\_ pins held to 45%, and d4 is B with the leaf pads from 0.08 ns, which
``make`` builds into build/lce_compact from 0ae1fb3 on (final DEF
bc8f8ae4). Overflow of d1 to d5 is at the end of global routing. x8 is the
drc check with the kit's extra rules on d4's GDS (``make extra-drc
EXTRA_DRC_CONFIG=signoff/lce_compact.toml``): 862 rules, no marker, 61
minutes. s20 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at
0ae1fb3 beside the lock, with an empty build folder, 107 minutes: it rebuilt
r13 (final DEF 85853e9c) and d4 (bc8f8ae4) exactly, gave SIGNOFF PASS on
``lce`` and ``lce_140`` (30 passed in each) and on ``lce_compact`` (30 passed,
setup +0.695 ns at 7.936 ns; the row gives these), every own check passing on
both layouts, and wrote ``lce_compact``'s rows of runs/signoff.csv (those of
``lce`` and ``lce_140`` came out unchanged). The clock row of d4 is its clock
report, its clock power s20's. CI (.ci/run on a fresh clone, empty HOME)
passed at f7a60ae in 23.1 minutes, with both layouts routed and checked side
by side, so it leaves nothing of the derivative to ``make signoff`` beyond
what it left of r13.
s21 is the release run of release 2.1 (``make signoff SIGNOFF_ARGS=--release``)
from a fresh clone at f7a60ae beside the lock, with an empty build folder, 104
minutes: r13 and d4 rebuilt exactly (final DEF 85853e9c and bc8f8ae4), SIGNOFF
PASS on ``lce``, ``lce_140`` and ``lce_compact`` (31 passed in each, record 16
of 16 in each), every own check passing on both layouts. Between s20's commit
and f7a60ae only documents, pictures, run records and signoff/pending changed.

w1 to w6 are runs of the out_ready stall bench (``make recovery``, 46 runs
each, ``RECOVERY_MERGER`` naming a copy of the merger in the build folder):
w1 with release 2.1's merger (no read window), w2 to w4 with windows of 12,
14 and 16 words, and w5 with the window of 13 as built, which s22 ran among
the own checks. w6 is a sweep of 194 runs of the same bench by hand, a
3,000-cycle stall at 50 phases of 4,096-pixel lines and 47 of 512-pixel lines
with each engine count. r14 and d6 are the layouts of the RTL with the read
window, made in the working copy at 9a088e3 with the settings of r13 and d4;
their slack is at 7.142 and 7.936 ns. s22 is ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone at 2618d33 beside the lock, with an
empty build folder, 54 minutes: it rebuilt r14 and d6 exactly (final DEF
3a8270a5 and c22c7804), gave SIGNOFF OPEN on ``lce``, ``lce_140`` and
``lce_compact`` (26 passed in each, with bench, coverage, mutants and gatesim
open as tb/pending lists, record not judged in a recording run), every own
check passing on both layouts, and wrote runs/signoff.csv. The row gives
``lce_140``'s setup; ``lce`` has +0.680 ns and ``lce_compact`` +0.750 ns at
7.936 ns. The clock rows of r14 and d6 are their clock reports in s22, with
s22's clock power.
x9 is the drc check with the kit's extra rules on r14's GDS (``make
extra-drc``), built in the working copy from the final DEF that s22 rebuilt:
862 rules, no marker, 33 minutes. x10 is the same on d6's GDS (``make
extra-drc EXTRA_DRC_CONFIG=signoff/lce_compact.toml``): 862 rules, no marker,
30 minutes. CI (.ci/run on a fresh clone, empty HOME)
passed at 6a57f86 in 11.6 minutes, with both layouts routed and checked side
by side and the recovery runs in.

q7 is the sign-off command's lock, design, bench, coverage and mutants groups
on the RTL in the working copy, with the testbench copied from the lock whose
in_ready cause check follows the read window: every group passed. x11 is the
clock report with its new skew bars on d6's final database, which failed at
0.264 ns at slow. r15 and d7 keep r14's and d6's placed designs (same placed
DEF) and run the clock stages of 2e35ee1 from the tree on; d8 also spreads
the CRC's cone in global placement (05da249). All three ran in the working
copy, and make at 67203af gives r15 and d8. s23 is ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone at 67203af with an empty build
folder, 71 minutes: SIGNOFF PASS under ``lce``, ``lce_140`` and
``lce_compact``, r15 and d8 rebuilt exactly, every own check passing. Its
row gives ``lce_140``'s slack. The clock rows of r15 and d8 are their clock
reports in s23, with s23's clock power. x12 and x13 are the kit's extra DRC
rules on the GDS of r15 and d8 that s23 built (``make extra-drc``, with
``EXTRA_DRC_CONFIG=signoff/lce_compact.toml`` for d8): 862 rules and no
marker on either, 37 and 35 minutes side by side. CI (.ci/run on a fresh
clone, empty HOME) passed at 385bdf3 in 15.8 minutes.
