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
    body words of that line read so far once fewer than 13 are left to read,
    and 0 before that. Beat j of line sequence L is accepted only if
    ``read_sequence`` is L - 1 or L (modulo 4), or is L - 2 and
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
    the block takes 8 and in_ready stays high while out_ready is high, for
    lines of one width of at least ``W_min`` (Minimum width with no stall). One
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
    last word is written and takes at most ``ceil(98 B / 128) + 2`` beats. In
    steady state packets take no longer than lines if ``0.766 B + 2 <= B``,
    that is B >= 9 beats (72 pixels), the bandwidth bound. The in_ready rule
    adds a second bound: beat 0 of line n + 2 is taken only once the merger
    has read a word of line n. Line n's last word is written P cycles after
    its last beat, and the merger reads its first body word about three
    cycles later (header beat and read latency), so B must be at least P + 3
    beats. Together ``W_min = 8 max(9, P + 3)`` pixels. The input stage takes
    4 cycles from an accepted beat to the engines, the engine 6 and the
    packer 2 to 3, so P is about 13 cycles and the bound is 16 beats. In the
    bench with incompressible lines and out_ready high, in_ready stayed high
    from 128 pixels up and fell at every width tried below (8 to 120 pixels),
    so ``W_min`` is 128 pixels. The bench's run ``test=widths`` holds it
    there.

Read window
    A half is one pair of single-port macros, and a packer write takes them
    ahead of a merger read. Line n + 2 is written into the half that line n is
    read from, and reads that meet writes in most cycles fall to about half a
    word a cycle, below the rate at which the packers write raw data (0.766
    words a beat in each lane). If line n + 2 could start as soon as the
    merger had read more than j words of line n, a stall of out_ready long
    enough to let the input catch up would leave the two overlapping for good,
    with the input held to the merger's pace. The merger therefore shows its
    progress only once fewer than 13 body words of line n are left to read,
    and line n + 2 starts no earlier. Its first write comes at least 12 cycles
    after its first beat, when raw data fills the first word from two beats,
    and in_ready follows the reads a cycle late, so with out_ready high the
    last 12 reads end before that write. The halves are thus not strictly one
    written while the other is read: line n + 2 starts in line n's half during
    that line's last 12 reads. A 16-beat line has at most ``ceil(16 x 98 /
    128) = 13`` words, so lines of ``W_min`` never wait for the window, and
    ``W_min`` stays 128 pixels. A window of 12 words held in_ready low at 128
    and 136 pixels, and one of 14 left reads and writes meeting for good at
    168 pixels after a stall and paused a packet when the width fell to one
    beat, so the window is exact at 13 (runs w2 and w3). With out_ready held
    high no read waits for a write, so a packet never pauses, also when the
    width falls. A drop of out_ready in the last 12 body beats of packet n,
    once line n + 2 has started, can leave those reads behind its writes, up
    to 4 cycles a word. After out_ready rises, packets can meet writes only in
    their last 13 reads, and the merger gains on the input by ``B - ceil(98 B
    / 128) - 2`` cycles a line. in_ready can fall in the line in
    progress when out_ready rises and in the line after it, and stays high
    after that for every width from ``W_min`` to 4,096 pixels.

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

    The second SoC has a slot of at most 2,680 x 2,000 um for the block, with
    the same edges, and takes the same netlist and pins. That outline is the
    second SoC's requirement, not a choice of ours, so it stands in the
    derivative's own limits and is laid out as a layout of its own, the
    compact derivative below. On the site grid its core is 5,455 sites by
    513 rows, 2,618.40 x 1,939.14 um (5.077 mm2), and its die 2,679.84 x
    1,999.62 um, 5,358,662 um2 (aspect 1.34, start at 70.1%). The outline
    above, 3:2 at 63%, stays the outline of ``lce``.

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
0 to 14  pix_clk 765 or 766 each
15       apb_clk 490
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
into five strips of logic:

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
  20 um above the column tops along the north band's south edge.
- Tap. The trunk buffer drives one buf_16 tap at the centre of all register
  sinks. A register is three trunk cells from the port.
- Tree. Below the tap the tree builder builds one tree, with the tap taken as
  a clock of its own. It balances the branches behind the clock gates and the
  falling-edge inverters against the free registers of the whole core, and
  clocks each gate early by the delay behind it. Release 1.2 had a tap and a
  tree for each strip, padded to each other at fast; why that held at one
  corner only is in Base layout of release 1.4 below.
- Falling-edge registers. Synthesis shares one inverter across the die. The
  flow replaces it by one copy for each strip that has falling-edge
  registers, at their centre. The copy is a sink of the tap net, so the tree
  buffers the way to it and balances the registers behind it with the rest.
- SRAM clock pins. Each strip has an early buf_16 on the trunk line, driven by
  the trunk buffer, which the tree builder extends into a small tree to the
  strip's SRAM clock pins. The early nets are padded with buf_2 so that the
  SRAMs are clocked 0.25 ns at the fast corner ahead of the registers' mean
  insertion delay (0.27 to 0.40 ns at slow in run r10). The read path gains
  that time. It
  is taken from the hop from the wrapper's falling-edge registers into the
  macro, which has half a period less a register and some wire. The write
  side's rising-to-falling hop does not see the lead. The lead is set behind
  the tree on placement estimates and again on the global routes, before
  hold is repaired there, since the routes move the early nets and the tree
  by different amounts.

Paths between gated branches still see the tree's own skew, and are repaired
for hold like any other. The runs report the hold buffers by endpoint class,
so that the cost of these paths stays visible.

Trunk, tap and early cells are buf_16 and are fixed once placed. The
tree builder uses buf_4, buf_8 and buf_16, with clusters of at most eight
sinks (the Liberty fanout limit). Its slew aim at the registers is relaxed
from its own default of 92 ps to 250 ps, which lets smaller cells drive the
leaves: 1,323 of r10's 1,977 pix_clk tree cells are buf_4 (r8, with the
builder's default: 765 of 2,167). The constraints put no limit on clock slew.
Sign-off holds the register clock pins to 150 ps at the typical corner, where
r10 reads 110 ps (s11),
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

