# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle on a 192-bit
valid/ready stream, codes them in two slice engines (median-edge prediction
with adaptive Rice codes, a 16-colour palette, or raw, whichever is shortest
for each group of four pixels) and sends one CRC-protected packet for each
line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with a
yield-approved subset of the standard cells and fourteen 512x64 SRAMs. One
layout is signed off at two grades: `lce` at the specification's 126 MHz and
`lce_140` at 140 MHz, which takes 1.05 Gpixel/s, a 12.6-megapixel frame at
83 frames/s. A second layout of the same netlist, `lce_compact`, fits the
second SoC's slot of 2,680 x 2,000 um at 126 MHz.

![Routed layout](doc/images/lce_routed.png)

**Release 2.1** is commit f7a60ae. It adds the compact derivative beside release 2.0's layout. The
same netlist, pins, clocks and constraints are laid out a second time in the
second SoC's slot, a die of 2,679.84 x 1,999.62 um, 583,569 um2 (9.8%) less
than release 2.0's, and signed off at the specification's 126 MHz as
`lce_compact` (signoff/lce_compact.toml, with the locked limits of the slot).
Release 2.0's layout r13 is rebuilt exactly and still signed off under `lce`
and `lce_140`. From a fresh clone with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` at that commit (run s21, 104 minutes) rebuilt both
layouts exactly (final DEF 85853e9c and bc8f8ae4) and gave SIGNOFF PASS under
`lce`, `lce_140` and `lce_compact` (31 passed in each, record 16 of 16 in
each), with every own check passing on both layouts. The run before it, s20
(`--record`, from a fresh clone at 0ae1fb3), wrote `lce_compact`'s rows of
runs/signoff.csv.
(doc/images/lce_compact_routed.png shows the derivative's layout.)

What changed, in the plan's section Compact derivative of release 2.1, the
design review's Release 2.1 compact derivative review table (D1 to D5, C1 to
C8) and the run record Release 2.1:

- The derivative's outline, floorplan, period, repair margin, leaf pad start,
  thread count and check bounds stand in flow/settings_compact.tcl, which
  every stage and check reads after the released settings when the layout
  names it. `make compact-TARGET` runs any target on the derivative in
  build/lce_compact, and `make layouts` builds both layouts side by side.
- Floorplan B: each packer stands in its engine region beside the rate buffer
  half that faces it, the other half keeps an 80 um channel, and the engine
  regions are 494.6 um wide. The released columns (trial d1) had 42 gcell
  edges over the router's adjusted capacity at global route, B 22.
- The derivative's stages time at 7.936 ns and repair to +0.50 ns of setup
  slack; its leaf pads start 0.08 ns ahead of the registers' mean.
- The floorplan check takes its bounds from the layout's settings and counts
  the spare groups apart; the layout faults damage the configuration's own
  layout, and `compact_outline_of_wrong_aspect` plants release 2.0's outline
  in the derivative's folder.
- CI routes both layouts and checks them side by side, and runs the sign-off
  command's lock, design and bench once.

| Target | Bar | `lce_compact` (126 MHz) | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS under `lce_compact`; `lce` and `lce_140` still PASS on r13, rebuilt exactly | PASS, 31 passed; `lce` PASS and `lce_140` PASS, 31 passed each | s21 |
| Outline | die 2,679.84 x 1,999.62 um (5,340,000 to 5,360,000 um2), long edge north; start 69% to 71% | 5,358,662 um2; core aspect 1.350; 70.7% with the placed cells, spares apart | s21 (goals, check-floorplan) |
| Pins | released order; 456 north pins over 1,532 um, centred; west pins beside the north band | 574.08 to 2,106.24 um, centre off by 0.14 um; west 1,646.40 to 1,943.76 um | s21 (check-pins) |
| pix_clk setup, slow | at least +0.50 ns at 7.936 ns | +0.695 ns | s21 |
| SRAM read | every macro at least +0.10 ns at slow; lead at every corner | +0.676 ns worst (flow); lead 0.467 to 0.570 ns slow, 0.281 to 0.356 typical, 0.175 to 0.237 fast | d4 (clock report) |
| Hold | at least +0.150 ns slow, +0.014 ns fast; at most 400 buffers, under 2% | +0.190 ns slow, +0.042 ns fast; 228 buffers, 0.13% | s21 |
| apb_clk, shift, recovery, removal | met | met; recovery +1.396 ns; removal +0.346 ns func, +0.150 ns shift at fast | s21 |
| Duty window at 126 MHz | covers 40% to 60% | 34.4% to 70.3% | d4 (clock report) |
| Register skew | 0.20 ns slow, 0.15 ns fast | 0.187 ns, 0.130 ns | d4 (clock report) |
| pix_clk mean insertion, slow | at most 2.0 ns | 1.895 ns | d4 (clock report) |
| Reset trees | at most 10 deep; no hold buffer on a reset net | passes | s21 (reset-report) |
| Power, typical, workload | at most 169.9 mW; clock network given | 167.26 mW, clock 26.42 mW | s21 (goals) |
| IR drop, current density | 3% per rail; LEF DC limits | 0.180% VDD, 0.185% VSS; 40.5% of the Metal1 limit | s21 |
| Routing | no edge over hard capacity, at most 10 over the adjusted capacity, classes within 5% before detailed routing; no router violation after it | **24 edges over the adjusted capacity (missed, listed; 22 on trial d2)**, none over hard capacity, classes +0.715 ns or more; 0 router violations | d4, d2 |
| Spares | every row site within 200 um; 1% to 3%; tied, open, not moved; every pin with an access point | 115 groups, farthest site 172.8 um, 2.45%; 9,430 pins with an access point | s21 |
| Equivalence, scan, four-state | final netlist equal to synthesis and RTL; shift through every chain; no unknown control output | 11,957 of 11,957 against the synthesis; 11,924 proved and 33 on 64 random runs against the RTL; 16 chains; passes | s21 |
| Bench, coverage, mutants, faults | as release 2.0; faults fail under every configuration | 16 of 16, 8.000 pixels a cycle; 100% lines, 99.7% branches; 30 of 30, 20 of 20; 18 of 18 (17 of 17 under `lce` and `lce_140`) | s21 |
| DRC, LVS | clean, no waiver; extra rules with no marker | 0 and 0 (590 rules); extra rules 862, no marker | s21, x8 |
| Hand-off views | GDS, LEF, Liberty of func and shift, netlist, SPEF, SDC; correlated at 7.936 ns | setup within 7 ps of flat timing; out_ hold model pessimistic by 34 to 77 ps | d4 (view-correlation) |

Open in release 2.1, with the reasons in the run record Release 2.1 and
signoff/pending:

- The routing gate's second part: 24 gcell edges over the router's adjusted
  capacity on the derivative (22 on trial d2) against r13's 10, after four
  floorplans. They lie over the merger's CRC-32 under the out_ pins and at
  W0's pins, where the router still had free tracks, and detailed routing
  left no violation. The derivative is signed off; this target of the
  release is not met.
- Release 2.0's items below stay open on r13.

**Release 2.0** is commit 0fecebc. It is a new base layout, every layer new,
that closes pix_clk at 140 MHz, with register interface revision 3 (APB_ERROR
with the sticky FAILED flag, ID 4C434503) in the RTL, the model and the
testbench. The outline, pins and pin order, macro places, clocks, modes and
port budgets in ns are those of release 1.5. One layout, r13, is signed off
twice, as a part is binned: under `lce` at the specification's 126 MHz and
under `lce_140` at 140 MHz (signoff/lce_140.toml, with the locked limits of
the grade). From a fresh clone with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` at that commit (run s19) rebuilt r13 exactly and
gave SIGNOFF PASS under both configurations (31 passed in each, record 16 of 16 in each, 70 minutes), with every own
check passing. The run before it, s18 (`--record`, from a fresh clone at
f734feb), renewed runs/signoff.csv with both configurations' rows.

