Lodos-LCE plan
==============

Lodos-LCE is the lossless palette and DPCM encoder of the camera link SoC. It
takes eight pixels a cycle at 126 MHz, codes them in two slice engines and
sends one packet for each line. It is one flat level, ``lce`` (top module
``lce_top``), on IHP SG13G2 with the approved cell subset and fourteen
512x64 single-port SRAMs. What the ports and registers do is in the Lodos-LCE
interface specification.

Units and interfaces
--------------------

=================== ============================ ===========================================
Unit                Module                       Function
=================== ============================ ===========================================
input stage         lce_input                    beat register, markers, counters, in_ready,
                                                 configuration, group and neighbour forming
line store          lce_line_store               banks A and B, lanes W0 W1 W2 (6 macros)
slice engine        lce_engine                   prediction, palette, Rice, mode, group code
packer              lce_packer                   group codes into 128-bit words, one per lane
rate buffer         lce_rate_buffer              two halves of 512 x 128 bits (4 macros)
line merger         lce_merger, lce_crc32        header, body, trailer with CRC-32
registers           lce_apb_regs                 APB register file
crossing            lce_cdc_bridge               configuration and statistics handshakes
wrappers            lce_sram_512x64,             macro, clock gate (sg13g2_slgcp_1),
                    lce_clock_gate, lce_sync,    two-flop synchronizer, reset synchronizer
                    lce_reset_sync
=================== ============================ ===========================================

The engine count is the parameter ``NUM_ENGINES`` (1 or 2). Both packers and
both rate buffers are built at either count. With one engine, that engine codes
lane 0 and lane 1 groups on alternate cycles, with one adaptive state for each
lane, and the input stage takes a beat every other cycle.

Group interface (input stage to engine)
    One group a cycle: ``group_valid``, ``group_lane``, ``group_first`` (first
    group of its lane in the line: start from the reset state),
    ``group_last`` (last group of its lane in the line), ``group_pixels[95:0]``
    (four pixels), ``group_above[95:0]`` (the four pixels above),
    ``group_above_left[23:0]`` and ``group_left[23:0]``. Neighbours outside the
    frame are already zero.

Code interface (engine to packer)
    One group code a cycle per lane: ``code_valid``, ``code_lane``,
    ``code_last``, ``code_bits[97:0]`` (stream bit i in bit i, zero at and
    above the length), ``code_length[6:0]`` (9 to 98) and ``code_mode[1:0]``.
    There is no back-pressure.

Packer to rate buffer
    One 128-bit word write a cycle at most: ``write_enable``, ``write_half``,
    ``write_address[8:0]``, ``write_data[127:0]``. At the end of a line the
    packer writes its partial word and reports ``line_done`` with
    ``line_bits[15:0]``.

Rate buffer to merger
    Read requests of both lanes' word i of one half; a write to a half has
    priority over a read of the same half, which waits a cycle.

Merger to input stage
    ``read_sequence[1:0]``, the sequence number (modulo 4) of the oldest line
    not yet wholly read from the rate buffers, and ``read_words[9:0]``, the
    body words of that line read so far. Beat j of line sequence L is accepted
    only if ``read_sequence`` is L - 1 or L (modulo 4), or is L - 2 and
    ``read_words`` is more than j.

Input stage to merger
    One line record a line (``frame``, ``line``, ``pixels``, ``first``,
    ``error``), written when the line's last beat is accepted; the merger keeps
    them in a small queue and pairs each with both lanes' ``line_done``.

SRAM wrapper
    ``lce_sram_512x64`` has ``clock``, ``request``, ``write``, ``address[8:0]``,
    ``write_data[63:0]`` and ``read_data[63:0]``. Address, request, write and
    write data are launched from falling-edge registers inside the wrapper, so
    they must come from rising-edge registers in the user with at most a 2:1
    select in front. The line store's request is the one exception: it also
    takes the input stage's 10-bit compare of the column against the line
    above (about 1.2 ns of the 3.7 ns hop, see Hold into the macros). Read data
    is captured in a register at the macro's pins and is valid two cycles
    after the request, held until the next read.