Releases 1.2 and 1.3
--------------------

Release 1.2 (commit 7610b21) is the first signed-off layout. Release 1.3
(commit 84443a9) changed the register interface to revision 2 as a functional
ECO on release 1.2's routed database, with the register change held as a patch
and its own sign-off configuration. From release 1.4 on, revision 2 is in the
RTL and the patches are gone. Each of the two releases is rebuilt from its own
commit, as the README says.

Base layout of release 1.4
--------------------------

Release 1.4 is a new layout, every layer new, of release 1.3's function. The
outline, pins and pin order, macro places, clocks, modes and port budgets stay
as they are. Three things change, so that the base can take a metal-only ECO
after mask release: the resets get a designed distribution, the clock is
balanced at slow and at fast, and spare cells are placed over the
standard-cell area.

The layout stages now run in this order: global placement, reset trees, scan
stitching, detailed placement with design-rule repair, spare cells, clock tree,
and on as before.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each of the four reset synchronizers drives a tree of its own. Synthesis and
placement used to buffer these nets for fan-out alone, which gave pix_rst_n's
net a chain up to 39 buffers deep (release 1.2). The reset stage takes every
buffer off the four nets and builds each tree again from the floorplan:

=================================== ======= ====== =========================================
Synchronizer                        Clock   Loads  Tree
=================================== ======= ====== =========================================
u_reset_sync_pix                    pix_clk 10,238 spine: root, a buffer a strip, levels
u_reset_sync_apb                    apb_clk 452    from the loads' centre
u_bridge.u_reset_sync_handshake_pix pix_clk 202    from the loads' centre
u_bridge.u_reset_sync_handshake_apb apb_clk 33     from the loads' centre
=================================== ======= ====== =========================================

The load counts are those of trial u1. pix_rst_n's root is a buf_16 at the
middle of the clock trunk line, 10 um below the clock trunk, and the
synchronizer's two stages and its test-mode select are moved beside it. The
root drives one buf_16 on the same line above the centre of each clock strip's
loads, so the trunk runs along the clock's spine. Below each strip buffer the
loads are cut in two along their longer side, again and again, into at most
eight parts, and each part gets a buffer at its centre. Every driver has at
most eight loads (the Liberty fan-out limit), and all branches of a part have
the same number of levels. The other three trees are built the same way from
a root at the centre of their loads, in the register block at the west end of
the north band.

Each level cuts its loads into only as many parts as they need: three levels
below the strip buffer reach 8^4 = 4,096 loads, and four reach 32,768. The
largest strip has 4,388 loads, so a reset pin is at most six buffers behind
the select (three in the smaller trees), within the limit of ten. The tree
stage runs before scan stitching, so the chains are stitched with the
synchronizers already in their new places. The tree's cells and nets are marked so that no later repair sizes
or buffers them, so no hold buffer can land on a reset net.

The tight check is recovery into the falling-edge registers, which are
released half a period after the synchronizer's edge. At slow, with both
clock arrivals equal, the path has 3.968 ns less 0.25 ns of uncertainty, about
0.2 ns of recovery time, 0.4 ns from clock to output and 0.2 ns in the select,
which leaves about 2.9 ns for the tree. Six buffers at about 0.13 ns each and
2 mm of trunk wire take about 1 ns, and the target is release 1.2's recovery
of +0.724 ns. Removal needs the release to arrive later than the capturing
clock edge plus the removal time. In func mode the release leaves a register of
the same clock, and in shift mode it comes from the port at the registers' mean
clock arrival, so in both modes the margin is the select and the tree at fast
(about 0.5 ns) against the skew, and the target is removal met. In shift mode
the handshake trees are released from the other clock's port through the AND
of both resets, and the shift constraints time that port against its own
clock. The reset report reads recovery and removal at every reset pin in both
modes. The raw nets from the reset ports to the synchronizers are not held
from repair, so the report also fails on a hold buffer there.

Clock balance at both corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's strips were balanced at fast by chains of buf_2 in front of each
strip's tap. A trial layout of the revision 2 netlist with that tree (b0) shows
why this holds at one corner only. After the pads, the five strips' mean
insertion delays lie within 54 ps of each other at fast and 123 ps apart at
slow, which is the residue at fast scaled by the pads' own factor of 2.19.
Each strip's own tree spreads its registers over 0.19 to 0.24 ns at slow, and
that spread dominates. Register skew over the block was 0.383 ns at slow and
0.200 ns at fast behind the tree.

The strips now share one structure. The trunk runs from a buf_16 at the port
to a buf_16 at the middle of the north band's south edge, as before, and that
buffer drives one tap at the centre of every register sink. The tree builder
builds one tree from the tap, which balances the gated, falling-edge and free
branches of the whole core together, so no strip runs ahead of another at
either corner and no strip is padded. The strips remain for what is local to
them: the copy of the falling-edge inverter in each strip, and each strip's
early buffer for its SRAM clock pins, which keeps a lead ahead of the
registers by buf_2 pads as before. The lead is an offset on purpose, not a
balance, and grows from 0.15 to 0.25 ns at fast: on the one tree the read path
kept only +0.447 ns at slow (trial u2), while the hop into the macro, which the
lead shortens, keeps 1.5 ns.

The in_data capture registers sit
behind the input stage's beat gate, and their inputs have a minimum delay of
zero from the registers' mean arrival, so every picosecond by which they are
clocked after the mean costs hold buffers on 192 inputs: 538 of trial u4's 545
hold buffers were there. After the tree, the beat gate's clock pin moves up the
tree a level at a time, while that brings its registers nearer to 0.05 ns at
fast ahead of the mean, which covers the derates on either side of the check.
Sign-off holds port registers to within 3% of the period of the mean. In
trial u5 one level moved them from 0.016 ns behind the mean to 0.041 ns ahead,
and the hold buffers went from 545 (u4) to 287.

