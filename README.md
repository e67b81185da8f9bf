# Lodos-LCE

Lodos-LCE is the lossless palette and DPCM pixel encoder of a machine-vision
camera link SoC. It takes eight 8-bit RGB pixels a cycle at 126 MHz on a
192-bit valid/ready stream, codes them in two slice engines (median-edge
prediction with adaptive Rice codes, a 16-colour palette, or raw, whichever is
shortest for each group of four pixels) and sends one CRC-protected packet for
each line on a 256-bit stream. It is one flat level, `lce`, on IHP SG13G2 with
a yield-approved subset of the standard cells and fourteen 512x64 SRAMs.

![Routed layout](doc/images/lce_routed.png)

**Release 1.5** is commit 547c6a9. It is release 1.4's routed layout r10
changed by a metal-only ECO (layout m3) to register interface revision 3,
which adds APB_ERROR at 0x028 with the sticky transfer-error flag FAILED and
ID 4C434503 (interface specification, Registers). Every cell stays where r10
has it, fill included: the masks of Metal1 to Metal5 and Via1 to Via4
change, and TopVia1, TopMetal1, TopVia2 and TopMetal2 stay. From a fresh
clone with an empty build folder, `make signoff SIGNOFF_ARGS=--release` at
that commit (run s16) rebuilt r10 exactly, ran the ECO on it and gave
SIGNOFF PASS on `lce` (31 passed) and on the ECO's configuration `lce_eco`
(32 passed), record 16 of 16 in both, with every
own check passing on both layouts. The runs before it, s14 and s15
(`--record`, from a fresh clone), renewed runs/signoff.csv.

What changed, in the plan's section Metal-only ECO of release 1.5, the design
review's Release 1.5 ECO review table (M1 to M6, N1 to N8) and the run record
Metal-only ECO, release 1.5:

- The frozen design is release 1.4: rtl/, constraints/, design.json, the
  layout stages in flow/ and the synthesis script are as they were, and
  `make` builds r10 exactly (final DEF 0eb4dda8). The RTL, testbench and
  model changes are eco/rtl.patch, eco/tb.patch and eco/model.patch, applied
  to copies under build/eco; the fault `registers_on_revision_2` leaves the
  RTL patch out and the registers run fails.
- The equivalence checker lists the changed register inputs (apb_pslverr,
  apb_prdata[0]) and the new register; eco/spare_logic.sv gives their new
  next states from release 1.4's, mapped by synthesis onto 19 spare gates,
  and FAILED is the spare flip-flop of group 70 on an apb_clk leaf of seven
  sinks, a leaf of the apb_rst_n tree and chain 15, now of 490 flops.
- The 55 nets whose pins changed are routed in a scratch session with every
  other net held as special wiring, and spliced into the patched DEF; sign-off
  counts exactly those 55 as rerouted, with no cell added, removed or moved.
  doc/images/lce_eco_spares.png shows the used spares and the rerouted nets.

