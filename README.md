# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle on a 192-bit
valid/ready stream, codes them in two slice engines (median-edge prediction
with adaptive Rice codes, a 16-colour palette, or raw, whichever is shortest
for each group of four pixels) and sends one CRC-protected packet for each
line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with a
yield-approved subset of the standard cells and fourteen 512x64 SRAMs. One
layout serves two grades: `lce` at the specification's 126 MHz and
`lce_140` at 140 MHz, which takes 1.05 Gpixel/s, a 12.6-megapixel frame at
83 frames/s. A second layout of the same netlist, `lce_compact`, fits the
second SoC's slot of 2,680 x 2,000 um at 126 MHz.

![Routed layout](doc/images/lce_routed.png)

The current design carries the rate buffer's read window in the RTL (commit
2618d33): the merger shows its read progress to the input stage only within
13 words of a line's end, so a line does not start writing a rate buffer half
while most of the line two before it is still to be read there (interface
specification, Back-pressure; plan, Read window). After a 300-cycle stall in
4,096-pixel incompressible lines the block is back at the offered 0.9375
beats a cycle within the line after the one in progress, and in_ready stays
high at eight pixels a cycle for lines of one width of at least 128 pixels
while out_ready is high. Its layouts are r15 for `lce` and `lce_140` and d8
for `lce_compact`. Their clock stages time every leaf on the edge that clocks
it and pad or trim leaves again on the extracted layout in the ECO stage, and
the derivative's placement spreads the CRC-32's cone (plan, SRAM lead and
Floorplan trial; run record Clock leaves and the CRC spot).

From a fresh clone with an empty build folder, `make signoff
SIGNOFF_ARGS=--record` at 67203af (run s23, 71 minutes) rebuilt r15 and d8
and gave **SIGNOFF PASS under `lce`, `lce_140` and `lce_compact`** (30 checks
passed in each), and every own check passed on both layouts. The block is
signed off at that commit. After it only documents, pictures and run records
changed.

| Target | Bar | `lce` (r15, 126 MHz) | `lce_140` (r15, 140 MHz) | `lce_compact` (d8, 126 MHz) | Run |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS from a clean clone | **PASS**, 30 passed | **PASS**, 30 passed | **PASS**, 30 passed | s23 |
| Recovery after an out_ready stall | back at the offered rate within a bounded number of lines; no pause with out_ready held high | the backpressure run passes; 46 of 46 recovery runs: last low within the line after the one in progress, no pause | same RTL | same RTL | s23 |
| Outline | die area goal, long edge north; start utilization | 2,971.68 x 1,999.62 um, aspect 1.501, 63.5% | same | 2,679.84 x 1,999.62 um (5,358,662 um2), aspect 1.350, 70.6% | s23 (goals, check-floorplan) |
| Pins | released order; 456 north pins within 1.6 mm | 1,532 um, centre off by 0.34 um | same | 1,532 um, centre off by 0.14 um | s23 (check-pins) |
| pix_clk setup, slow | at least +0.50 ns (126 MHz), +0.10 ns (140 MHz) | +0.688 ns | +0.148 ns (SRAM read) | +0.700 ns | s23 |
| SRAM read | every macro at least +0.10 ns at slow; lead at every corner | over +0.688 ns (the worst path is a scan input) | +0.148 ns worst by sign-off (+0.175 to +0.251 ns in the clock report); lead 0.566 to 0.632 ns slow, 0.358 to 0.405 typical, 0.239 to 0.280 fast | +0.699 ns worst; lead 0.479 to 0.560 ns slow, 0.296 to 0.331 typical, 0.182 to 0.220 fast | s23 (clock-report) |
| Hold | at least +0.150 ns slow, +0.014 ns fast; at most 400 buffers, under 2% | +0.211 ns slow, +0.016 ns fast; 49 buffers, 0.03% | same | +0.205 ns, +0.051 ns; 167 buffers, 0.10% | s23 (check-hold-buffers) |
| apb_clk, shift, recovery, removal | met | met; recovery +1.371 ns slow; removal +0.319 ns func, +0.091 ns shift at fast | met; recovery +0.974 ns | met; recovery +1.359 ns; removal +0.368 ns func, +0.102 ns shift | s23 |
| Duty window | covers 40% to 60% | 33.1% to 66.3% | 36.8% to 62.6% | 33.5% to 70.0% | s23 (clock-report) |
| Register skew | 0.20 ns slow, 0.15 ns fast | 0.172 ns slow, 0.131 ns fast | same | 0.178 ns slow, 0.122 ns fast | s23 (clock-report) |
| pix_clk mean insertion, slow | at most 2.0 ns | 1.912 ns | same | 1.973 ns | s23 (clock-report) |
| Reset trees | at most 10 buffers deep, no hold buffer on a reset net | 6, 3, 3 and 2 deep; none | same | 6, 3, 3 and 2 deep; none | s23 (reset-report) |
| Power, typical, workload | at most 169.9 mW (126 MHz), 188.8 mW (140 MHz) | 166.58 mW, clock 25.96 mW | 183.88 mW, clock 28.68 mW | 168.12 mW, clock 27.43 mW | s23 (goals) |
| Static IR drop, current density | 3% per rail; LEF DC limits | 0.105% VDD, 0.182% VSS; 51.8% of the Metal1 limit | 0.116%, 0.200% | 0.113%, 0.138%; 40.9% | s23 |
| Routing | no router violation; for the derivative no edge over hard capacity and at most 10 over the adjusted capacity | 0 violations; 11 edges over the adjusted capacity, none over hard capacity | same | 0 violations; **21 edges over the adjusted capacity (missed)**, none over hard capacity | r15, d8 |
| Spares | every row site within 200 um; 1% to 3% of area; every pin with an access point | 127 groups, farthest site 166.0 um, 2.71%; 10,414 pins | same | 111 groups, 172.8 um, 2.37%; 9,102 pins | s23 (check-spares, check-spare-access) |
| Equivalence, scan, four-state | final netlist equal to synthesis and RTL; shift through every chain; no unknown control output | 11,966 of 11,966 registers against the synthesis; 11,934 proved and 32 on 64 random runs against the RTL; 16 chains in 829 cycles; passes | same | same, with 11,933 proved and 33 on random runs | s23 |
| Bench, coverage, mutants | locked bench passes, at least 7.5 pixels a cycle; 90% lines and branches; mutants 26 of 30, 14 of 20 | 16 of 16, 8.000 pixels a cycle; gate-level 24 of 24; 100% lines (903), 99.7% branches (343 of 344); 30 of 30, 20 of 20 | same | same | s23 |
| Faults | every fault fails its check | 18 of 18 | 18 of 18 | 19 of 19 | s23 |
| DRC, LVS | clean, no waiver; extra rules with no marker | 0 and 0 (590 rules); extra rules 862, no marker | same | 0 and 0 (590 rules); extra rules 862, no marker | s23, x12, x13 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; correlated | setup within 5 ps of flat timing; out\_ hold model pessimistic by 51 to 79 ps | same | setup within 3 ps; out\_ hold 54 to 108 ps | r15, d8 (view-correlation) |