Release 1.4's tree stayed over the skew bar of 0.20 ns at slow. In u5 it is 0.213 ns, and
without the earliest leaf it would be 0.191 ns: the tree builder copied the
strips' falling-edge inverters, and one copy (an inv_2) drives a leaf of eight
line-store registers straight, 22 ps ahead of every buffered leaf at slow.
Forbidding the copies (u6, u7) put every falling-edge register below its
strip's inverter, but the builder then balanced the rest worse, 0.270 to
0.279 ns at slow, with 572 hold buffers where the beat gate stayed. A buffer
behind every copy that drives registers (u8) reached 0.206 ns at slow and
0.124 ns at fast, because other falling-edge leaves, balanced by the builder
with the copy's own delay, became the latest. The leaf balance of the speed
grade (SRAM lead, below) is what meets the bar.

Structures were tried at the tree stage on trial b0's placement:

=============================================== ========== ========== ============ ==============
Tree                                            skew slow  skew fast  mean at slow read setup
=============================================== ========== ========== ============ ==============
strips, padded at fast (release 1.3's flow, b0) 0.383      0.200      2.172        not read
strips, unpadded, builder bound 30 ps or 0      0.36-0.55  0.20-0.33  2.02-2.10    not read
one tree from the port (release 1.1 style)      0.158      0.128      2.273        0.324
trunk to the middle, one tap, early SRAM nets   0.192      0.138      2.065        0.475
=============================================== ========== ========== ============ ==============

Figures are ns, from the clock report on placement estimates, register sinks
only (runs k1 to k8 in runs/). Under the builder's own bounds and options the
engine strips kept 0.19 to 0.26 ns of spread of their own at slow. One tree from the port balances
both corners but is 0.2 ns later and loses the SRAM lead, which the read path
needs. The last row keeps both and is the tree of release 1.4.

Spare cells
~~~~~~~~~~~

The mix of a group is taken from release 1.3's register patch, which used 55
gates and one buffer: 12 inv_2, 11 a22oi_1, 6 each of or2_2, o21ai_1 and
nor2b_2, 4 nand3_1, 3 nand3b_1, 2 each of or3_2 and nor2_2, and one each of
or4_2, nand2_2, and3_2 and buf_4. A change of that kind spans a few groups, so
a group holds about a quarter of it, rounded up where a master would vanish:

=================== ======= =========================================
Master              A group Reason
=================== ======= =========================================
inv_2               3       12 in the patch
a22oi_1             3       11 in the patch, the read multiplexers
o21ai_1             2       6 in the patch
nor2b_2             2       6 in the patch
or2_2               2       6 in the patch
nand3_1             1       4 in the patch
nand3b_1            1       3 in the patch
or3_2               1       2 in the patch; with or2_2 it stands in for or4_2
nor2_2              1       2 in the patch
nand2_2             1       1 in the patch
and3_2              1       1 in the patch
buf_4               1       the patch's fan-out split
sdfrbpq_2           1       a register, scan type like every other one
tiehi               1       a constant one for an ECO, output open
tielo               7       one for each eight inputs of the group
=================== ======= =========================================

or4_2 is the one master left out, because or3_2 and or2_2 together replace it
and a third kind of OR would push the area to the top of its range. A group is
28 cells in about 330 um2, laid out in three rows of 39.8 um, with one free
site beside each cell for the ECO's pin access.

The groups stand on a checkerboard of 175 um pitch, on which every point of
the core is within 175 um (Manhattan) of a grid point. Each point takes the
20 um bin with the fewest pins within 40 um of it where three rows hold the
group whole, and the search widens to 80 and 120 um while it finds no such
bin, or only bins above the ninth decile of pins a bin. Grid points inside
the SRAM columns move to the nearest rows or are dropped. The stage then
samples every fifth row at 10 um and adds a group near any sample farther than
190 um from the nearest group, until none is. A site between samples can lie
12.6 um farther than its nearest sample, so the samples only steer where groups
go and the layout check measures every row site against 200 um. Trial u5 took
78 grid groups and 48 added ones, 126 groups of 41,379 um2 (2.64% of the
standard-cell area), none in a bin above the ninth decile, and its farthest
row site is 168.4 um from a group. The groups are placed after detailed
placement, legalized with it and then locked and marked, so that the tree and
every repair leave them as they are. They come after scan stitching, so no
spare is in a chain.

Every input, the flip-flop's clock, reset, scan enable and scan input
included, is tied low by a tie cell of its own group, at most eight pins a
tie cell, and every output is open, the tiehi's too. The spare flip-flops' clock pins are tied
rather than on the tree. The budget decides this: power is held to 169.9 mW,
and release 1.3 measured 169.27 mW. A register pin on the tree costs about
2.5 uW at 126 MHz (the clock network's 28.4 mW over 11,466 registers in run
s10), so 126 spare flip-flops and their share of leaf buffers would take about
half of the 0.6 mW left. Behind a clock gate held off, the gates' own clock
pins would still switch and add 126 gates. A tied pin costs nothing, and the
ECO reaches the tree with metal alone.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO after release 1.4 starts from its final database, keeps every base
layer and uses only these spares. Its method, as first written here, had a
tiehi for a high input, a buf_4 to split a full clock leaf and a way out of
scan for a spare register. The review of release 1.5 showed each of the three
to fail (Release 1.5 ECO review, M3, M4 and M6), and the section Metal-only
ECO of release 1.5 gives the method as it was run.

Targets
~~~~~~~

================================================= ======================================
Target                                            Bar
================================================= ======================================
sign-off (``lce``)                                SIGNOFF PASS, record renewed
buffers from a synchronizer to any reset pin      at most 10 (release 1.2: 39)
hold buffers on a reset net                       none
recovery at slow, both modes                      at least +0.724 ns (s8)
removal at fast, both modes                       met
pix_clk register skew, extracted                  at most 0.20 ns slow, 0.15 ns fast
pix_clk mean insertion at slow                    at most 2.0 ns
worst hold                                        at least +0.150 ns slow, +0.014 ns fast
hold buffers                                      at most 400
row sites within 200 um of a spare group          every one
spare area                                        1 to 3% of standard-cell area
spare masters, ties, outputs, chains, moves       approved, own ties, open, none, none
pix_clk setup at slow                             at least +0.50 ns
power at the workload, typical corner             at most 169.9 mW
own checks, extra-rule DRC, views                 all pass, no marker, rebuilt
================================================= ======================================

Metal-only ECO of release 1.5
-----------------------------

Release 1.5 changes release 1.4's routed layout (r10) by metal and via masks
only, with the spare cells that are already placed, to register interface
revision 3. Revision 3 adds APB_ERROR at word index 10, whose bit 0 FAILED is
a sticky flag of a failed transfer (interface specification, Registers). The
frozen design is release 1.4: its RTL, constraints, design description,
layout stages and synthesis script stay as they are, so make rebuilds r10
exactly. The RTL, model and testbench changes are patches in eco/, applied to
copies under build/eco.

Logic
~~~~~

The change is on the register side alone. With ``start`` the setup phase
(psel high, pready low), ``read`` a start with pwrite low, ``error`` the word
index 10 decode and ``failed`` the new register, revision 3 is revision 2 with
three register inputs changed:

====================== ====================================================================
Register input         Revision 3 next state
====================== ====================================================================
apb_pslverr            revision 2's next state, and not ``error``
apb_prdata[0]          revision 2's next state, or ``read`` and (index 0, or ``error`` and
                       ``failed``)