What changed, in the plan's section Speed grade of release 2.0, the design
review's Release 2.0 speed grade review table (S1 to S4, V1 to V4) and the run
record Release 2.0:

- Synthesis and every layout stage time at 7.142 ns. The functional
  constraints are one file a grade (constraints/lce.func.sdc,
  constraints/lce_140.func.sdc), sharing the ports and exceptions; the two
  configurations share signoff/lce.shared.toml and differ in the functional
  SDC and the power goal. The SRAM read path stays a single-cycle path.
- The SRAM lead is set last, by a stage after detailed routing
  (flow/sram_lead.tcl) that measures each macro's lead, read slack and
  falling-edge hop at slow on the extracted layout, takes buf_2 pads out of
  or into each strip's early net, routes only the nets it changed, and stops
  the flow under +0.10 ns. It keeps the hop at 0.72 ns or more, so the duty
  window holds. On r13 the lead is 0.55 to 0.62 ns at slow.
- The input stage looks up the line above in the cycle that accepts a beat
  (path classes of trial k9 gave that half-cycle path +0.569 ns, a 42% duty
  floor). The clock report gives each macro's lead and read slack at every
  corner and the duty window; `make path-classes` gives the worst path of
  each class at any stage.
- Leaves of the register tree that lie over 0.10 ns ahead of the mean at slow
  get pads on the global routes, except below the port capture gates (S4).