| Target | Specification or bar | Measured, release 1.5 (ECO layout m3) | Run |
|---|---|---|---|
| Sign-off of release 1.4's layout, `lce` | SIGNOFF PASS, r10 rebuilt exactly | PASS, 31 passed, final DEF 0eb4dda8 | s16 |
| Sign-off of the ECO, `lce_eco` | SIGNOFF PASS, record renewed | PASS, 32 passed, record 16 of 16 (renewed by s15) | s16 |
| Cells added, removed, moved | 0 each, as goals | 0, 0, 0 (and 0 resized) | s16 (frozen, goals) |
| Frozen | ports, placement, base_layers, pins, pin_order, outline; TopVia1, TopMetal1, TopVia2, TopMetal2 | 10 of 10 items, 0 changes | s16 (frozen) |
| Rerouted nets | each one beyond the patch's own listed with its cause | 55, every one a net whose pins the ECO changed (20 new); none beyond | s16 (frozen), m3 (compare) |
| Clock and reset nets changed | one apb_clk leaf, one apb_rst_n leaf | clknet_leaf_42_apb_clk (7 sinks), reset_u_reset_sync_apb_1594_net (7 loads) | m3 |
| pix_clk setup, slow | at least +0.50 ns | +0.632 ns | s16 |
| Hold, no hold buffer added | at least +0.150 ns slow, +0.014 ns fast | +0.214 ns slow, +0.048 ns fast (removal of a synchronizer's first stage in shift; data hold +0.250 and +0.064 ns); 287 hold buffers, as r10 | s16 |
| apb_clk, shift, recovery, removal | met | met in every item; recovery +1.330 ns at slow; removal +0.388 ns func, +0.048 ns shift at fast | s16 |
| FAILED's own slack | given | setup +7.548 ns at slow; hold +0.297 ns at fast, +0.212 ns at its scan input, +0.246 ns into the next flop's | m3 (finish) |
| Equivalence | ECO netlist equal to the patched synthesis and RTL | 11,956 of 11,956 registers against the synthesis; against the RTL 11,923 proved, 33 on 64 random runs of 20,000 cycles | s16 (equiv, rtl) |
| Scan | shift through every chain, FAILED in the apb_clk chain | 16 chains in 829 cycles, chain 15 of 490 flops | s16 (scan-shift) |
| Spares | used ones listed, the rest tied with open outputs, none moved | 20 used in 5 groups, the rest held | s16 (check-spares) |
| Register interface revision 3 | registers run on the patched bench; fails on revision 2 | passes; fault registers_on_revision_2 fails it | s16 (bench, faults) |
| Power | at most 169.9 mW | 167.41 mW | s16 (goals) |
| Static IR drop, current density | 3% per rail; LEF DC limits | 0.126% VDD, 0.132% VSS; 41.7% of the Metal1 limit | s16 |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules); extra rules: 862 rules, 0 markers | s16, x6 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% lines, 99.7% branches; 30 of 30, 20 of 20 | s16 |
| Hand-off views | built and correlated | setup within 7 ps of flat timing; output hold model pessimistic by 53 to 154 ps | eco-view-correlation on m3 |

Release 1.4's open items below stay open in release 1.5. A metal-only change
cannot move the slow register skew of 0.213 ns (sign-off's reading on m3 is
0.209 ns), and none of the others was taken up. Open or not run for release
1.5 itself:

- One spare (group 69's or3_2) has its output pin covered by r10's wires and
  is barred, so the three or3_2 come from three groups up to 330 um away.
- Nets whose pins changed are rerouted whole, so Metal5 and Via4 change with
  the one tapped net that had Metal5 in r10 (apb_pwdata[0]).
- The tiehi of each group can never serve, since joining a cell whose pins
  are all open counts as a cell added (review N7).
- The scratch route is not timing-driven; timing is judged after the splice.

**Release 1.4** is commit 5fa747a. It is a new base layout, every layer new,
of release 1.3's function, with register interface revision 2 now in the RTL
(interface specification, Registers). The outline, pins and pin order, macro
places, clocks, modes and port budgets are unchanged. From a fresh clone with
an empty build folder, `make signoff SIGNOFF_ARGS=--release` at that commit
(run s12) gave SIGNOFF PASS (31 passed, record 16 of 16), with every own check passing, and
rebuilt layout r10 exactly. The run before it, s11 (`--record`, from a fresh
clone at dd70aad), renewed runs/signoff.csv.

What changed, in the plan's section Base layout of release 1.4, the design
review's Base 1.4 review table (B1 to B12) and the run record Release 1.4:

- Revision 2 is in rtl/ and model/, and the testbench is the locked one. The
  release 1.3 patches and its `lce_eco` configuration retired; the fault
  `registers_on_revision_1` now reverts the change in a copy, and the
  registers run fails on it.
- Reset trees. A stage after global placement takes the 2,057 buffers off the
  four reset synchronizers' nets and builds each tree from the floorplan:
  pix_rst_n's root at the middle of the clock trunk, a buffer above each clock
  strip on the trunk line, and loads halved by position into parts of at most
  eight. A reset pin is at most 6 buffers from its synchronizer (release 1.2:
  39), no hold buffer lands on a reset net, and recovery at slow is +1.330 ns.
  doc/images/lce_reset_trees.png shows the trees.
- Clock. One tap below the trunk's middle buffer feeds one tree for every
  register, in place of five strip taps padded at fast; the strips keep their
  falling-edge inverters and their early SRAM nets, whose lead grew to 0.25 ns
  at fast. The in_data capture gate's clock moves up the tree to the
  registers' mean, which took the hold buffers from 545 to 287.
- Spare cells. 126 groups of 28 cells (the register patch's master mix, a
  flip-flop with its clock tied, a tiehi and seven tielo) stand on a 175 um
  checkerboard, moved to the least crowded bins, 2.64% of the cell area, every
  row site within 168.4 um; `make check-spares` holds them.
  doc/images/lce_spares.png shows them.
- A unit bench of the clock-domain bridge kills one of the two seed-2
  survivors; its other finding corrected the interface specification (B12).

| Target | Specification | Measured | Run |
|---|---|---|---|
| pix_clk setup, slow 1.08 V 125 C | met at 7.936 ns; at least +0.50 ns (release 1.3) | +0.631 ns | s12 |
| hold, slow and fast | met; at least +0.150 ns slow and +0.014 ns fast | +0.212 ns slow, +0.047 ns fast (removal of a synchronizer's first stage in shift; data hold +0.063 ns) | s12 |
| Reset trees | at most 10 buffers, no hold buffer on a reset net | 6 (pix_rst_n), 3, 3 and 2; no hold buffer on the trees or the port nets | s12 (reset-report) |
| Recovery, removal | recovery at slow at least +0.724 ns; removal met at fast, both modes | recovery +1.330 ns; removal +0.388 ns func, +0.047 ns shift | s12 |
| pix_clk register skew | at most 0.20 ns slow, 0.15 ns fast | **0.213 ns slow (missed)**, 0.105 ns fast | s12 (clock-report) |
| pix_clk mean insertion | at most 2.0 ns at slow | 1.896 ns | s12 (clock-report) |
| Hold buffers | at most 400; under 2% of cell area | 287, 0.17% | s12 (check-hold-buffers) |
| Spare cells | every row site within 200 um; 1% to 3% of cell area; approved, own ties, outputs open, no chain, not moved | 126 groups, farthest site 168.4 um, 2.64%, all held | s12 (check-spares) |
| apb_clk 50 MHz | met | met in every setup and hold item | s12 |
| scan shift 25 MHz | met | +8.647 ns setup, +6.607 ns reset recovery, +0.047 ns hold (fast) | s12 |
| Uncertainty, derates | 0.25 ns setup, 50 ps hold, 5% OCV | in both modes' SDC; sdc check 21 of 21 | s12 |
| Port budgets | in_ 3.2 ns, out_ 4.0 ns, APB 9 ns | constrained 19 of 19, skew at port registers 0.106 ns worst (func, slow) | s12 |
| Register interface revision 2 | errors on unmapped offsets and read-only writes, ID 4C434502 | bench run registers passes, and fails on revision 1 (fault) | s12 (bench, faults) |
| Equivalence | final netlist equal to the synthesis and the RTL | against the synthesis: 11,955 registers, 294 outputs and 3,976 macro inputs proved; against the RTL: 11,923 registers proved, 32 on 64 random runs of 20,000 cycles | s12 (equiv, rtl) |
| Power | at most 169.9 mW (release 1.0, as a goal) | 167.55 mW, clock network 26.55 mW | s12 (goals) |
| Static IR drop | 3% per rail | 0.126% VDD, 0.132% VSS | s12 |
| Current density | technology LEF DC limits | worst 41.7% of the Metal1 limit | s12 (check-current-density) |
| Outline | 3:2, 63% starting utilization, fixed at RTL freeze | die 2,971.68 x 1,999.62 um (5,942,231 um2, the specification's goal) | s12 (goals) |
| North edge | both buses in bit order within 1.6 mm | 456 pins over 1,532 um | s12 (check-pins) |
| Signals Metal1 to Metal5, TopMetal2 empty | | routing check passed; no TopMetal2 shape | s12 (routing, check-top-metal) |
| DRC, LVS | clean, no waiver | 0 and 0 (590 rules); with the extra rules 862 rules, 0 markers | s12, x5 |
| Approved cells | no removed cell in netlist or GDS | every master approved (85,675 instances of 32 masters) | s12 (check-masters) |
| Cells | planned 70,472 at NUM_ENGINES = 2 (first synthesis); ceiling 141,000 | 70,419 synthesized, 85,661 placed with the tree, repair, tie and spare cells | s12 |
| Throughput | at least 7.5 pixels a cycle | 8.000 (bench run workload) | s12 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines, 99.7% branches; mutants 30 of 30, control 20 of 20 | s12 |
| Hand-off views | built and correlated | setup within 7 ps of flat timing; output hold model pessimistic by 53 to 118 ps | view-correlation on r10 |

Open or not run, with the reasons in the documents named:

- pix_clk register skew at slow is 0.213 ns against 0.20. One copy of a
  falling-edge inverter that the tree builder made drives a leaf of eight
  line-store registers 22 ps ahead of every other leaf; without it the skew
  would be 0.191 ns. Five tree structures were tried: forbidding the copies
  made the rest worse, and a buffer behind every copy's registers (trial u8,
  after the release) reached 0.206 ns at slow but 0.124 ns at fast, with
  other falling-edge leaves now the latest (run record Release 1.4).
- The metal-only ECO that the spares serve was not run in release 1.4; release
  1.5 ran it (review B4, B5 and the Release 1.5 ECO review).
- The reset assertion window (B11) is stated from the constraints, not
  simulated with delays.
- One seed-2 mutant of the clock-domain bridge survives: the configuration
  acknowledge sent before the commit window ends only brings the next set
  forward, which no stated outcome bounds, and the equivalence checker finds
  it different, so there is no proof (Verification notes).
- Output hold in both timing models is pessimistic by 53 to 118 ps against
  flat timing, since a model gets no clock reconvergence credit, and keeps
  54 ps at fast (run record Views: timing models against flat timing).
- Spare groups avoid crowded bins by pin density, not by the router's map.
- Metal fill and the density rules, capture patterns and ATPG, glitch power
  and current density on signal nets were not run (Integration notes, Not
  run).
- The drop along a macro's supply stripes inside the macro is not analysed,
  and neither is the split of its current between VDD! and VDDARRAY! (plan,
  Power grid).
- Recovery after a long out_ready stall is slow (Verification notes).

**Release 1.3** is commit 84443a9 (run s10: SIGNOFF PASS on `lce` and on the
register ECO `lce_eco`). It changed release 1.2's routed layout by a
functional ECO to register interface revision 2; the run record Register ECO,
release 1.3 has the figures. **Release 1.2** is commit 7610b21 (run s8:
SIGNOFF PASS, 31 passed). Each is rebuilt from its own commit: `make signoff`
in a clone checked out there builds that release's layouts and signs them off
(at 84443a9, release 1.2's layout and then the ECO on it).

Release 1.4 is rebuilt from its own commit, 5fa747a, by `make signoff` in a
clone checked out there. At release 1.5's commit its sources are unchanged, so
`make` still builds r10 exactly and `make signoff` signs it off as `lce`
before the ECO.

Runs are described in runs/, where the run table gives the commit of each.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f gives the order |
| tb/ | self-checking top-level testbench, scan shift and four-state benches |
| model/ | reference model of the encoder and a decoder, with self-tests |
| tests/ | test inputs written by the project (cases/), the damaged inputs that each own check was seen to fail on (faults/), the one-engine bench and the bridge's unit bench |
| constraints/ | SDC for the modes func and shift |
| flow/ | layout stages from floorplan to fill, their settings and the pin order |
| scripts/ | approved cell subset, the project's own checks, GDS merge, pictures |
| eco/ | the metal-only ECO of release 1.5: RTL, testbench and model patches, the change on spare cells, its bindings, plan, layout, routing and comparison scripts; eco/cases: the register transfers that the model writes (revision 2 for the locked testbench, revision 3 for the patched one) |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | plan, interface specification, design review, verification and integration notes |
| runs/ | run table and records |

## Building

The machine needs the ihp-sg13g2 kit under `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the team's tools listed in tools/README.rst, and the `signoff`
command, which is the project's sign-off.

```
make            # approved cells, synthesis, layout to GDS, pictures, and the
                # ECO layout of release 1.5 with its GDS and pictures
make ci         # the test command (.ci/run calls it): model tests; the
                # bridge's unit bench; sign-off's lock, design, bench, mutants
                # and coverage; master check; equivalence; layout through
                # routing and the ECO stage; floorplan check; early sign-off on
                # the placed design; sign-off's constraint, layout and timing
                # checks on the routed layout; equivalence of the routed
                # netlist; the ECO through its route and the equivalence of
                # its netlist, and sign-off's bench on the patched copy
                # (28 minutes at 547c6a9)
make views      # hand-off views in build/lce/views: GDS, abstract LEF, Liberty
                # per mode and SPEF per corner, self-contained SDC per mode and
                # corner, netlist, DEF, pin order, approved-list script
make view-correlation  # timing models against flat timing, both modes, every corner
make eco-layout # release 1.5's metal-only ECO on r10, in build/eco/layout
make signoff    # GDS, views and pictures, the whole sign-off of lce and the
                # project's own checks on r10, then the same for the ECO
                # layout under lce_eco
make extra-drc  # the kit's extra DRC rules on the GDS (over an hour)
```

Results go to build/, which is kept out of the repository. Only SIGNOFF PASS
from the sign-off command, with the own checks passing, signs the block off.