failed (new)           psel and penable and apb_pslverr, or ``failed`` and not (a write in
                       its access phase at ``error`` with pwdata[0] high)
====================== ====================================================================

``failed`` is set from apb_pslverr's own register, in the access phase, so the
flag always agrees with what the bus saw. The ID's bit 0 comes from the index 0
term. Each new next state is written as a function of release 1.4's own next
state of that input and of registers and ports (eco/spare_logic.sv), so the
old cones stay in use, and synthesis maps it onto the spare masters alone.
Our estimate was about 15 gates: two decodes of ten address bits that share
their upper six, the set and clear terms, and two gates at the old next
states.

Finding and proving the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the frozen script. The equivalence checker
pairs its registers with release 1.4's synthesis by name and lists the
register inputs whose next state differs. The ECO stops unless that list is
exactly the inputs above, plus the new register. After the layout, sign-off
proves the ECO netlist equal to the patched synthesis and to the patched RTL.

Spares and pins
~~~~~~~~~~~~~~~

Every mapped gate takes a spare of its master in the group nearest the
register block that still has one free, and the flip-flop takes the spare
flip-flop of the nearest group that meets the clock and reset rules below.
Sign-off counts only cells with a connected pin, so the rules keep every
cell's connected pins:

- A used spare's inputs leave their tie nets for the functional nets. No tiehi
  is used, since its output is open in r10 and joining it would count as a
  cell added. An input that the mapping leaves unused stays on its tielo where
  low is inactive, or is joined to another input of the same gate.
- Old gates keep their inputs and lose only their output loads, and every tie
  net stays, with or without loads.
- A functional net gains a load only where it stays within the fan-out limit
  of 8. Where a port or register output already has 8 loads, the load goes on
  a net behind one of its buffers that has room. No cell is added, moved,
  removed or resized, and fill stays as it is.

Clock, reset and scan of the new register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock: an existing apb_clk leaf net with at most seven sinks, so exactly one
  clock net changes and no buffer is needed.
- Reset: a leaf of u_reset_sync_apb's tree with at most seven loads. Never the
  handshake tree, the AND of both raw resets, since pix_rst_n must leave
  FAILED as it is.
- Scan: the flip-flop joins the apb_clk chain (chain 15) between two
  neighbouring flops by metal, and its scan enable goes to a scan_en net with
  room. The ECO writes its own chain table. Full scan stands, so a spare
  flip-flop that can join no chain fails the ECO.
- The leaf, the reset leaf and the chain link into and out of the new flop are
  timed for hold at fast before routing, since no hold buffer can be added.

Routing
~~~~~~~

On a routed database the incremental router also rewires neighbours and clock
trunks. So the nets whose pins changed are routed in a scratch session read
from the patched DEF, in which every other net is held as special wiring with
its own shapes, and their wiring is then spliced into the patched DEF. Held
clock wires are widened in the scratch copy by their rule's extra spacing,
since a held net loses its non-default rule and the router would otherwise
pass beside it at the normal spacing. Antennas are mended by layer jumps
alone, since a diode would be a cell added. The router cannot extend a held
net, so a net whose pins changed loses all its wires and is routed again
whole. New wiring stays on Metal2 to Metal4, with Metal1 for pin access, and
where a signal has several buffered copies the tap goes on one without Metal5.
The write data bit 0 has one copy, routed on Metal5 in release 1.4, so its
reroute changes Metal5 and Via4 too. The layers that change are measured by
comparing every shape of the ECO layout with r10's, layer by layer.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

lce_eco includes the specification's limits, and its [frozen] table starts
from r10's final DEF. It keeps ports, placement, base_layers, pins, pin_order
and outline. Its ``layers`` lists the layers that must not change: every
routing and cut layer above the highest layer that the ECO changes, TopMetal1
and TopMetal2 at least. A via counts on its cut layer and on both metals that
it joins, and the masks that change are the layers not listed. With Metal5
changed, the list is TopVia1, TopMetal1, TopVia2 and TopMetal2, and the masks
of Metal1 to Metal5 and Via1 to Via4 change. The ECO stops unless its start
is r10's own final DEF, whose digest eco/start.md5 holds.

Targets
~~~~~~~

