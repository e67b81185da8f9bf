# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

The block is **not signed off**. The whole sign-off has not been run yet; the
table gives what has been measured so far, and signoff/pending and tb/pending
list every open item.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns | +0.307 ns after routing (router's own extraction) | r2 |
| hold, slow and fast | met | +0.233 ns slow, +0.077 ns fast (router's estimate) | r2 |
| apb_clk 50 MHz, shift 25 MHz | met | shift: +6.17 ns setup, +0.077 ns hold | r2 |
| Hold buffers | under 2% of cell area | 1.61% (2,693 buffers) | r2 |
| Router DRC, antennas | none | 0 and 0 | r2 |
| Cells | about 105,000 (estimate) | 70,486 synthesized at NUM_ENGINES = 2 | r2 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload, in sign-off's bench check) | bench |
| Static IR drop | 3% per rail | not yet measured | |
| Outline | 3:2, 63% starting utilization | 3,200 x 2,130 um core, 53% (fixed at RTL freeze) | r2 |
| Signals Metal1 to Metal5, TopMetal2 empty | | held by the layout settings | r2 |

Run r2 is described in runs/. Figures marked as the router's come from the
layout tool's own extraction and timing, not from the sign-off command.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f gives the order |
| tb/ | self-checking top-level testbench and its open items (tb/pending) |
| model/ | reference model of the encoder and a decoder, with self-tests |
| tests/cases/ | test inputs written by the project (model cases, a bad netlist) |
| constraints/ | SDC for the modes func and shift |
| flow/ | layout stages from floorplan to fill, their settings and the pin order |
| scripts/ | approved cell subset, master check, floorplan check, GDS merge, pictures |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | sign-off configuration, the specification's locked limits and the open items |
| doc/ | plan, interface specification, design review |
| runs/ | run table and records |

## Building

The machine needs the ihp-sg13g2 kit under `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the team's tools listed in tools/README.rst, and the `signoff`
command, which is the project's sign-off.

```
make            # approved cells, synthesis, layout to GDS, pictures
make ci         # the test command: model tests, sign-off's lock, design and bench
                # checks, master check, equivalence, layout, floorplan check,
                # early sign-off on the placed design
make signoff    # the whole sign-off
```

Results go to build/, which is kept out of the repository.
