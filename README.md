# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

**Release 1.2** is commit 7610b21. From a fresh clone with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` at that commit (run s8) rebuilt
the block from RTL to GDS, and the sign-off command's release run gave
SIGNOFF PASS (31 checks passed, record 16 of 16; frozen, rebuilt and levels
not applicable: no ECO database, no committed views, no hardened partition),
with nothing open, and every one of the project's own checks after it
passed. The run before it, s7, wrote runs/signoff.csv on the same layout
(r9). The RTL
and the testbench did not change since release 1.1 (commit 3c4b7b1). The own
checks are described in the Verification notes in doc/, and the tools that
the flow needs beside the `signoff` command in tools/README.rst.

Changes since release 1.1, in the run record Release 1.2 and the design
review's Clock structure review table:

- The pix_clk tree is designed from the floorplan (plan, Clocks and resets,
  Clock distribution): a root at the port, a trunk along the north band's
  south edge, a branch and a tap for each of the five strips between the
  SRAM columns, a tree from the tree builder in each strip, one copy of the
  falling-edge inverter a strip, and early buffers that clock the SRAMs 0.13
  to 0.17 ns ahead at fast. The strips are balanced at the fast corner behind
  the tree and again on the global routes. The plan was reviewed before it
  was built, and the table keeps the 13 findings.
- Hold repair behind the tree and on the global routes pads only the ends
  that miss its margin. With the new tree, hold buffers fell from 1,639 to
  252, and the worst hold at sign-off from 81 to 14 ps at fast. Most of the
  saving is the repair's: r8's tree with the new repair took 346 (run t5).
- The tree builder's slew aim is 250 ps, so most leaves are buf_4. The clock
  network takes 28.4 mW at sign-off (33.6 mW in release 1.1), total power is
  169.3 mW against the 169.9 mW goal, and the clock cells take 44,308 um2
  (53,360 um2).
- Every tied pin has a tie cell of its own beside it, and no constant net
  carries a buffer or an inverter (`make check-tie-nets`). The ECO stage's
  tie-tree upsizing is gone.
- The recovery path's loss in release 1.1 was traced to a chain of seven
  buf_2 in the reset tree and to the falling-edge flops being clocked early.
  With the falling-edge registers balanced in their strips, worst recovery is
  +0.724 ns (release 1.1: +0.256 ns).
- New reports: `make clock-report` gives insertion and skew per clock,
  corner and sink kind with the tree's cells, and `make hold-classes` breaks
  the hold buffers down by endpoint class with their cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns | +0.612 ns setup, +0.724 ns reset recovery | s8 |
| hold, slow and fast | met | +0.181 ns slow, +0.014 ns fast | s8 |
| apb_clk 50 MHz | met | met in every setup and hold item, which cover both clocks | s8 |
| scan shift 25 MHz | met | +8.628 ns setup, +6.092 ns reset recovery, +0.014 ns hold (fast) | s8 |
| Uncertainty, derates | 0.25 ns setup, 50 ps hold, 5% OCV | in both modes' SDC; sdc check 21 of 21 | s8 |
| Port budgets | in_ 3.2 ns, out_ 4.0 ns, APB 9 ns | constrained 19 of 19, skew at port registers 0.150 ns worst (func, slow) | s8 |
| Hold buffers | under 2% of cell area | 0.15% (252 buffers) | s8 (check-hold-buffers) |
| Power | at most 169.9 mW (release 1.0, as a goal) | 169.27 mW, clock network 28.40 mW | s8 (goals) |
| Static IR drop | 3% per rail | 0.122% VDD, 0.113% VSS, at 169.3 mW | s8 |
| Current density | technology LEF DC limits | worst 49.1% of the Metal1 limit | s8 (check-current-density) |
| Outline | 3:2, 63% starting utilization, fixed at RTL freeze | die 2,971.68 x 1,999.62 um (5,942,231 um2, the specification's goal); 63.5% at placement | s8 (goals, check-floorplan) |
| North edge | both buses in bit order within 1.6 mm | 456 pins over 1,532 um | s8 (check-pins) |
| Signals Metal1 to Metal5, TopMetal2 empty | | routing check passed; no TopMetal2 shape | s8 (routing, check-top-metal) |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules); with the extra rules 862 rules, 0 markers | s8, x3 |
| Approved cells | no removed cell in netlist or GDS | every master approved | s8 (check-masters) |
| Cells | planned 70,472 at NUM_ENGINES = 2 (first synthesis); ceiling 141,000 | 70,893 synthesized | s8 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload) | s8 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.7% branches; mutants 30 of 30, control 20 of 20 | s8 |

Open or not run, with the reasons in the documents named:

- The worst hold is 14 ps at fast, on a scan link in functional timing,
  thinner than before because repair no longer pads ends that meet its
  margin (run record Release 1.2).
- Output hold in both timing models is pessimistic by 55 to 79 ps against
  flat timing, since a model gets no clock reconvergence credit, and keeps
  10 ps at fast (run record Views: timing models against flat timing).
- The strips are balanced at fast only; pix_clk register skew at slow is
  0.371 ns. The reset trees are still the placement stage's, up to 39
  buffers deep (run record Release 1.2).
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