================================================= ======================================
Target                                            Bar
================================================= ======================================
sign-off, ``lce`` (r10 rebuilt exactly)           SIGNOFF PASS
sign-off, ``lce_eco``                             SIGNOFF PASS, record renewed
cells added, removed, moved                       0 each (goals)
rerouted nets beyond the patch's own              each listed with its cause
clock and reset nets changed                      one apb_clk leaf, one apb reset leaf
pix_clk setup at slow                             at least +0.50 ns
worst hold, no hold buffer added                  at least +0.150 ns slow, +0.014 ns fast
apb_clk, shift, recovery and removal              met
equivalence, ECO netlist                          equal to the patched synthesis and RTL
scan shift through every chain                    passes, FAILED in the apb_clk chain
spare check on the ECO layout                     used spares listed, rest tied and open
power at the workload, typical corner             at most 169.9 mW
IR drop, current density, own checks              as release 1.4, all pass
extra-rule DRC on the ECO GDS                     no marker
================================================= ======================================

A metal-only change cannot move release 1.4's slow register skew of 0.213 ns,
which stays open.

Speed grade of release 2.0
--------------------------

Release 2.0 is a new base layout, every layer new, that closes pix_clk at
140 MHz (7.142 ns), about 11% over the specification's 126 MHz. At the
bench's bound of 7.5 pixels a cycle the block then takes 1.05 Gpixel/s, a
12.6-megapixel frame at 83 frames/s. Function, outline, pins, pin order,
clocks, modes, port prefixes and port budgets in ns are release 1.5's.
Register interface revision 3, which release 1.5 added by a metal-only ECO,
is now in the RTL, the model and the testbench, and the ECO's configuration
and scripts retire. Release 1.5 is rebuilt from its own commit.

One layout is signed off twice, as a part is binned. ``lce`` holds it to the
specification's limits at 126 MHz, and ``lce_140`` to the same limits with
pix_clk at 7.142 ns in func. The two functional constraint files differ only
in the pix_clk period and share the rest. apb_clk (20 ns) and shift (40 ns)
are unchanged. Every check of ``lce_140`` is at least as tight as the same
check of ``lce``, but a half-cycle path gains only half the period
difference (0.397 ns) at 126 MHz, so ``lce``'s setup target of +0.50 ns
binds there unless the half-cycle paths keep over +0.10 ns at 7.142 ns.
Synthesis and every layout stage time at 7.142 ns, so the 126 MHz sign-off
is a check and not a target.

Budgets at 7.142 ns
~~~~~~~~~~~~~~~~~~~

Figures are at the slow corner, after the setup uncertainty of 0.25 ns and the
5% derates.

======================================= ========================================================
Path                                    Budget
======================================= ========================================================
SRAM read into the register at the pins 6.42 to 6.59 ns of clock-to-output, 6.74 to 6.92 ns
                                        derated, and about 0.4 ns of wire, scan mux and setup.
                                        Release 1.4 kept +0.631 ns at 7.936 ns (run s12) with a
                                        lead of 0.27 to 0.40 ns, so the same lead leaves about
                                        -0.16 ns here. The lead must reach 0.6 to 0.7 ns.
falling-edge wrapper registers into     half a period, 3.571 ns, less the lead and 0.25 ns,
the macro                               about 2.6 ns for clock-to-output, wire and the macro's
                                        setup (A_MEN and A_WEN up to 0.97 ns at a 595 ps slew,
                                        0.45 ns at 190 ps)
rising registers into the falling-edge  3.571 ns less 0.25 ns, for a register and a 2:1 select
wrapper registers
engine loop (stage 4)                   6.89 ns, against about 3.3 ns of logic
out\_ ports                             7.142 - 4.0 - 0.25 = 2.89 ns from the registers' mean
                                        clock arrival, for a register, the port buffer and the
                                        north band's wire
in\_ ports                              7.142 - 3.2 - 0.25 = 3.69 ns, for the port buffer, wire
                                        and capture
reset recovery at pix_clk registers     release 1.4 kept +1.330 ns, worst at a falling-edge
                                        register, which loses half of the 0.794 ns, so about
                                        +0.93 ns
======================================= ========================================================

The read path sets the grade. The macro's Liberty gives no minimum cycle time,
so its access time at slow is the bound, and with no lead the period could be
no shorter than about 7.6 ns. The SRAM clock pins lead their capture
registers on purpose, which is a bounded skew and not a balance. Hold at the
macro's inputs stays met by the falling-edge launch, and the lead adds to it.
The read data's hold at its capture register has the macro's clock-to-output
at fast (2.32 ns) less the lead at fast, about 0.3 ns.

Long paths found at placement at 7.142 ns are fixed at their cause:
placement and the floorplan first, then the RTL where a report shows a logic
path that no placement can meet. Every RTL change names the report that calls
for it and keeps the locked testbench and the equivalence proofs passing.
At placement every class but the read path kept its slack once the tree was
in and the design repaired. The one RTL change is for the duty window: the
input stage's compare of a beat's column against the line above fed the line
store's falling-edge request registers, a half-cycle path that kept only
+0.569 ns on the first layouts (path classes of trial k9). The compare is now
made in the cycle that accepts the beat, against the line state that the beat
before it leaves, and registered with the beat, so the half-cycle path
carries a register and the bank select alone.
The SRAM read path is a single-cycle path. The macro's output changes after
every edge at one read a cycle, so no multicycle path goes on it.

SRAM lead
~~~~~~~~~

The tree keeps release 1.4's structure: one tap for every register below the
trunk's middle buffer, the strips' falling-edge inverter copies, and an early
buffer above each strip's SRAMs. Release 1.4 set the lead on the global
routes, before hold repair, and lost 0.06 to 0.13 ns of it at fast by
sign-off (0.13 to 0.29 ns at slow), which at 140 MHz is the whole margin. So
the lead is now set last, by a stage of its own after detailed routing:

- It reads the routed database with extracted parasitics and times the slow
  corner with the derates.
