Run r4 and sign-off s3: RC corners, ECO stage, macro selection
==============================================================

r4 is the layout of the RTL with the macro selection change (commit 5faf084)
and the flow with sign-off's RC corners and the ECO stage (commit 69a8d7b).
s3 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty
build folder at commit f692b6a, which rebuilt the same layout (identical DEF
and netlist; the GDS differs from r4's only in its date fields). It took 47
minutes and wrote runs/signoff.csv. It gave SIGNOFF FAIL, 29 checks passed and
one item failed, and every own check after it passed::

    FAIL  faults       7 of 8 items passed, 48 s
            fail layout_hold_buffers_over_budget: the command exited with 0 and did not print 'FAIL hold buffers'

The damaged input of that fault draws every hold buffer as sg13g2_buf_8. With
2,175 hold buffers on r3 that took them past 2% of the cell area; the 973 of
r4 stayed at about 1.3%, so the check rightly passed and the fault did not
bite. The fault now draws them as sg13g2_buf_16 (about 2.9%), and the faults
check passed 8 of 8 on the same build. The release run s4 followed.

Release run s4
--------------

s4 is ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty
build folder at commit 24a33e9 (release 1.0). It rebuilt the same layout,
compared its figures with s3's record, and took 46 minutes. Every own check
after it passed (scan shift over 16 chains, four-state, floorplan, hold
buffers, current density, top metal, masters, pins, clock report)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  antenna      1 of 1 items passed, 216 s
    PASS  grid         7 of 7 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 314 s
    PASS  macros       7 of 7 items passed, 322 s
    PASS  crossings    6 of 6 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 566 s
    PASS  electrical   19 of 19 items passed, 568 s
    PASS  gatesim      24 of 24 items passed, 581 s
    PASS  slack        42 of 42 items passed, 596 s
    PASS  corners      17 of 17 items passed, 610 s
    PASS  exceptions   3 of 3 items passed, 1246 s
    PASS  constrained  19 of 19 items passed, 1252 s
    PASS  clocks       16 of 16 items passed, 1253 s
    PASS  sdc          21 of 21 items passed, 1265 s
    PASS  power        4 of 4 items passed, 1265 s
    PASS  routing      6 of 6 items passed, 1376 s
    PASS  rtl          7 of 7 items passed, 1514 s
    PASS  ir           2 of 2 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 2155 s
    PASS  lvs          10 of 10 items passed, 2176 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 39 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels

RC corners
----------

The flow extracted at nominal RC for every corner, while sign-off scales the
capacitance of the kit's nominal rules by 1.12 at slow and 0.88 at fast. The
stages now read one extraction per corner with that spread. On the r3 layout,
against sign-off s2 (ns):

================== ======== ========= ========= ==========
Scene              Item     nominal   spread    sign-off
================== ======== ========= ========= ==========
func slow          setup    +0.400    +0.398    +0.398
func slow          hold     +0.172    +0.187    +0.186
func fast          setup    +1.208    +1.232    +1.212
func fast          hold     +0.067    +0.056    +0.060
shift slow         setup    +6.092    +6.037    +6.005
shift fast         setup    +8.153    +8.174    +8.158
================== ======== ========= ========= ==========

The largest gap in hold fell from 14 ps to 4 ps. Setup at fast and in shift
is 16 to 32 ps from sign-off, on paths with 1.2 ns and more to spare. On the
release layout the fast hold figure is 8 ps optimistic, inside the ECO
stage's 20 ps margin.

On the release layout the flow's finish stage and sign-off s3 read:

================== ======== ========= ==========
Scene              Item     flow      sign-off
================== ======== ========= ==========
func slow          setup    +0.355    +0.361
func slow          hold     +0.259    +0.272
func fast          setup    +1.150    +1.161
func fast          hold     +0.064    +0.056
shift slow         setup    +5.908    +5.895
shift slow         hold     +0.259    +0.272
shift fast         setup    +8.114    +8.125
shift fast         hold     +0.064    +0.056
================== ======== ========= ==========

ECO stage
---------

The ECO stage reads the routed database, times both modes at slow and fast
with the spread above, repairs slew, capacitance and fanout, then setup to
+50 ps and hold to +20 ps, and places and routes only what it changed. The
margins come from the correlation on r3: the flow's hold was within 4 ps of
sign-off's, and its setup within 32 ps.

We read the worst hold paths at the fast corner before choosing the hold
margin. On r4 they are the pixel input ports into the beat register
(``in_data[95]`` to ``u_input.beat_data[95]``, +0.064 ns) and the APB write
data into the geometry registers (+0.097 ns). Both count from the
specification's minimum input delay of 0 at the mean clock arrival, already
with the SDC's 50 ps hold uncertainty and the 5% derates, so a further margin
would only pad paths that meet their budget. By default the router also pads
ends that meet the margin narrowly ("for coupling and variation"); on r4 that
added 100 buffers for no sign-off figure, so the stage repairs only ends under
the margin.

- r4 needed no change: ``eco: 0 changes, 0 router violations, 0 antenna
  violations``, and the database passed through as it was.
- A trial on the r3 layout at a hold target of +80 ps added 1,685 hold
  buffers, rerouted 3,033 nets in under a minute with no router or antenna
  violation, and raised fast hold from +0.056 to +0.104 ns. It also took hold
  buffers from 1.30% to 2.29% of the cell area, over the 2% budget, which is
  a further reason to keep the target low.

Macro selection
---------------

A bench monitor of the macro pins, written against the rule that the plan now
states, failed the frozen RTL in every run: the line store read the other
bank on a frame's first line, and the shorter rate-buffer lane was read past
its words. The RTL now reads only what it uses. Its first form bound a probe
into the kit's SRAM model, which the sign-off command's design check failed
in a first attempt at this run ("the bench reaches inside the design"); that
attempt was stopped, and the monitor now reads the project's own SRAM model.
The new request path into the line store keeps +0.71 ns at slow.

Extra DRC rules (x1)
--------------------

The release layout's GDS was checked once with the kit's extra rules: the
sign-off command's drc check alone (``--only drc``), from a copy of the
configuration with ``extra_rules = true``, on r4's GDS. It ran 862 rules (590
without the extra ones) in 79 minutes and found no marker::

    PASS  drc          3 of 3 items passed, 4727 s