Macro selection
    In functional mode (scan_en and test_mode low) a macro is selected (A_MEN
    high) only in a cycle that writes it or whose read data is taken, and then
    with exactly one of A_WEN and A_REN high. In every other cycle A_MEN, A_WEN
    and A_REN are all low. This is the block's SRAM power behaviour, and it is
    also what keeps reads off a half that is being written. In scan shift and
    capture the wrapper's enable flops are on the chains, so the macro pins
    carry chain data and the macro contents are not kept.

    * Line store: every coded beat (not a discarded one) writes its column of
      the current line into bank n mod 2 of all three word lanes (bank A for
      0), where n numbers the coded lines from 0 at the first coded line after
      pix_rst_n is released. n does not restart at in_sof or when coding is
      disabled, so a frame starts in bank B when an odd number of coded lines
      came before it. In
      the same cycle and at the same address the other bank is read, only
      where the line above is used: not on the first line of a frame, and only
      for columns within the line above. Each word is read at most once. The
      macro's rising edge that takes a beat's write is two pix_clk cycles after
      the beat is accepted at the port.
    * Rate buffers: the packer writes each word of a lane once. The merger
      reads each written word of a lane's half exactly once, in the body beat
      that carries it, except the words that a pixel-side reset drops. A lane
      with fewer words than the other is not read past its own last word, and
      a half is never read in a cycle that writes it. Read data is taken two
      cycles after the macro's request.

Sizes and budgets
-----------------

Throughput
    A 12.6-megapixel sensor at 75 frames/s gives 945 Mpixel/s, which is 7.5
    pixels a cycle at 126 MHz. Two engines take four pixels a cycle each, so
    the block takes 8 and in_ready stays high while out_ready is high. One
    engine gives 4 pixels a cycle, half the frame rate.

Line store
    A 4,096-pixel line is 512 beats of 192 bits, three 64-bit words a beat.
    One 512-word macro holds one word lane of one line, so banks A and B of
    lanes W0, W1 and W2 take six macros.

Rate buffer
    A group's code is at most 98 bits (raw: 2 + 96). One lane of a
    4,096-pixel line has 512 groups, at most 50,176 bits or 392 words of 128
    bits, so a half of 512 words holds a line with 120 words to spare. Two
    halves of two macros each make four macros a lane.

Output
    A packet is at most 1 + 392 + 1 = 394 beats, against the 512 cycles that
    the line takes to arrive, so the output keeps up at one beat a cycle with
    23% to spare at worst-case data.

Minimum width with no stall
    Let P be the cycles from a line's last accepted beat to the last write
    of its words, and B the line's beats. A line's packet starts once its
    last word is written and takes at most ``ceil(0.766 B) + 2`` beats. Line
    n + 2 may write word j of half ``n mod 2`` once the merger has read more
    than j words of line n. With out_ready high the merger reads one word a
    cycle and the packer writes at most 0.766 words a cycle, so the writer
    never catches the reader once it is behind it. In steady state packets
    take no longer than lines if ``0.766 B + 2 <= B``, that is B >= 9 beats
    (72 pixels), the bandwidth bound. The in_ready rule adds a second bound:
    beat 0 of line n + 2 is taken only once the merger has read a word of line
    n. Line n's last word is written P cycles after its last beat, and the
    merger reads its first body word about three cycles later (header beat and
    read latency), so B must be at least P + 3 beats. Together
    ``W_min = 8 max(9, P + 3)`` pixels. The input stage takes 4 cycles from
    an accepted beat to the engines,
    the engine 6 and the packer 2 to 3, so P is about 13 cycles and the bound
    is 16 beats. In the bench with incompressible lines and out_ready high,
    in_ready stayed high from 128 pixels up and fell at every width tried
    below (8 to 120 pixels), so ``W_min`` is 128 pixels. The bench's run
    ``test=widths`` holds it there.