- For each macro it measures the lead against that macro's own capture
  registers (their mean clock arrival less the macro's clock arrival), the
  read slack, and the setup slack of the falling-edge hop into the macro.
- It trims only the early SRAM nets, by the number of buf_2 pads in front of
  each strip's early buffer, and routes only the nets that the trim changed.
  The first pad of each strip stays, so the trunk's own net is never
  rerouted.
- A pad removed lengthens the lead and shortens the hop by the same amount,
  so their sum is fixed. A macro's read slack and hop slack must add up to at
  least 0.82 ns: +0.10 ns for the read and 0.72 ns, a tenth of the period with
  margin, for the duty window below. The stage aims the read slack at
  +0.15 ns and takes pads out only while every hop keeps 0.72 ns, and below
  that only as far as the read floor needs. It puts a pad back where the read
  slack has a pad to spare and the hop is under 0.72 ns.
- It extracts and times the trimmed layout again, and stops the flow when a
  read slack or a hop is under +0.10 ns. The ECO stage after it repairs setup
  and hold on the extracted layout.

The stages before it aim at a lead of 0.65 ns at slow, so that the trim is a
pad or two. The clock report gives each macro's lead and read slack at every
corner, beside the register skew and the mean insertion delay.

Register skew keeps its bars of 0.20 ns at slow and 0.15 ns at fast. Release
1.4's tree measured 0.213 ns at slow, where one falling-edge inverter copy
drove eight registers 22 ps early, and the plan proposed a leaf buffer behind
every inverter copy. On the first layout at 7.142 ns (r11) the skew was
0.244 ns at slow and 0.157 ns at fast, and the earliest registers were not
below a falling-edge copy: 24 of them hung on three leaves of the line store's
read-data capture registers, 0.13 to 0.16 ns ahead of the registers' mean,
and without them the skew would have been 0.195 ns. The structure tried
instead pads the tree's early leaves. On the global routes, every leaf below
the tap whose registers lie more than 0.10 ns ahead of the registers' mean at
slow gets buf_2 pads in front of its buffer, up to that mean. Those are the
read path's capture registers, so the pads also lengthen the lead that the
lead stage then measures.

The global routes time the long clock wires up to 15% slower than the
extraction does, so a leaf left alone there just inside 0.10 ns can end 30 ps
further ahead on the routed layout, and a padded one can end 0.10 ns behind
the mean. Three rules hold the bar on the extracted layout:

- A leaf is timed on the rising edge at its registers' clock pins, which for
  a falling-edge register comes from the source's falling edge. The pin's
  falling edge can lie 80 ps away, and on d6 it had hidden an inverter copy
  with eight registers, 0.169 ns ahead of the mean.
- Where a leaf's driver also feeds other clock cells, the pads go between the
  driver and the leaf's registers alone, so the rest of the subtree keeps its
  timing. No leaf of r15 or d8 has such a driver, so this has not acted yet.
- The ECO stage measures every leaf again on the extraction, before its
  repair. A leaf more than 0.10 ns ahead of the mean gets pads, and a padded
  leaf more than 0.10 ns behind it loses as many as bring it nearest the
  mean. Only the new pads move, and only the nets whose pins changed are
  routed again.

The clock report fails a routed layout whose register skew is over either
bar.

Duty cycle
~~~~~~~~~~

The half-cycle paths need about 2.66 ns of high time and 2.67 ns of low time.
With H the high time, a path into a falling-edge register has H, and a path
out of one has T - H. From the worst setup slacks at 50%, s_rf into and s_fr
out of the falling-edge registers, the block takes a high time from
0.5 T - s_rf to 0.5 T + s_fr. At 7.142 ns that is about 37% to 63%, against
33% to 70% at 126 MHz. The integration notes give the window from
``lce_140``'s slacks, and it must cover at least 40% to 60%.

Spare cells
~~~~~~~~~~~

The groups and their rules stay, with two changes from the release 1.5 ECO.
Every pin of every spare must have an access point on the routed base: a base
wire over the output of one or3_2 barred it in 1.5 (router message DRT-0073).
The outputs are open, so the router keeps nothing free for them: trial k9
left 117 of 10,414 spare pins, all outputs, under its own wires. From global
routing to the finish the flow now keeps one Metal2 track free over every
open spare output, on the pin's tallest shape, by an obstruction that the
finish removes. Over the whole pin, the obstruction also closed the tracks of
the gate's own inputs. A check of the project's
own finds the router's access points for the spares with every base wire
held as fixed metal, and fails on release 1.4's layout (149 pins, among them
the or3_2 that release 1.5 barred). The group's tiehi, which no
metal-only change can connect without adding a cell, is replaced by a second
or3_2, the master that 1.5 ran short of.

Targets
~~~~~~~

================================================= ======================================
Target                                            Bar
================================================= ======================================
sign-off, ``lce`` and ``lce_140``, one layout     SIGNOFF PASS, record renewed
pix_clk setup at slow                             at least +0.10 ns under ``lce_140``,
                                                  at least +0.50 ns under ``lce``
SRAM read slack at slow, each macro               at least +0.10 ns, lead given at every
                                                  corner
worst hold                                        at least +0.150 ns slow, +0.014 ns fast
hold buffers                                      at most 400, under 2% of cell area
apb_clk, shift, recovery and removal              met in both configurations
duty window at 140 MHz                            covers at least 40% to 60%
pix_clk register skew, extracted                  0.20 ns slow, 0.15 ns fast, or listed
pix_clk mean insertion at slow                    at most 2.0 ns
reset trees                                       at most 10 buffers deep, no hold buffer
power at the workload, typical corner             at most 188.8 mW under ``lce_140``
                                                  (169.9 mW x 140/126), at most 169.9 mW
                                                  under ``lce``
IR drop, current density                          3% a rail, within the LEF's DC limits
spares                                            as release 1.4, every pin with an access
                                                  point
equivalence, scan, four-state                     as release 1.4
outline, pins, macros                             as release 1.5
DRC, LVS, extra-rule DRC                          clean, no waiver, no marker
================================================= ======================================

Compact derivative of release 2.1
---------------------------------

A second SoC takes the encoder unchanged in function, pins, clocks and
constraints, in a slot 2,680 um wide and 2,000 um tall with the same edges.
Release 2.1 lays the same synthesized netlist out a second time in that
outline and signs it off at the specification's 126 MHz as
``lce_compact``. Release 2.0's layout r13, signed off as ``lce`` and
``lce_140``, stays as it is, and make still rebuilds it exactly.

