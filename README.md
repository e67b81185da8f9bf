# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

**Release 1.3** is commit 84443a9. It is release 1.2's routed layout with one
functional ECO: register interface revision 2, in which a read or write at a
word offset without a register, and a write to a read-only register, end with
apb_pslverr high, and ID reads 4C434502 (interface specification, Registers and
Register interface revisions). No port, register or flip-flop was added. From a
fresh clone with an empty build folder, `make signoff SIGNOFF_ARGS=--release` at
that commit (run s10) rebuilt release 1.2's layout exactly, ran the ECO on it,
and gave SIGNOFF PASS on both configurations: `lce` (release 1.2, unchanged,
31 passed, record 16 of 16) and `lce_eco` (release 1.3, 32 passed, record 16
of 16, frozen 7 of 7), with every own check passing on both layouts. The run before it, s9, wrote the ECO's rows of runs/signoff.csv.

How the ECO was made, in the plan's Register ECO section, the design review's
Register ECO review table and the run record Register ECO, release 1.3:

- Release 1.2's RTL, constraints, layout scripts and settings are untouched,
  so make rebuilds its database exactly. The change is a patch in eco/ that
  make applies to a copy of the RTL under build/eco, with patches to copies of
  the testbench and the reference model.
- The patched copy is synthesized with release 1.2's script. The equivalence
  checker, with registers paired by name, finds the three register inputs
  whose function changed (apb_pslverr, apb_prdata bits 0 and 1), and release
  1.2's netlist with their new cones in place is proved equal to the patched
  synthesis before the layout is touched. A structural comparison had flagged
  7,939 inputs, because the flat synthesis restructures widely.
- The ECO stage (`make eco-layout`) copies the three cones into release 1.2's
  routed database as 55 cells and one input buffer, removes the 17 old gates
  left driving nothing, legalizes the new cells with every start cell locked
  (within 13.7 um of their targets), puts back every fill cell that they do not
  cover, and routes the changed nets incrementally. Sign-off's frozen check
  holds ports, pins, pin order, outline, clock tree and placement to release
  1.2: no start cell moved or resized, 56 cells added, 17 removed (listed
  with their reason) and 137 nets rerouted.
- The patched bench judges every transfer by revision 2's rules and adds a
  run, registers, which fails on revision 1 through the configuration's fault.
- `make signoff` runs both configurations. Release 1.3's hand-off views come
  from the ECO database (`make eco-views`), and release 1.2's can still be
  built (`make views`). CI runs the patched bench and the ECO stage.

The ECO's new cells, highlighted in the register block, are in
doc/images/lce_eco_patch.png.

| Target | Specification | Measured (lce_eco) | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns; within 10 ps of s8 or better | +0.619 ns setup (s8: +0.612), +0.725 ns reset recovery | s10 |
| hold, slow and fast | met; within 10 ps of s8 or better | +0.189 ns slow (s8: +0.181), +0.013 ns fast (s8: +0.014) | s10 |
| apb_clk 50 MHz | met | met in every setup and hold item; worst APB input setup 6.22 ns at slow through the new decode | s10, view correlation |
| scan shift 25 MHz | met | +8.635 ns setup, +6.099 ns reset recovery, +0.013 ns hold (fast) | s10 |
| Uncertainty, derates | 0.25 ns setup, 50 ps hold, 5% OCV | in both modes' SDC; sdc check 21 of 21 | s10 |
| Port budgets | in_ 3.2 ns, out_ 4.0 ns, APB 9 ns | constrained 19 of 19, skew at port registers 0.150 ns worst (func, slow) | s10 |
| Frozen layout | ports, pins, pin order, outline, clock tree and placement of release 1.2 | all unchanged; 0 cells moved or resized, 17 removed (listed), 56 added (at most 112), 137 nets rerouted (at most 274) | s10 (frozen, goals) |
| Register interface revision 2 | errors on unmapped offsets and read-only writes, ID 4C434502 | bench run registers passes, and fails on revision 1 | s10 (bench, faults) |
| Equivalence | ECO netlist equal to the patched synthesis and RTL | against the synthesis: 11,955 registers, 294 outputs and 3,976 macro inputs proved; against the RTL: 11,922 registers proved, 33 on 64 random runs of 20,000 cycles | s10 (equiv, rtl) |
| Hold buffers | under 2% of cell area | 0.15% (252 buffers) | s10 (check-hold-buffers) |
| Power | at most 169.9 mW (release 1.0, as a goal) | 169.27 mW, clock network 28.40 mW | s10 (goals) |
| Static IR drop | 3% per rail | 0.122% VDD, 0.113% VSS | s10 |
| Current density | technology LEF DC limits | worst 49.1% of the Metal1 limit | s10 (check-current-density) |
| Outline | 3:2, 63% starting utilization, fixed at RTL freeze | die 2,971.68 x 1,999.62 um (5,942,231 um2, the specification's goal), unchanged | s10 (goals, frozen) |
| North edge | both buses in bit order within 1.6 mm | 456 pins over 1,532 um | s10 (check-pins) |
| Signals Metal1 to Metal5, TopMetal2 empty | | routing check passed; no TopMetal2 shape | s10 (routing, check-top-metal) |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules); with the extra rules 862 rules, 0 markers | s10, x4 |
| Approved cells | no removed cell in netlist or GDS | every master approved (83,399 instances of 33 masters) | s10 (check-masters) |
| Cells | planned 70,472 at NUM_ENGINES = 2 (first synthesis); ceiling 141,000 | 70,419 in the patched synthesis; the layout is release 1.2's with 56 cells added and 17 removed | s10 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload) | s10 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.7% branches; mutants 30 of 30, control 20 of 20 | s10 |