SRAM read path
    At the slow corner the macro's clock-to-output is 6.42 to 6.59 ns
    against a 7.936 ns period, 6.9 ns with the 5% derate. Read data goes into
    a register at the macro's pins with no logic in front, which leaves about
    0.77 ns for wire, the scan mux, setup and skew after the 0.25 ns of
    uncertainty.

Hold into the macros
    A_DIN needs 1.05 ns of hold at slow and 0.41 ns at fast, A_ADDR 0.85 and
    0.34 ns. Launched on the rising edge this would need about 0.7 ns of
    buffering on some 1,000 pins, far over the 2% hold-buffer budget. The
    wrapper therefore launches address, enables and write data from
    falling-edge registers, which meet hold by half a period. The
    rising-to-falling hop leaves about 3.7 ns, so only a register and a 2:1
    select may feed it.

Cell count and engine count
    The first synthesis of the full RTL gave 70,486 cells (11,954
    registers) with NUM_ENGINES = 2 and 49,054 with NUM_ENGINES = 1. The
    estimate is about 105,000, and 2 is the largest setting, so 2 is the
    count nearest it and the one built. The sign-off command counts 70,472
    synthesized cells, or 63,722 without buffers and ties (run s1). The gap
    to the estimate is not filled: the design holds only the logic that its
    function needs. The planned size is therefore 70,472 synthesized cells,
    and the specification's cell ceiling is twice that, 141,000, in place of
    twice the estimate.

Outline
    The first core was 3,200 x 2,130 um (6.8 mm2), from an estimate before
    synthesis: 20,000 scan flops at 65.3 um2 and 80,000 other cells at about
    11 um2 would have placed 4.3 mm2 with the macros, 63% of that core. The
    4.0 mm2 placed estimate of the requirements does not hold on the
    approved subset. At RTL freeze the outline is set from the design as it
    places: the standard cells after the scan swap, taps and port buffers
    take 1.456 mm2 and the fourteen macros 2.101 mm2, so 3.557 mm2 over 0.63
    asks for a core of 5.646 mm2. At 3:2 that is 2,910 x 1,940 um. On the
    site grid (0.48 um) and rows (3.78 um) the core is 6,063 sites by 513
    rows, 2,910.24 x 1,939.14 um (5.643 mm2), and the die, with 30.72 and
    30.24 um for the supply ring on each side, is 2,971.68 x 1,999.62 um,
    a die area of 5,942,231 um2. The macro columns take 1,589 um of the
    height, which leaves a north band of 350 um for the port logic and the
    119 west pins at a pitch of 2.52 um.

Clocks and resets
-----------------

pix_clk (126 MHz) clocks everything but the register file, which runs on
apb_clk (50 MHz, asynchronous). The configuration crosses from apb_clk to
pix_clk by a toggle handshake with the data held stable, and statistics cross
back as snapshots by the same handshake. Each domain has a reset synchronizer
for its own logic, and the handshake flops of each domain take a second reset,
the AND of both raw resets synchronized into that domain. test_mode bypasses
the synchronizers for scan.

Pipeline register groups are clock-gated with sg13g2_slgcp_1 cells behind
lce_clock_gate, with scan_en on their test enable. The falling-edge registers
of the SRAM wrappers are not gated.

Modes
~~~~~

===== ================= ================= ======= =========
Mode  pix_clk           apb_clk           scan_en test_mode
===== ================= ================= ======= =========
func  7.936 ns          20 ns             0       0
shift 40 ns             40 ns             1       1
===== ================= ================= ======= =========

Scan
~~~~

Every flop is a scan flop (sg13g2_sdfrbp_2 or sdfrbpq_2 after the swap). The
16 chains are stitched by location after global placement and balanced. Each
chain holds the flops of one clock, and each clock has chains in proportion to
its flops:

======== ======= ======================================
Chains   Clock   Flops
======== ======= ======================================
0 to 14  pix_clk 764 or 765 each
15       apb_clk 489
======== ======= ======================================