The derivative has its own settings file, read after the released settings
by the same stages. It holds the outline, the floorplan, the period that the
stages time at, the thread count and the bounds of the floorplan check. The
released settings do not change, so r13 is rebuilt from the same inputs. Its
layout goes to a folder of its own and its configuration reads only that
folder.

Outline and area
~~~~~~~~~~~~~~~~

The ring margins stay (30.72 um east and west, 30.24 um north and south), so
the core is 5,455 sites by 513 rows, 2,618.40 x 1,939.14 um, and the die
2,679.84 x 1,999.62 um. The die area of 5,358,662 um2 is 9.8% under
release 2.0's 5,942,231 um2, inside the derivative's goal of 5,340,000 to
5,360,000 um2. The height is unchanged, so the rows, the macro columns and
the 350 um north band keep their sizes, and only the width shrinks by
291.84 um.

================================== ============= ===============
Area                               r13           derivative
================================== ============= ===============
core                               5.643 mm2     5.077 mm2
macros                             2.101 mm2     2.101 mm2
cells at the start (RTL freeze)    1.456 mm2     1.456 mm2
start utilization                  63.0%         70.1%
cells after the tree, repair and   1.573 mm2     same, expected
spares (r13)
end utilization                    65.1%         about 72.4%
hard keep-outs                     2.307 mm2     2.307 mm2
left for standard cells            3.336 mm2     2.770 mm2
average use of what is left        47.2%         56.8%
================================== ============= ===============

The hard keep-outs are the seven columns with their halos (6 um on the pin
side, 10 um behind) up to 10 um over the column tops at 1,590.46 um, and the
30 um gap between W1 and W2. The halos of columns 1 and 7 that would lie
outside the core are cut off, so the keep-outs are 1,441.6 um x 1,600.5 um.
The rate buffer and W1 channels keep their 50% partial blockage. Counted at
that limit they take 0.286 mm2 more, so the engine regions and the north band
carry about 63% at the end.

The floorplan check takes its bounds from the layout's settings. For the
derivative the core aspect is 1.35 (1.30 to 1.40 passes) and the start
utilization 69% to 71%. The check measures the placed cells without the spare
groups, which were planned after the outline was fixed, and reports the
spares beside them. r13's placed cells take 1.481 mm2 (63.5% of its core with
the macros), which gives 70.6% in the derivative's core, and the spares add
0.8 points. ``lce``'s bounds (1.45 to 1.55, 62% to 70%) stay. r13's upper
bound of 70% was set on the first layout, and no run records a block that
failed to route above it. The derivative's trial measures whether about 72%
after the tree and repair routes.

Floorplan trial
~~~~~~~~~~~~~~~

Trial A keeps the released column structure and the released channels, and
takes the width out of the engine regions:

================================ ========= ============
Space (um)                       r13       derivative
================================ ========= ============
seven turned columns             1,339.4   1,339.4
rate buffer channels (1-2, 6-7)  150 each  150 each
W1 channel (3-4)                 100       100
W1 and W2 back to back (4-5)     30        30
engine regions (2-3, 5-6)        570.4     424.5 each
================================ ========= ============

The channels cannot narrow much. Each rate buffer macro has about 140
registers at its pins (64 read-data captures and 76 falling-edge launches),
about 560 registers of 65.3 um2 in a rate buffer channel, which take 96% of
what a 60 um channel would allow under its 50% blockage, and each channel
carries about 280 nets north on Metal2 and Metal4. Each engine, at about
0.6 mm2 of cells, no longer fits its strip of 424.5 x 1,590 um and fills
more of the north band above it than on r13. Both buses, the merger and the
engines then meet in 57% of the die's width instead of 52%.

The trial is judged at placement and global route at 7.936 ns, on:

- the cell density of each strip and of the north band;
- the global route edges over their hard capacity and over their adjusted
  capacity;
- the congestion map near the pin window;
- the worst setup path of each path class at slow.

Detailed routing starts only when three conditions hold. No edge is over its
hard capacity, no more edges are over their adjusted capacity than on r13
(10), and every path class is within about 5% of the period (-0.40 ns) on
the global routes, after the tree and its repair. At placement the clocks are
ideal and the placement's own buffering is not yet repaired, so those figures
are recorded but do not gate. r13 itself had 10 edges over adjusted capacity with tracks still
free, so a gate of no overflow at all would stop every layout the project has
made. The count moves by several edges between layouts of one netlist (r12,
which r13 repeats from the tree on, had 15, and earlier clean layouts 13 to
18), so a trial near the bound is judged by where its crowded edges lie as
well as by their number.

If trial A misses the gate, floorplan B is designed from the data flow and
judged on the same figures.

