# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

The block is **signed off**: on the layout of run r3, `make signoff` (run s2)
gave SIGNOFF PASS, 31 checks passed and 3 not applicable (frozen, rebuilt,
levels: no ECO, no committed views, no hardened partition), and every one of
the project's own checks after it passed. The RTL is frozen at commit
d19bc19. The own checks are described in the Verification notes in doc/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns | +0.398 ns | s2 |
| hold, slow and fast | met | +0.186 ns slow, +0.060 ns fast | s2 |
| apb_clk 50 MHz | met | met in every setup and hold item, which cover both clocks | s2 |
| scan shift 25 MHz | met | +8.63 ns setup, +0.186 ns hold at slow | s2 |
| Uncertainty, derates | 0.25 ns setup, 50 ps hold, 5% OCV | in both modes' SDC; sdc check 21 of 21 | s2 |
| Port budgets | in_ 3.2 ns, out_ 4.0 ns, APB 9 ns | constrained 19 of 19, skew at port registers 0.072 ns worst | s2 |
| Hold buffers | under 2% of cell area | 1.30% (2,175 buffers) | s2 (check-hold-buffers) |
| Static IR drop | 3% per rail | 0.108% VDD, 0.110% VSS, at 172.9 mW | s2 |
| Current density | technology LEF DC limits | worst 37.7% of the Metal1 limit | s2 (check-current-density) |
| Outline | 3:2, 63% starting utilization | core 2,910.24 x 1,939.14 um, die 2,971.68 x 1,999.62 um (5,942,231 um2); 63.0% at placement | r3 |
| North edge | both buses in bit order within 1.6 mm | 456 pins over 1,532 um | s2 (check-pins) |
| Signals Metal1 to Metal5, TopMetal2 empty | | routing check 0 nets above Metal5; no TopMetal2 shape | s2 (routing, check-top-metal) |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules; extra rules off, see below) | s2 |
| Approved cells | no removed cell in netlist or GDS | every master approved | s2 (check-masters) |
| Cells | planned 70,472 at NUM_ENGINES = 2 (first synthesis, replacing the 105,000 estimate); ceiling 141,000 | 70,472 synthesized | s2 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload) | s2 |
| Coverage, mutants | 90% lines and branches | 100% lines, 99.7% branches; mutants 30 of 30, control 16 of 20 | s2 |

Runs r1 to r3, s1 and s2 are described in runs/, where the run table gives
the commit of each. r3, s1 and s2 come from the layout of commit e52ae77 on
the frozen RTL, and s1 and s2 gave the same figures. The DRC of s2 ran the
kit's standard rule deck in full. It left out the optional extra rules, which
run on a single core and which the sign-off command's release run also leaves
out at this size, and the density rules, which are judged after metal fill
(the block has none, and the chip level fills). The SRAM macros are black
boxes to DRC and LVS.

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
                # and SPEF for each corner, netlist, DEF, SDC
make signoff    # GDS and views, the whole sign-off, then the project's own checks
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