Falling-edge flops stand at the head of their chain, since the approved list
has no lockup latch. No chain ends on a synchronizer's first stage.

The constraints hold the same assignment. scan_in[k] and scan_out[k] are timed
against the clock of chain k alone, at a quarter of its period, in both modes,
and scan_en against both clocks. The scan stitching stage stops when the
chains it builds differ from the assignment, so the constraints and the layout
cannot drift apart.

Clock distribution
~~~~~~~~~~~~~~~~~~

pix_clk has 11,529 sinks: 11,466 registers (1,064 of them on the falling edge
behind the wrappers' shared inverter), 49 clock gates with 24 to 521
registers each, and the 14 SRAM clock pins. The SRAM columns cut the core
into five strips of logic, and each strip gets its own branch of the tree:

===== ============================== ============ ================= =========
Strip Space between columns          Logic        SRAMs clocked     Registers
===== ============================== ============ ================= =========
0     rate buffer 0 channel (1, 2)   packer 0     rate buffer 0 (4) 1,090
1     engine 0 region (2, 3)         engine 0     W0 (2)            4,813
2     W1 channel (3 to 5)            line store   W1 (2)            779
3     engine 1 region (5, 6)         engine 1     W2 (2)            4,018
4     rate buffer 1 channel (6, 7)   packer 1     rate buffer 1 (4) 766
===== ============================== ============ ================= =========

Each strip also takes the part of the north band above it, with the input
stage, merger and output registers that stand there. The register counts
are those of run r9.

A strip reaches halfway across the macro columns on each side and up through
the north band, and a macro belongs to the strip in which its clock pin lies.
Spaces under 60 um (between W1 and W2) join their neighbour. The flow finds
the strips from the placed macros, so a change of column spacing moves them
with it.

The structure, from the port down:

- Root. pix_clk enters on the west edge at the height of the north band. A
  buf_16 stands at the pin, so the port drives one short net.
- Trunk. The root drives a buf_16 at the middle of the core on the trunk line,
  20 um above the column tops along the north band's south edge. That buffer
  drives three branch buffers on the same line: west (strips 0 and 1), middle
  (strip 2) and east (strips 3 and 4), each at the mean position of its
  strips' taps.
- Taps. Each branch drives a buf_16 tap at the centre of each of its strips'
  sinks, through the strip's pads. A register is four trunk cells and the
  strip's pads from the port.
- Strip trees. Below each tap the tree builder builds the strip's tree, with
  the strip taken as a clock of its own. It balances the branches behind the
  clock gates and the falling-edge inverter against the strip's free
  registers, clocks each gate early by the delay behind it, and bounds the
  strip's own skew at 100 ps.
- Falling-edge registers. Synthesis shares one inverter across the die. The
  flow replaces it by one copy for each strip that has falling-edge
  registers, at their centre. The copy is a sink of the strip's tap net, so
  the strip tree buffers the way to it and balances the registers behind it
  with the rest of the strip.
- SRAM clock pins. Each strip has an early buf_16 on the trunk line beside
  its branch, which the tree builder extends into a small tree to the
  strip's SRAM clock pins. The early nets are padded so that the SRAMs are
  clocked 0.15 ns at the fast corner ahead of their strip's mean register
  insertion delay, about 0.35 ns at slow. The read path gains that time. It
  is taken from the hop from the wrapper's falling-edge registers into the
  macro, which has half a period less a register and some wire. That hop
  kept 1.92 ns of slack at slow in run r8 and keeps 1.53 ns with the lead
  in run r9. The write side's rising-to-falling hop does not see
  the lead.
- Balance between strips. The strips' trees end at different depths, since
  their register counts run from 766 to 4,813. The flow times each strip's
  mean register insertion delay at the fast corner, where hold is decided,
  and puts a chain of buf_2 pads in front of each strip's tap until it is
  within about half a pad (25 ps) of the latest strip. The early nets are
  padded the same way to their lead. The balance is timed behind the tree on
  placement estimates and again on the global routes, before hold is
  repaired there, since the routes move the strips by different amounts.

The balance is on the strips' means, not on their earliest and latest
registers. A path between two strips still sees both strips' own skew, and a
path between gated branches in one strip sees that strip's skew. Such paths
are repaired for hold like any other. The runs report the hold buffers by
endpoint class, so that the cost of these paths stays visible.

Trunk, branch, tap and early cells are buf_16 and are fixed once placed. The
tree builder uses buf_4, buf_8 and buf_16, with clusters of at most eight
sinks (the Liberty fanout limit). Its slew aim at the registers is relaxed
from its own default of 92 ps to 250 ps, which lets smaller cells drive the
leaves: 1,557 of r9's 2,222 pix_clk tree cells are buf_4, against 765 of
2,167 in r8. The constraints put no limit on clock slew. Sign-off holds the
register clock pins to 150 ps at the typical corner, where r9 reads 108 ps,
and the clock report reads the slew at every pin of the tree at the three
corners. Trunk nets are routed with a rule of double width and
double spacing, and the tree builder gives its upper levels a rule of its
own. Leaf nets are routed at the layers' own rules.

apb_clk has 489 registers, all in the register file and the crossing at the
west end of the north band. The tree builder builds it from a buf_16 root at
its pin, with no trunk. Its paths to pix_clk are asynchronous and bounded by
the crossing constraints, so it is not balanced against pix_clk.

Port delays count from the registers' mean clock arrival (the constraints'
mean-arrival reference), so they follow the tree's latency. The insertion
delay at each corner is given in the integration notes.

