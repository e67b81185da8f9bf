# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

**Release 1.1** is commit 3c4b7b1. From a fresh clone with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` at that commit (run s6) rebuilt
the block from RTL to GDS, and the sign-off command's release run gave
SIGNOFF PASS (31 checks passed; frozen, rebuilt and levels not applicable: no ECO
database, no committed views, no hardened partition), with nothing open, and
every one of the project's own checks after it passed. The run before it, s5,
wrote runs/signoff.csv on the same layout. The RTL was frozen at commit
d19bc19 and changed once after it, at 5faf084 (design review C6). The own
checks are described in the Verification notes in doc/, and the tools that
the flow needs beside the `signoff` command in tools/README.rst.

Changes since release 1.0 (commit 24a33e9), in the design review's Release
review table:

- Each scan chain's ports are timed against the clock of that chain alone
  (chains 0 to 14 pix_clk, chain 15 apb_clk). The functional timing model no
  longer shows the false -0.238 ns on `scan_out`, and the scan stitching stage
  stops when its chains differ from those the constraints state.
- `make view-correlation` covers both modes at all three corners. Every port
  group of both models agrees with flat timing within 20 ps, except output
  hold, where the model is 21 ps (slow) and 39 ps (typical) pessimistic
  because it has no clock reconvergence credit.
- The bench's macro monitor holds a frame's first line to the line store bank
  that the plan states.
- The plan's power grid section says what blocks the 1,474 via stacks over
  the SRAMs and that every macro supply pin is still reached.
- The clock tree's skew bound is 100 ps (was 150), which took the hold
  buffers of the rebuilt layout from 2.19% to 0.97%, and the ECO stage sizes
  up the buffers of tie nets into the macros, whose slew the router's timer
  does not see. The layout changed (run r8), and the kit's extra DRC rules
  were run on it again (run x2).

| Target | Specification | Measured | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns | +0.256 ns (reset recovery), +0.330 ns setup | s6 |
| hold, slow and fast | met | +0.285 ns slow, +0.081 ns fast | s6 |
| apb_clk 50 MHz | met | met in every setup and hold item, which cover both clocks | s6 |
| scan shift 25 MHz | met | +8.435 ns setup, +5.247 ns reset recovery, +0.081 ns hold (fast) | s6 |
| Uncertainty, derates | 0.25 ns setup, 50 ps hold, 5% OCV | in both modes' SDC; sdc check 21 of 21 | s6 |
| Port budgets | in_ 3.2 ns, out_ 4.0 ns, APB 9 ns | constrained 19 of 19, skew at port registers 0.061 ns worst (func, slow) | s6 |
| Hold buffers | under 2% of cell area | 0.97% (1,639 buffers) | s6 (check-hold-buffers) |
| Static IR drop | 3% per rail | 0.133% VDD, 0.117% VSS, at 175.4 mW | s6 |
| Current density | technology LEF DC limits | worst 40.2% of the Metal1 limit | s6 (check-current-density) |
| Outline | 3:2, 63% starting utilization, fixed at RTL freeze | die 2,971.68 x 1,999.62 um (5,942,231 um2, the specification's goal); 63.2% at placement | s6 (goals, check-floorplan) |
| North edge | both buses in bit order within 1.6 mm | 456 pins over 1,532 um | s6 (check-pins) |
| Signals Metal1 to Metal5, TopMetal2 empty | | routing check passed; no TopMetal2 shape | s6 (routing, check-top-metal) |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules); with the extra rules 862 rules, 0 markers | s6, x2 |
| Approved cells | no removed cell in netlist or GDS | every master approved | s6 (check-masters) |
| Cells | planned 70,472 at NUM_ENGINES = 2 (first synthesis); ceiling 141,000 | 70,893 synthesized | s6 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload) | s6 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.7% branches; mutants 30 of 30, control 20 of 20 | s6 |

Open or not run, with the reasons in the documents named:

- Output hold in both timing models is pessimistic by up to 39 ps against
  flat timing, since a model gets no clock reconvergence credit (run record
  Views: timing models against flat timing).
- Metal fill and the density rules, capture patterns and ATPG, glitch power
  and current density on signal nets were not run (Integration notes, Not
  run).
- The drop along a macro's supply stripes inside the macro is not analysed,
  and neither is the split of its current between VDD! and VDDARRAY! (plan,
  Power grid).
- Recovery after a long out_ready stall is slow (Verification notes).

Runs are described in runs/, where the run table gives the commit of each.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f gives the order |
| tb/ | self-checking top-level testbench, scan shift and four-state benches |
| model/ | reference model of the encoder and a decoder, with self-tests |
| tests/cases/, tests/faults/ | test inputs written by the project, and the damaged inputs that each own check was seen to fail on |
| constraints/ | SDC for the modes func and shift |
| flow/ | layout stages from floorplan to fill, their settings and the pin order |
| scripts/ | approved cell subset, the project's own checks, GDS merge, pictures |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | plan, interface specification, design review, verification and integration notes |
| runs/ | run table and records |

## Building

The machine needs the ihp-sg13g2 kit under `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the team's tools listed in tools/README.rst, and the `signoff`
command, which is the project's sign-off.

```
make            # approved cells, synthesis, layout to GDS, pictures
make ci         # the test command (.ci/run calls it): model tests; sign-off's
                # lock, design, bench, mutants and coverage; master check;
                # equivalence; layout through routing and the ECO stage;
                # floorplan check; early sign-off on the placed design;
                # sign-off's constraint, layout and timing checks on the
                # routed layout; equivalence of the routed netlist
make views      # hand-off views in build/lce/views: GDS, abstract LEF, Liberty
                # per mode and SPEF per corner, self-contained SDC per mode and
                # corner, netlist, DEF, pin order, approved-list script
make view-correlation  # timing models against flat timing, both modes, every corner
make signoff    # GDS and views, the whole sign-off, then the project's own checks
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