The GDS of s3 and s4 differs from that one only in the date fields of its
library and structure records.

Before and after
----------------

============================ ================= =================
Figure                       s2 (r3 layout)    s3 (r4 layout)
============================ ================= =================
setup, func slow             +0.398            +0.361
hold, func slow / fast       +0.186 / +0.060   +0.272 / +0.056
setup, shift slow            +6.005            +5.895
hold, shift slow / fast      +0.186 / +0.060   +0.272 / +0.056
hold buffers                 2,175 (1.30%)     973 (0.59%)
router DRC, antenna          0, 0              0, 0
DRC (kit deck), LVS          clean, clean      clean, clean
synthesized cells            70,472            70,893
mutants, control mutants     30/30, 16/20      30/30, 20/20
IR drop VDD / VSS            0.108% / 0.110%   0.131% / 0.100%
power                        172.9 mW          169.9 mW
CI on a clean clone          13 min 47 s       29 min 41 s
============================ ================= =================

CI now also runs the ECO stage and the sign-off command's own layout and
timing checks on the routed layout (routing alone took 14 minutes of it),
in place of the project's former flow gate.

Not checked
-----------

- The view correlation was not run for the shift mode or at typical.
- The functional timing model reads ``scan_out`` against ``apb_clk`` at
  -0.238 ns at slow, where flat timing has +0.598 ns (run record Views: timing
  models against flat timing). The view SDC does not yet correct the crossing
  bound for the block's clock insertion.
- The macro pin monitor lets a frame's first line use either line store bank,
  and holds the lines after it to alternation.