In shift mode both clocks run at 40 ns through the same trees, with the clock
gates open through their test enable. The chains are stitched by location,
so neighbours in a chain can sit on different strips and gated branches, and
their hold is repaired like any other path.

The half-cycle paths into and out of the falling-edge registers assume the
constraints' 50% duty cycle. Their worst setup slacks at slow bound the
duty-cycle error that the block can take, which the integration notes
give.

Slice engine pipeline
---------------------

The engine takes one group a cycle and gives its code six cycles later (a group
presented in cycle t leaves in cycle t + 6), with no stall. Each register stage
sits behind its own clock gate, enabled by the valid bit of the stage before it.
Stage 4 holds the only loop, the colour history and write pointer of each lane.
The Rice parameters are not a loop, because the parameters that a group leaves
depend on its own residuals alone. The mode choice changes no state, so it is
made in stage 5, outside the loop.

===== ================================================================ =================
Stage Work                                                             Registers (1 / 2 lanes)
===== ================================================================ =================
1     group and neighbours registered                                  243
2     median edge prediction and fold of the 12 sub-pixels, with the   195
      residual against each candidate prediction taken while the
      comparisons settle
3     Rice lengths of each component for every k, kept as the excess   437
      over 4 (k + 1); colour list and pixel indices; match against the
      history as it stands; equality with the group in stage 4
4     loop: when the group in stage 4 is of the same lane, its misses  906 / 1,319
      become hits at the slots it wrote, and hits on slots it wrote
      or emptied at a line start are cancelled; misses written in
      list order at the pointer; shortest k of each component into
      the lane's parameters; Rice code and length of each residual
5     palette code and length; mode choice (palette, Rice, raw on      409
      ties); Rice codes merged in pairs, then in three parts of four
6     last Rice merge and the code of the chosen mode; code_mode is    107
      code_bits[1:0]
===== ================================================================ =================

Six valid bits come on top, 2,303 registers in all with one lane and 2,716 with
two. In a synthesis of the engine alone, built for speed, the loop came to about
3.3 ns at the slow corner (estimate with wire loads from the cell count, no
layout).

Power grid
----------