Trial A kept every class over +0.8 ns at global route but had 42 edges over
the adjusted capacity, in three places: engine 1's palette history packed
into the corner between its region and column 6's top, the merger's CRC-32
under the out\_ pins (r13's one crowded spot), and the cells at W0's pins.
The engine regions held 64% of their room and the north band 60%, against
56% and 40% on r13.

Floorplan B gives the engines the width of one rate buffer channel. Each
packer moves into its engine region, and the half of its rate buffer next to
the region (half 1, columns 2 and 6) is turned to face it. Half 0 (columns 1
and 7) keeps a channel of 80 um for its own 280 pin registers and the 140 or
so read-data nets that it sends north. Its write data cross column 2 or 6 on
Metal5, as W1's bits cross the line store. The channels take 290 um in place
of 430 um, so each engine region is 494.6 um wide and faces two columns, and
the strips hold 62% and the north band 57% after the tree and repair.

============================ ======== ======== ======== ========== ==========
Figure at global route       r13      A        B        B, 65% bin B, merger
                                                                   area 45%
============================ ======== ======== ======== ========== ==========
edges over hard capacity     0        0        0        0          0
edges over adjusted capacity 10       42       22       35         40
engine strips                56%      64%      62%      62%        66%
north band                   40%      60%      57%      58%        50%
worst path class at slow     n/a      +0.830   +0.715   n/r        n/r
============================ ======== ======== ======== ========== ==========

The worst class, in ns at 7.936 ns, is the merger and CRC on A and the SRAM
read on B, and n/r is not run. r13 was timed at 7.142 ns.

B removed the corner spot and halved the count. Two more trials aimed at the
CRC spot, where 17 of B's 22 edges lie. The CRC's XOR trees gather bits from
the whole 870 um of the out\_ pins, so their horizontal wires cross the
middle of that span, and the tracks there grow with the height over which
the trees spread. A bin target of 65% in place of 70% spread every cell and
made both spots larger. A partial blockage of 45% over the north band under
the out\_ pins spread the merger and cut its spot to 7 edges, but the
engines it pushed back into their strips (66%) crowded W0's pins and engine
1's corner with 32 more. After these four attempts the routing gate stays
missed and listed. B's remaining edges still had free tracks, and detailed
routing of B left no violation, so the derivative is built on B.

The spot is the CRC's own cone: about 3,500 cells between its 65 registers
and the beat buffer, XOR and XNOR trees for the most part, half of them in
310 x 64 um. Global placement on the derivative keeps two free sites on
either side of each of these cells, which spreads the trees over more rows
and leaves the rest of the north band at its density. Layout d8 has 8 edges
over the CRC in place of 15 (d7, the same placement without the sites), and
21 over the adjusted capacity in all, against d4's 24. The gate of 10 stays
missed and listed.

Timing, clock and power
~~~~~~~~~~~~~~~~~~~~~~~

The leaf pads of release 2.0 start at 0.08 ns ahead of the registers' mean
on the derivative, 20 ps inside half the skew bar, since the detailed routes
moved the earliest read-data capture leaf 7 ps further ahead of the pads'
aim on the first routed layout of B (skew 0.202 ns at slow). The ECO stage
trims padded leaves that lie more than 0.08 ns behind the mean.

The derivative times at 7.936 ns, the specification's period, from
placement on. Synthesis is shared and stays at 7.142 ns. r13 met ``lce``'s
+0.50 ns setup target only because its stages timed at 7.142 ns, which hid
0.794 ns of margin on full-cycle paths and 0.397 ns on half-cycle paths. The
derivative's repair after the tree, on the global routes and in the ECO
stage therefore aims at +0.50 ns of setup slack instead of zero. The SRAM
read path gains the 0.794 ns of the period difference against r13's
+0.178 ns, and hold on the read data does not depend on the period. The
falling-edge launch into the macros gains 0.397 ns of hold.

The clock structure and every clock stage are r13's. The trunk, tap, strip
inverter copies, early SRAM buffers, leaf pads and reset trees are built by
the same stages on the new geometry. The way from the root to the trunk
buffer at the core's middle is 146 um shorter, and the tap still drives
every register, so the mean insertion is expected to stay near r13's
1.897 ns. The clock report measures it. The lead stage keeps its read
floor of +0.10 ns on every macro. Its hop aim becomes 0.80 ns, a tenth of
7.936 ns with margin, so that the duty window at 126 MHz covers 40% to 60%.

The power grid keeps its straps and pitches (TopMetal1 north to south every
30 um, Metal5 east to west over the columns). The same netlist at the same
period and workload draws about r13's 166.4 mW under ``lce``, with a little
less wire. The static drop and the Metal1 current density scale with the
local current, which the denser engine regions raise by well under a factor
of two, against r13's 0.125% drop and 44.7% of the current limit.

Spares keep their mix, reach and rules. The stage counts its groups from
the new outline, and every row site must lie within 200 um of a group.

Build and checks
~~~~~~~~~~~~~~~~

make builds both layouts from the one synthesized netlist. r13 keeps its
eight router threads, since its results repeat only at a fixed count, and
the derivative runs beside it on six. CI runs both flows through detailed
routing and the lead stage in parallel, proves both routed netlists equal to
the RTL, runs the sign-off command's lock, design and bench groups once for
the RTL, and the layout checks on both layouts. The checks after routing
also run for both layouts side by side, since in series they would take CI
well past its 30 minutes. ``make signoff`` signs off
``lce``, ``lce_140`` and ``lce_compact`` and runs every own check on both
layouts. The derivative gets hand-off views of its own (GDS, LEF, Liberty of
func and shift, netlist, SPEF and SDC).

Targets
~~~~~~~

================================================= ======================================
Target                                            Bar
================================================= ======================================
sign-off                                          SIGNOFF PASS under ``lce_compact``,
                                                  ``lce`` and ``lce_140`` still pass on
                                                  r13 rebuilt exactly
outline                                           die 2,679.84 x 1,999.62 um, start 69%
                                                  to 71%
pins                                              released order, 456 north pins over
                                                  1,532 um centred, west pins beside the
                                                  north band
pix_clk setup at slow                             at least +0.50 ns at 7.936 ns
SRAM read slack at slow, each macro               at least +0.10 ns, lead given at every
                                                  corner
worst hold                                        at least +0.150 ns slow, +0.014 ns fast
hold buffers                                      at most 400, under 2% of cell area,
                                                  or listed with r13's cause
apb_clk, shift, recovery and removal              met
duty window at 126 MHz                            covers at least 40% to 60%
pix_clk register skew, extracted                  0.20 ns slow, 0.15 ns fast, or listed
pix_clk mean insertion at slow                    at most 2.0 ns
reset trees                                       at most 10 buffers deep, no hold buffer
power at the workload, typical corner             at most 169.9 mW
IR drop, current density                          3% a rail, within the LEF's DC limits
routing                                           the trial's gate before detailed
                                                  routing, no router violation after it
spares                                            as release 2.0
equivalence, scan, four-state                     as release 2.0, on the derivative's
                                                  netlist
DRC, LVS, extra-rule DRC                          clean, no waiver, no marker
================================================= ======================================