Open, with the reasons in the documents named:

- The compact routing gate: 21 gcell edges over the router's adjusted
  capacity on d8 against r13's 10, 8 of them over the merger's CRC-32 and 9
  at W0's pins, after four floorplans for release 2.1 and the spread CRC
  cone; none over hard capacity and no router violation (tb/pending, plan,
  Floorplan trial). r15 has 11.
- Why the tree builder built d8's tree one cell deeper than d7's (mean
  insertion 1.973 against 1.889 ns) was not analysed.
- The reset assertion window (B11) is stated from the constraints, not
  simulated with delays.
- One seed-2 mutant of the clock-domain bridge survives: the configuration
  acknowledge sent before the commit window ends only brings the next set
  forward, which no stated outcome bounds (Verification notes).
- Output hold in the timing models is pessimistic against flat timing,
  since a model gets no clock reconvergence credit (Integration notes,
  Views).
- Spare groups avoid crowded bins by pin density, not by the router's map.
  The spare access check judges access points, not a whole ECO route.
- Metal fill and the density rules, capture patterns and ATPG, glitch power,
  current density on signal nets and the drop inside the macros were not run
  (Integration notes, Not run).

No ECO or metal-only change is carried: r15 and d8 are new layouts, every
layer new, and the flow's own SRAM lead and ECO stages are part of them.

**Release 2.1** is commit f7a60ae (run s21: SIGNOFF PASS under `lce`,
`lce_140` and `lce_compact`, record 16 of 16 in each). It added the compact
derivative d4 beside release 2.0's layout r13; the run record Release 2.1
has its figures. **Release 2.0** is commit 0fecebc (run s19), the 140 MHz
base layout r13 with register interface revision 3 (run record Release 2.0).
**Release 1.5** is commit 547c6a9 (run s16), the metal-only ECO of release
1.4's layout r10 to revision 3, whose ECO scripts and patches run at that
commit. **Release 1.4** is commit 5fa747a (run s12), **release 1.3**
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
| tests/ | test inputs written by the project (cases/), the damaged inputs that each own check was seen to fail on (faults/), the one-engine bench, the bridge's unit bench and the out_ready stall bench |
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
make            # approved cells, synthesis, r15's layout to GDS at 7.142 ns, pictures
make layouts    # r15 and the compact derivative d8 side by side: GDS, views, pictures
make compact-gds        # any target on the derivative (build/lce_compact), here its GDS
make ci         # the test command (.ci/run calls it): model tests; the
                # bridge's unit bench; the recovery runs; sign-off's lock, design, bench, mutants
                # and coverage under lce; master check; equivalence; both
                # layouts through routing, the SRAM lead stage and the ECO
                # stage side by side; then for each layout, side by side, the
                # floorplan check, early sign-off on the placed design,
                # sign-off's constraint, layout and timing checks on the routed
                # layout (r15 under lce_140, the derivative under lce_compact)
                # and equivalence of the routed netlist (16 minutes at 385bdf3)
make views      # hand-off views in build/lce/views: GDS, abstract LEF, Liberty
                # per mode and grade and SPEF per corner, self-contained SDC per
                # mode, grade and corner, netlist, DEF, pin order, approved-list
                # script
make view-correlation  # timing models against flat timing, every mode, grade and corner
make path-classes      # worst setup path of each path class at a stage (PATH_STAGE)
make recovery   # 46 out_ready stall, width drop and long stall runs with both engine counts
make signoff    # both layouts with their GDS, views and pictures, the whole
                # sign-off under lce, lce_140 and lce_compact, and the project's
                # own checks on both layouts
make extra-drc  # the kit's extra DRC rules on the GDS (over an hour)
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