The core has Metal1 rails under a ring on Metal5 and TopMetal1. TopMetal1
straps, 5 um wide at a 30 um pitch, run north to south over the whole core
and are the block's supply pins. They cross the turned macros' Metal4 supply
stripes, which run east to west, and a via stack from Metal4 to TopMetal1
joins the two at each crossing. Over each macro, Metal5 straps (2 um wide,
98.28 um pitch for each net) run east to west and tie the TopMetal1 straps
together. TopMetal2 carries nothing.

The grid stage reports 1,474 of the 12,376 crossings without a stack. The
macro's abstract is not the cause. It has no shapes on Metal5, TopMetal1 or
any cut layer, and its Metal4 obstructions keep 0.26 um from every supply
stripe, over the Metal4 spacing of 0.24 um. The stacks are blocked by the
grid's own Metal5 straps, since a stack needs a Metal5 landing:

* 810 crossings lie under a Metal5 strap of the other net or closer to one
  than the Metal5 spacing, so a landing would short to it or break spacing.
* 536 lie under or 0.08 um beside a Metal5 strap of their own net. At every
  one of them the strap's own via array to TopMetal1 already stands.
* 128 are in column 6, where a VDD TopMetal1 strap overlaps the inner ends
  of the short VDD! stripes by only 0.045 um (the PDN-0110 warnings).

Every supply pin of every macro is still reached. Each of the fourteen
macros has a stack on the stripes below, and the stripes without one are
joined to the others of their pin inside the macro, in Metal1 to Metal4 of
its layout (the abstract gives each stripe as a port of its own). VDD! and
VDDARRAY! are separate nets in the macro and meet only in the grid.

========== ======================= ========================= ===============
Pin        Stripes with a stack    Stripes with a stack,     Worst static
           of all, each macro      all 14 macros             drop (run s5)
========== ======================= ========================= ===============
VDD!       59 of 68                826 of 952                41 uV
VDDARRAY!  56 of 64                784 of 896                26 uV
VSS!       62 of 68                868 of 952                45 uV
========== ======================= ========================= ===============

Sign-off's static analysis gives one voltage for each supply pin of each
instance, the macros' VDD!, VDDARRAY! and VSS! included, taken at one point
of the pin. VDDARRAY! is analysed as part of VDD. The worst drops at the
macro pins are at u_line_store.u_bank_a_w0 (VDD!, VDDARRAY!) and
u_line_store.u_bank_a_w2 (VSS!), against 1.60 mV on VDD and 1.41 mV on VSS
at standard cells, the block's worst. The split of a macro's current between
VDD! and VDDARRAY! is not known to the analysis, and the drop along a pin's
stripes inside the macro is not analysed. The counts are those of layouts r4
and r8, whose grid stage reports the same stacks, since the grid is built
before placement.

Levels and flat timing
----------------------

The block is one flat level with no hardened partition, so sign-off's timing
already sees every path and no separate flat-timing script across a hierarchy
is needed. Should the design be split into partitions, such a script becomes
part of the flow.

RTL freeze
----------

The RTL is frozen at commit d19bc19, the last commit that changed rtl/. The
outline above was derived from it and fixed in the layout settings (run r3).
Later RTL changes need a reason from a report, a review or a failing test,
named in their commit. One has been made: commit 5faf084 selects a macro only
for a write or a read whose data is taken (Macro selection above), after the
frozen RTL was read against that rule. It left the outline as it was (63.2%
at placement in run r4).

Register ECO (release 1.3)
--------------------------

Release 1.2 is signed off and frozen for chip integration. Release 1.3 changes
the register interface to revision 2 (Lodos-LCE interface specification,
Registers): a transfer to a word index without a register, and a write to a
read-only register, end with apb_pslverr high, and ID reads 4C434502. No port,
register or flip-flop is added, and apb_pready keeps its cycle. The change is
made as a functional ECO on release 1.2's routed database, not as a new
layout.

What is frozen
~~~~~~~~~~~~~~

