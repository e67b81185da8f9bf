# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

The RTL is frozen at commit d19bc19. On the layout of run r3 the whole
sign-off (run s1, recorded in runs/signoff.csv) passed 29 of its 30 checks;
the one that failed, structure, wanted the unread APB inputs listed, which
they now are, and that check passes on its own rerun. A whole sign-off that
ends in SIGNOFF PASS has not been run since, so the block is **not yet signed
off**. The project's own checks, which `make signoff` runs after the command,
are described in the Verification notes in doc/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns | +0.398 ns | s1 |
| hold, slow and fast | met | +0.186 ns slow, +0.060 ns fast | s1 |
| apb_clk 50 MHz | met | met (worst setup over both clocks +0.398 ns) | s1 |
| scan shift 25 MHz | met | +8.63 ns setup, +0.186 ns hold at slow | s1 |
| Uncertainty, derates | 0.25 ns setup, 50 ps hold, 5% OCV | in both modes' SDC; sdc check 21 of 21 | s1 |
| Port budgets | in_ 3.2 ns, out_ 4.0 ns, APB 9 ns | constrained 19 of 19, skew at port registers 0.072 ns worst | s1 |
| Hold buffers | under 2% of cell area | 1.30% (2,175 buffers) | r3 |
| Static IR drop | 3% per rail | 0.108% VDD, 0.110% VSS, at 172.9 mW | s1 |
| Current density | technology LEF DC limits | worst 37.7% of the Metal1 limit | check-current-density on s1 |
| Outline | 3:2, 63% starting utilization | core 2,910.24 x 1,939.14 um, die 2,971.68 x 1,999.62 um (5,942,231 um2); 63.0% at placement | r3 |
| North edge | both buses in bit order within 1.6 mm | 456 pins over 1,532 um | check-pins |
| Signals Metal1 to Metal5, TopMetal2 empty | | routing check 0 nets above Metal5; no TopMetal2 shape | s1, check-top-metal |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules; extra rules off, see below) | s1 |
| Approved cells | no removed cell in netlist or GDS | every master approved | check-masters |
| Cells | about 105,000 (estimate) | 70,472 synthesized at NUM_ENGINES = 2, the largest setting | s1 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload) | s1 |
| Coverage, mutants | 90% lines and branches | 100% lines, 99.7% branches; mutants 30 of 30, control 16 of 20 | s1 |

Runs r1 to r3 and s1 are described in runs/, where the run table gives the
commit of each. r3 and s1 come from the layout of commit e52ae77 on the frozen
RTL. The DRC of s1 ran the kit's standard rule deck in full but left out its
optional extra rules, which run on a single core and were left out for run
time at this size, and the density rules, which are judged after metal fill:
the block has none, and the chip level fills. The SRAM macros are black boxes to DRC and LVS.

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
                # equivalence; layout through routing; floorplan check; early
                # sign-off on the placed design; flow gate; equivalence of the
                # routed netlist
make views      # hand-off views in build/lce/views: GDS, abstract LEF, Liberty
                # and SPEF for each corner, netlist, DEF, SDC
make signoff    # GDS and views, the whole sign-off, then the project's own checks
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