- Spare groups hold a second or3_2 in place of the tiehi. One Metal2 track
  over each open spare output is kept free until the finish, and
  `make check-spare-access` finds the router's access point of every spare
  pin with the base held; it fails on release 1.4's layout (149 pins) and on
  a covered pin (fault `layout_spare_pin_covered`).
- `lce_eco` and the metal-only ECO's scripts retire. The fault
  `registers_on_revision_2` leaves revision 3 out and `registers_on_revision_1`
  is rebased onto it; both fail the registers run under both configurations.
- Hand-off views hold the functional mode of each grade (`func` at 126 MHz,
  `func140` at 140 MHz) beside `shift`.

| Target | Specification or bar | `lce` (126 MHz) | `lce_140` (140 MHz) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS on the same layout, from a clean clone | PASS, 31 passed | PASS, 31 passed | s19 |
| pix_clk setup, slow | at least +0.50 ns under `lce`, +0.10 ns under `lce_140` | +0.687 ns | +0.158 ns (SRAM read) | s19 |
| SRAM read | every macro at least +0.10 ns at slow; lead at every corner | over +0.687 ns, the worst setup of any path (a scan input) | +0.158 ns worst (lead stage: +0.178 to +0.264 ns); lead 0.551 to 0.623 ns slow, 0.351 to 0.392 typical, 0.231 to 0.263 fast | s19, r13 |
| Hold | at least +0.150 ns slow, +0.014 ns fast | +0.287 ns slow, +0.034 ns fast | same | s19 |
| Hold buffers | at most 400, under 2% of cell area | **406 (missed)**, 0.24% | same | s19 (check-hold-buffers) |
| apb_clk, shift, recovery, removal | met | met; recovery +1.366 ns slow; removal +0.328 ns func, +0.090 ns shift at fast | met; recovery +0.969 ns | s19 |
| Duty window | covers 40% to 60% at 140 MHz | 33.1% to 66.1% | 36.7% to 62.3% | r13 (clock report) |
| Register skew | 0.20 ns slow, 0.15 ns fast, or listed after the try of S4 | **0.248 ns slow (missed; S4 reached 0.197 on trial k9)**, 0.145 ns fast | same | s18 (clock-report) |
| pix_clk mean insertion, slow | at most 2.0 ns | 1.897 ns | same | s18 (clock-report) |
| Reset trees | at most 10 buffers deep, no hold buffer on a reset net | 6, 3, 3 and 2 deep; none | same | s19 (reset-report) |
| Power, typical, workload | at most 169.9 mW (`lce`), 188.8 mW (`lce_140`) | 166.44 mW, clock 26.32 mW | 183.73 mW, clock 29.08 mW | s19 (goals) |
| Static IR drop, current density | 3% per rail; LEF DC limits | 0.125% VDD, 0.158% VSS; 44.7% of the Metal1 limit | 0.138% VDD, 0.174% VSS | s19 |
| Spares | every row site within 200 um; 1% to 3% of area; tied, open, not moved; every pin with an access point | 125 groups, farthest site 169.1 um, 2.67%; 10,250 pins of 3,500 spares with an access point | same | s19 (check-spares, check-spare-access) |
| Equivalence | final netlist equal to the synthesis and the RTL | 11,957 of 11,957 registers against the synthesis; against the RTL 11,925 proved, 32 on 64 random runs of 20,000 cycles | same | s19 (equiv, rtl) |
| Scan, four-state | shift through every chain; no unknown control output after reset | 16 chains in 829 cycles; passes | same | s19 |
| Bench | locked bench passes, registers at revision 3, at least 7.5 pixels a cycle | 16 of 16, 8.000 pixels a cycle | 16 of 16 | s19 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% lines, 99.7% branches; 30 of 30, 20 of 20 | same | s19 |
| Faults | every fault fails its check, under both configurations | 17 of 17 | 17 of 17 | s19 |
| Outline, pins, macros | die area goal, pin order and north window as release 1.5 | die 2,971.68 x 1,999.62 um; 456 north pins over 1,532 um; no macro moved | same | s19 |
| DRC, LVS | clean, no waiver; extra rules with no marker | 0 and 0 (590 rules); extra rules 862, no marker | same | s19, x7 |
| Hand-off views | an SDC for each grade; correlated at 7.142 ns | setup within 8 ps of flat timing; output hold model pessimistic by 49 to 85 ps | same | view-correlation on r13 |

Open or not run, with the reasons in the documents named:

- Hold buffers, 406 against the release target of 400, and register skew at
  slow, 0.248 ns against 0.20 ns (signoff/pending). Both come from the input
  stage's clock gates: the in_data capture registers are held ahead of the
  registers' mean for their hold, and the direct-copy stages behind them sit
  under subtrees about 0.3 ns apart once derated. The leaf pads of S4 reached
  0.197 ns on trial k9, before the input stage change (run record Release
  2.0).
- The reset assertion window (B11) is stated from the constraints, not
  simulated with delays.
- One seed-2 mutant of the clock-domain bridge survives: the configuration
  acknowledge sent before the commit window ends only brings the next set
  forward, which no stated outcome bounds (Verification notes).
- Output hold in the timing models is pessimistic by 49 to 85 ps against flat
  timing, since a model gets no clock reconvergence credit (Integration
  notes, Views).
- Spare groups avoid crowded bins by pin density, not by the router's map.
  The spare access check judges access points, not a whole ECO route.
- Metal fill and the density rules, capture patterns and ATPG, glitch power,
  current density on signal nets and the drop inside the macros were not run
  (Integration notes, Not run).
- Recovery after a long out_ready stall is slow (Verification notes).

Release 1.5 is rebuilt from its own commit: check out 547c6a9 in a clone
beside the lock of its time and run `make signoff`, which builds release
1.4's layout r10 and signs it off under `lce`, then runs the metal-only ECO
on it and signs that off under `lce_eco`.

**Release 1.5** is commit 547c6a9 (run s16: SIGNOFF PASS on `lce` and on the
metal-only ECO's configuration `lce_eco`, record 16 of 16 in both). It
changed release 1.4's routed layout r10 by metal and via masks alone to
register interface revision 3; the run record Metal-only ECO, release 1.5 has
the figures. **Release 1.4** is commit 5fa747a (run s12), **release 1.3**
84443a9 (run s10) and **release 1.2** 7610b21 (run s8). Each is rebuilt from
its own commit: `make signoff` in a clone checked out there, beside the lock
of its time, builds that release's layouts and signs them off (at 547c6a9,
release 1.4's layout r10 under `lce` and then the ECO on it under
`lce_eco`; at 84443a9, release 1.2's layout and then its register ECO).

Runs are described in runs/, where the run table gives the commit of each.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f gives the order |
| tb/ | self-checking top-level testbench, scan shift and four-state benches |
| model/ | reference model of the encoder and a decoder, with self-tests |
| tests/ | test inputs written by the project (cases/), the damaged inputs that each own check was seen to fail on (faults/), the one-engine bench and the bridge's unit bench |
| constraints/ | SDC of the functional mode at each grade (lce.func.sdc at 126 MHz, lce_140.func.sdc at 140 MHz, with what they share) and of the shift mode |
| flow/ | layout stages from floorplan to fill, their settings (settings_compact.tcl for the derivative) and the pin order |
| scripts/ | approved cell subset, the project's own checks, GDS merge, pictures |
| eco/cases/ | the register transfers that the model writes, which the locked testbench reads (revision 3; revision 2 beside it) |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | sign-off configurations (lce, lce_140, lce_compact, with what they share) and the specification's locked limits |
| doc/ | plan, interface specification, design review, verification and integration notes |
| runs/ | run table and records |

## Building

The machine needs the ihp-sg13g2 kit under `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the team's tools listed in tools/README.rst, and the `signoff`
command, which is the project's sign-off.

```
make            # approved cells, synthesis, r13's layout to GDS at 7.142 ns, pictures
make layouts    # r13 and the compact derivative side by side: GDS, views, pictures
make compact-gds        # any target on the derivative (build/lce_compact), here its GDS
make ci         # the test command (.ci/run calls it): model tests; the
                # bridge's unit bench; sign-off's lock, design, bench, mutants
                # and coverage under lce; master check; equivalence; both
                # layouts through routing, the SRAM lead stage and the ECO
                # stage side by side; then for each layout, side by side, the
                # floorplan check, early sign-off on the placed design,
                # sign-off's constraint, layout and timing checks on the routed
                # layout (r13 under lce_140, the derivative under lce_compact)
                # and equivalence of the routed netlist (23 minutes at f7a60ae)
make views      # hand-off views in build/lce/views: GDS, abstract LEF, Liberty
                # per mode and grade and SPEF per corner, self-contained SDC per
                # mode, grade and corner, netlist, DEF, pin order, approved-list
                # script
make view-correlation  # timing models against flat timing, every mode, grade and corner
make path-classes      # worst setup path of each path class at a stage (PATH_STAGE)
make signoff    # both layouts with their GDS, views and pictures, the whole
                # sign-off under lce, lce_140 and lce_compact, and the project's
                # own checks on both layouts
make extra-drc  # the kit's extra DRC rules on the GDS (over an hour)
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