Release 1.2's RTL, constraints, design description, layout stages and
settings, synthesis script and approved-list script stay as they are, so make
still rebuilds the 1.2 database exactly. The change lives in eco/: a patch to
lce_apb_regs.sv, a patch to the testbench and one to the reference model, and
the ECO stage's script. Make copies rtl/, tb/ and model/ to build/eco and
applies the patches to the copies. The ECO has its own sign-off
configuration, ``lce_eco``, with the same limits and a frozen table that holds
ports, pins, pin order, outline, clock tree and placement to the 1.2 layout.

Finding the patch
~~~~~~~~~~~~~~~~~

The patched copy is synthesized with release 1.2's script and settings. The
flat synthesis restructures logic far from the change (a first structural
comparison of the two netlists found 7,939 of 36,462 register inputs with a
different cone), so the changed endpoints are found by function. The
equivalence checker pairs the registers of the two netlists by name and lists
the register inputs whose next state differs. For this change it lists three:
the D inputs of apb_pslverr and of apb_prdata bits 0 and 1, since the ID's low
byte goes from 01 to 02. The list is only a proposal. Release 1.2's netlist
with the new cones in place must be proved equal to the patched synthesis
before the layout stage runs, so an endpoint that the list missed stops the
ECO.

Placing the patch
~~~~~~~~~~~~~~~~~

Each changed endpoint's new cone is copied into the routed database as new
cells, cut at registers, macros and ports. Its inputs are joined to the
layout's nets of the same registers and ports, behind a port's input buffer.
Synthesis buffers inside the cones are left out, and where the new loads would
take an input net past the library's fan-out limit of 8, they move behind a
buffer of their own. The endpoint's pin then moves from its old net to the new
cone. Gates whose outputs no longer drive anything are removed, walking back
from the old drivers of the changed pins only, together with any antenna
diode left on their nets. Registers, clock gates and macros are never removed.

Each new cell starts at the mean position of the pins that it joins, repeated
until the cells of a cone settle. All fill is then taken out, every start cell
is locked, and the legalizer places the new cells alone. Every fill cell that
no new cell overlaps goes back to its place under its own name, and fill
closes the remaining gaps. Only the nets whose pins changed lose their wires
and are routed again, incrementally, followed by the antenna check and timing
at sign-off's RC corners. Repair may touch the new cells only, since every
start cell and net is held while it runs.

Release 1.2 has no spare cells, so every new cell takes base layers and
the patch suits a design before mask release only. After it, a change would
need spare gates placed beforehand and a metal-only ECO.

The register block sits at the west end of the north band. In layout r9 the
box around its named registers (38.4 to 454.1 um by 1,750.1 to 1,931.6 um)
is 75,421 um2, of which 24,632 um2 are fill cells, so free sites lie within a
few microns of every pin that the patch joins.

Scan chains are untouched. The changed registers keep their scan input, scan
enable and place in chain 15; only their functional D input moves, so shift
behaves exactly as in release 1.2 and the scan shift simulation on the ECO
netlist checks it.

Targets
~~~~~~~

================================================= ======================================
Target                                            Bar
================================================= ======================================
sign-off of the ECO layout (``lce_eco``)          SIGNOFF PASS
sign-off of release 1.2 (``lce``), unchanged      SIGNOFF PASS, record 16 of 16
start cells moved                                 0
cells added, nets rerouted                        at most twice the first trial's figure
power at the workload, typical corner             at most 169.9 mW
pix_clk setup at slow, hold at slow and fast      within 10 ps of run s8, or better
apb_clk setup and hold at every corner            met
register interface revision 2 tests (bench)       pass; fail on revision 1
ECO netlist against the patched RTL               equivalent
masters in the ECO netlist and GDS                all on the approved list
hold buffers                                      under 2% of cell area
own checks on the ECO layout                      all pass
extra-rule DRC on the ECO GDS                     no marker
hand-off views                                    built from the ECO database
================================================= ======================================

Run s8 is release 1.2's sign-off, and 169.9 mW is release 1.0's power (run
s4), which later releases are held to.
