# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

**Release 1.0** is commit 24a33e9. From a fresh clone with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` at that commit (run s4) rebuilt
the block from RTL to GDS, and the sign-off command's release run gave
SIGNOFF PASS (31 checks passed; frozen, rebuilt and levels not applicable: no ECO database, no committed views, no hardened partition), with nothing open; every one of the project's own checks after it passed. The run
before it, s3, wrote runs/signoff.csv. The RTL was frozen at commit d19bc19
and changed once after it, at 5faf084, to select an SRAM only for a write or
a read whose data is taken (design review C6). The own checks are described
in the Verification notes in doc/, and the tools that the flow needs beside
the `signoff` command in tools/README.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns | +0.361 ns | s4 |
| hold, slow and fast | met | +0.272 ns slow, +0.056 ns fast | s4 |
| apb_clk 50 MHz | met | met in every setup and hold item, which cover both clocks | s4 |
| scan shift 25 MHz | met | +5.895 ns setup, +0.056 ns hold (fast) | s4 |
| Uncertainty, derates | 0.25 ns setup, 50 ps hold, 5% OCV | in both modes' SDC; sdc check 21 of 21 | s4 |
| Port budgets | in_ 3.2 ns, out_ 4.0 ns, APB 9 ns | constrained 19 of 19, skew at port registers 0.075 ns worst | s4 |
| Hold buffers | under 2% of cell area | 0.59% (973 buffers) | s4 (check-hold-buffers) |
| Static IR drop | 3% per rail | 0.131% VDD, 0.100% VSS, at 169.9 mW | s4 |
| Current density | technology LEF DC limits | worst 39.8% of the Metal1 limit | s4 (check-current-density) |
| Outline | 3:2, 63% starting utilization, fixed at RTL freeze | die 2,971.68 x 1,999.62 um (5,942,231 um2, the specification's goal); 63.2% at placement | s4 (goals, check-floorplan) |
| North edge | both buses in bit order within 1.6 mm | 456 pins over 1,532 um | s4 (check-pins) |
| Signals Metal1 to Metal5, TopMetal2 empty | | routing check passed; no TopMetal2 shape | s4 (routing, check-top-metal) |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules); with the extra rules 862 rules, 0 markers | s4, x1 |
| Approved cells | no removed cell in netlist or GDS | every master approved | s4 (check-masters) |
| Cells | planned 70,472 at NUM_ENGINES = 2 (first synthesis); ceiling 141,000 | 70,893 synthesized | s4 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload) | s4 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.7% branches; mutants 30 of 30, control 20 of 20 | s4 |

Open or not run, with the reasons in the documents named:

- The functional timing model reads the `scan_out` ports against `apb_clk` at
  -0.238 ns at slow, where flat timing has +0.598 ns, because a crossing bound
  cannot take the block's clock insertion out of the model's arcs (run record
  Views: timing models against flat timing). Time those ports on the netlist
  with its SPEF at the chip level.
- Metal fill and the density rules, capture patterns and ATPG, glitch power
  and current density on signal nets were not run (Integration notes, Not
  run).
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
make view-correlation  # timing models against flat timing at slow and fast
make signoff    # GDS and views, the whole sign-off, then the project's own checks
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