Open or not run, with the reasons in the documents named:

- The base layout has no spare cells, so a change after mask release needs
  all layers, not a metal-only ECO (plan, Register ECO).
- The worst hold is 13 ps at fast, on in_data[21] into its beat register, a
  path that the ECO did not change; in release 1.2 it was 14 ps on a scan
  link. The 1 ps shift was not traced (run record Register ECO, release
  1.3).
- Output hold in both timing models is pessimistic by 55 to 79 ps against
  flat timing, since a model gets no clock reconvergence credit, and keeps
  10 ps at fast (run record Views: timing models against flat timing).
- The strips are balanced at fast only; pix_clk register skew at slow is
  0.371 ns. The reset trees are still the placement stage's, up to 39
  buffers deep (run record Release 1.2).
- Two mutants of a second draw (seed 2) in the clock-domain bridge survive,
  argued to change no stated outcome but not proved so (Verification notes,
  Register interface revision 2).
- What STATUS reads between a pixel reset and the next snapshot is stated
  but has no test of its own (design review, E10).
- Metal fill and the density rules, capture patterns and ATPG, glitch power
  and current density on signal nets were not run (Integration notes, Not
  run).
- The drop along a macro's supply stripes inside the macro is not analysed,
  and neither is the split of its current between VDD! and VDDARRAY! (plan,
  Power grid).
- Recovery after a long out_ready stall is slow (Verification notes).

**Release 1.2** is commit 7610b21 (run s8: SIGNOFF PASS, 31 passed, record 16
of 16). It designed the pix_clk tree from the floorplan, cut the hold buffers
from 1,639 to 252 and gave every tied pin its own tie cell; the run record
Release 1.2 has the changes and their figures.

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
| eco/ | the register ECO of release 1.3: patches to the RTL, testbench and model, the patch search and the layout stage |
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
                # routed layout; equivalence of the routed netlist; then the
                # register ECO: the patched model's tests, the ECO stage on
                # that layout, equivalence of its netlist with the patched RTL,
                # and lce_eco's lock, design and bench (about 31 minutes)
make views      # release 1.2's hand-off views in build/lce/views: GDS, abstract LEF, Liberty
                # per mode and SPEF per corner, self-contained SDC per mode and
                # corner, netlist, DEF, pin order, approved-list script
make view-correlation  # timing models against flat timing, both modes, every corner
make eco-layout # release 1.3: the register ECO on release 1.2's routed database,
                # in build/eco (patched copies, patched synthesis, the patch's
                # proof, the ECO layout); eco-gds, eco-views, eco-checks follow
make signoff    # both releases' GDS and views, the whole sign-off of lce and
                # lce_eco, then the project's own checks on both layouts
make extra-drc  # the kit's extra DRC rules on the ECO's GDS (over an hour)
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
