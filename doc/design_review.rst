Design review
=============

The plan was reviewed twice before and during design work, each time by
reviewers who had no part in it and who worked concrete cases through the plan
and the requirements. The tables keep each fault found, its fix and what
covers it. Bench runs are those of the top-level testbench, named by their
plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reads of the previous line issued ahead of the input: at a bank swap the
       first reads of line n+1 fall in the cycles that still write line n's
       last beats into the same single-port bank.
     - high
     - Each beat's read of the line above is issued in the same cycle as its
       write of the current line into the other bank; the beat waits in
       registers for the read data.
     - Bench run ``test=back_to_back``: full-width random lines back to back
       and the same at the minimum width, against the model and decoded.
   * - R2
     - With one engine a 4,096-pixel noise line is 1,024 groups of 98 bits
       (784 words), and a rate buffer half holds 512.
     - high
     - Both packers and both rate buffers stay with one engine, and lanes are
       fixed by group parity, so the packet format does not depend on the
       engine count.
     - Project target ``make test-one-engine`` (the bench with
       ``NUM_ENGINES`` = 1 on incompressible full-width lines).
   * - R3
     - The loop stage done naively (match fix-up, count, length, compare,
       390-bit update) takes about 8.35 ns with derate and uncertainty
       against 7.936 ns.
     - high
     - Everything that does not depend on the adaptive state is computed a
       stage earlier: Rice lengths for every k, the next k, distinct colours
       and the history match, with a fix-up for the group ahead. The history
       has fixed slots and a round-robin pointer.
     - Engine synthesis and placed timing at the slow corner, with the loop
       path reported in runs/.
   * - R4
     - A pixel-side reset alone in mid-frame clears its copy of the
       configuration while the register side still shows the programmed
       width, so the next frame is coded with the default width.
     - high
     - After its reset the pixel side asks for the whole set, the register
       side sends it, and in_ready stays low until it has landed.
     - Bench run ``test=resets``.
   * - R5
     - 4.0 mm2 as placed cannot hold the cell mix of the approved subset
       (20,000 scan flops at 65.3 um2 and 80,000 cells at about 11 um2 are
       2.2 mm2, 4.3 mm2 with the macros).
     - high
     - First core 3,200 x 2,130 um; the outline is set from the first
       synthesis at 63% and fixed at RTL freeze.
     - The floorplan check on the placed design (utilization).
   * - R6
     - One flat level might not fit CI's time or the machine's memory.
     - high
     - Kept flat: the layout tools take a block of this size to GDS in
       minutes here. The engine becomes its own level if synthesis gives over
       150,000 cells or the CI flow passes 90 minutes.
     - CI flow time and the sign-off run's time and peak memory, in runs/.
   * - R7
     - At a width of 128 pixels the merger can start a line only after its
       last word lands, so the half is still unread when line n+2 starts, and
       in_ready falls on every line.
     - medium
     - in_ready is held low only while a beat could reach a rate-buffer word
       that is still unread; the plan derives the minimum width with no stall
       from the real latency.
     - Bench run ``test=widths`` at the minimum width, the minimum plus 8 and
       4,096, with in_ready checked high.
   * - R8
     - Engine 1's first pixel needs pixel 3 above it, outside its part of the
       line store word; engine 0's first pixel needs pixel 7 of the previous
       beat, on the far side of the line store.
     - medium
     - The above word's pixel 3 goes to both engines; the previous beat and
       its pixels above reach engine 0 through a register stage.
     - Bench run ``test=edges`` and the directed case from the model.
   * - R9
     - A group matched a colour at slot 13 against the history before the
       previous group's update; that group inserted four colours and evicted
       it, and the group still codes slot 13.
     - medium
     - Fixed slots with a round-robin pointer; the loop stage cancels hits on
       the slots that the previous group wrote and turns its new colours into
       hits.
     - Bench run ``test=palette`` and the directed case from the model.
   * - R10
     - Handshake flops reset by either domain's reset: a pixel-side reset
       released on a pix_clk edge reaches apb_clk flops without a
       synchronizer, in the cycle that an APB write starts.
     - medium
     - The AND of both raw resets is synchronized into each domain for that
       domain's handshake flops; apb_pslverr during a pixel-side reset comes
       from the register side's own copy of that reset.
     - Bench run ``test=reset_access``; the crossings check.
   * - R11
     - Over a turned macro the Metal2 blockages and Metal4 supply pins cut
       every north-south track, and W1's bits for engine 1 cross two columns.
     - low
     - North-south routes use the gaps between columns, and Metal5 crosses the
       columns east-west.
     - Congestion map at global route of the first placement.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With 4,096-pixel raw lines, line n+2 is admitted while the merger still
       has eight words of line n to read; out_ready then falls for 600
       cycles, and in_ready can only fall at a line start, so line n+2
       overwrites the unread words under a valid CRC. A shorter stall puts a
       read and a write on one single-port macro in one cycle.
     - high
     - in_ready is decided beat by beat: beat j is taken only when the
       merger has read more than j words of the line two before in that half
       (beat j writes words j or lower). A write to a half wins over a read
       of it, and the read waits a cycle.
     - Bench run ``test=backpressure`` (long stalls right after a full-width
       line starts); assertions in the rate buffer.
   * - S2
     - The plan both split one engine's groups over the two lanes and said
       that lane 1 is empty with one engine; a receiver built on the second
       reading drops half of every line under a valid CRC.
     - high
     - The specification fixes lanes by group parity at either engine count;
       the packet format does not change.
     - Project target ``make test-one-engine``, packets compared with the
       two-engine model.
   * - S3
     - A register-side reset asserts asynchronously while a configuration set
       is crossing and clears the held data under the pixel side's capture,
       so a frame can be coded with a mixed set.
     - high
     - The pixel side stages a received set and commits it only if the
       register-side reset, brought in through two flops, stayed inactive
       from the transfer's start until three cycles after it.
     - Bench run ``test=reset_min`` (resets asserted in each cycle of a
       transfer).
   * - S4
     - After a pixel-side reset in mid-frame the plan left open what happens
       to beats before the next in_sof: they would meet a cleared
       configuration and a column counter at 0.
     - medium
     - The specification discards beats until in_sof after a pixel-side
       reset: no line store or rate buffer write and no packet.
     - Bench run ``test=markers``.

Budgets rechecked and holding: the SRAM read path keeps about 0.4 ns at the
slow corner after derate and skew; the rising-to-falling hop into the macros
keeps about 0.5 ns; the 256-bit CRC-32 step is about 4 ns; port budgets leave
at least 1.7 ns; Metal5 over a column has about 1,400 free tracks against at
most 140 needed. Scan chain order, the reset bypass, clock gates and shift
clocks showed no fault.

Closure review
--------------

A third round read the signed-off result of runs r3 and s2 as a hand-off, and
a review of the macro selection change (C6) followed it. Runs r4 and s3 are
described in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The outline was fixed at RTL freeze but was not among the
       specification's limits, and the cell ceiling still stood at twice the
       105,000-cell estimate, which the first synthesis (70,472) replaced.
     - medium
     - The locked limits hold the die area from 5,940,000 to 5,944,500 um2 and
       a ceiling of 141,000 cells. The plan records 70,472 cells as the
       planned size.
     - Sign-off's goals, size and lock checks (run s3).
   * - C2
     - CI judged the routed layout with a 650-line script of the project's
       own that traced wires, supply pins and constraint lookups again, a
       copy of checks that the sign-off command makes.
     - medium
     - CI runs the command's sdc, constrained, exceptions, corners, macros,
       placement, grid, routing, antenna, parasitics and slack checks on the
       layout that it routed. The script and its fault entry are removed.
     - CI on a clean clone, 29 min 41 s.
   * - C3
     - The flow extracted every corner at nominal RC, while sign-off times
       the slow corner at 1.12 and the fast corner at 0.88 times the
       capacitance, so repair aimed at figures that sign-off does not judge.
     - medium
     - The detailed-route, ECO and finish stages, the clock report and the
       views read one extraction per corner with sign-off's spread.
     - Run record r4, table of the flow's slack against sign-off's.
   * - C4
     - The flow went from detailed routing to fill with no post-route repair
       stage, though the hand-off lists ECO scripts.
     - medium
     - ECO stage on the routed database: timing in both modes at the sign-off
       corners, repair to +50 ps setup and +20 ps hold, placement and routing
       of what changed, rule and antenna checks, a list of every change.
     - Run r4 (no change needed) and a trial on the r3 layout at +80 ps hold
       (1,685 buffers, routed clean).
   * - C5
     - The specification let the first statistics snapshot after a
       register-side reset appear anywhere from about 10 to 17 apb_clk cycles,
       so a change of that behaviour (control mutant 104) passed every test.
     - low
     - The interface specification and the model give edge 16 or 17, the
       read windows around it and the apb_pslverr window after that reset.
     - Bench runs ``test=resets`` and ``test=reset_access``.
   * - C6
     - No rule said when a macro may be selected. The RTL read the line store
       on a frame's first line and past the line above, and read the shorter
       rate-buffer lane past its own words, data that nothing took. Control
       mutants 96, 101 and 105 added such reads and survived.
     - medium
     - The plan states the macro selection rule. The line store reads only
       where the line above is used, and each lane has its own read request.
     - Macro pin monitor in every bench run, on the RTL and both netlists.
   * - C7
     - Review of C6: the plan placed a frame's first line in bank A, while the
       bank follows the parity of coded lines across frames; the rule was not
       limited to functional mode; discarded beats, words dropped by a pixel
       reset and the pin latencies were not stated.
     - medium
     - Plan and interface specification corrected. The RTL change itself
       showed no fault, and the new request path keeps +0.71 ns at slow.
     - Macro pin monitor (banks alternate within a frame; a frame's first
       line may take either).

Release review
--------------

A fourth round read release 1.0 as a chip team loading its views would, with
the runs of that release. Items 1 to 4 came from it, and item 5 was found
while the layout was rebuilt for item 1. The runs are described in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The functional timing model read ``scan_out`` against ``apb_clk`` at
       -0.238 ns at slow where flat timing had +0.598 ns. Every scan port was
       timed against both clocks, so the scan outputs of the 15 pix_clk
       chains made paths to apb_clk that only the crossing bound covered, and
       the bound cannot take the clock insertion out of the model's arcs.
     - medium
     - scan_in[k] and scan_out[k] are timed against the clock of chain k
       alone in both modes, and scan_en against both. The assignment stands
       once in the constraints and in the plan, and the scan stitching stage
       stops when its chains differ from it. No false path was added.
     - View correlation on layout r8 (scan group within 12 ps in every mode
       and corner); fault ``scan_chains_against_constraints``; sign-off runs
       s5 and s6.
   * - 2
     - The views were correlated for the functional mode at slow and fast
       only, so the shift model and the typical corner went unchecked.
     - low
     - ``make view-correlation`` times both modes at all three corners and
       lists every difference over 20 ps with both sides' worst paths.
     - View correlation on layout r8: the only differences over 20 ps are
       out_* hold at slow (21 ps) and typical (39 ps) in both modes, with
       the model pessimistic (no reconvergence credit).
   * - 3
     - The macro monitor let a frame's first line take either line store
       bank, so an RTL whose bank parity restarts at each frame passed every
       run. Its packets are correct, but it breaks the plan's rule.
     - low
     - The monitor holds every line to bank n mod 2, with n counted from the
       pixel-side reset across frames, in RTL, netlist and mutant runs.
     - Fault ``line_store_parity_per_frame`` (the edges run fails); bench and
       gate-level runs of s5 and s6.
   * - 4
     - The grid stage reports 1,474 blocked via stacks over the SRAMs and
       stripe counts below the totals, and nothing said whether every macro
       supply pin is still reached or what drop the macros see.
     - low
     - The plan's power grid section gives the cause (the grid's own Metal5
       straps), that every supply pin of every macro is reached, and the
       worst static drop at the macro pins from sign-off's per-pin voltages.
     - Sign-off's grid, macros and ir checks.
   * - 5
     - With the new scan constraints the layout came out with 3,679 hold
       buffers (2.19%, over the 2% budget), because the tree clocked some
       gated branches up to 224 ps after the branches that feed them. The
       rebuilt layout then broke the macros' slew limit on three tied A_BM
       pins (0.63 ns against 0.595 ns), which the flow's timer does not see
       because it treats constant nets as ideal.
     - medium
     - Tree skew bound of 100 ps in place of 150 (1,639 buffers, 0.97%). The
       ECO stage gives every buffer or inverter of a tie tree that drives a
       macro pin at least the drive of buf_4 or inv_4.
     - Runs r5 to r8; hold-buffer check and sign-off's electrical check in
       s5 and s6.

Clock structure review
----------------------

The clock distribution of the plan (Clocks and resets, Clock distribution)
was reviewed before it was built, by a reviewer who had no part in it and
read only the requirements and the plan. The reviewer worked hold across
gated branches at the fast corner, the SRAM clock pins, scan shift with both
clocks and the half-cycle paths of the falling-edge registers through the
plan, with 130 nm figures of their own where the plan gave none, so the
failing cases are estimates. Run r9 is the first layout with the structure,
and sign-off runs s7 and s8 judged it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The strips are balanced on their means, which bounds no path. A
       gated branch 60 ps late moves a 4,100-register strip's mean by 8 ps,
       so a path with no logic from strip 0 into a gated branch of strip 1
       comes out at -0.048 ns at fast with 110 ps of skew.
     - medium
     - The plan now says that the balance is on the means and that each
       strip tree's own skew is bounded at 100 ps by the tree builder.
       Paths between strips and between gated branches are repaired for
       hold, and the runs report the hold buffers by endpoint class so that
       their cost stays visible. No per-path bound was added.
     - Hold-buffer classes of r9 (``make hold-classes``); sign-off hold.
   * - C2
     - Chains stitched by location hop between gated branches. If 10% to
       25% of the 11,465 pix_clk links cross a gate boundary and take one
       buf_2 each, scan shift takes 35% to 89% of the 2% hold-buffer budget.
     - high
     - Not changed. Stitching by clock group within a band would walk each
       band once for every group in it, which lengthens the scan wiring
       many times over. The count is measured instead: in r8 the scan
       class took 537 buffers (0.33% of cell area) and in r9 it takes the
       figure given in the run record, within the budget.
     - Hold-buffer classes of r8 and r9; hold-buffer check.
   * - C3
     - One buf_16 drives all of a strip's SRAM clock pins over up to
       2,000 um, with an estimated 0.55 ns slew at slow and 60 ps of spread
       in the lead between the nearest and farthest macro.
     - medium
     - The tree builder extends each early net into a tree of its own to
       the strip's SRAM clock pins (two or four a strip), and the early
       buffer stands on the trunk line beside its branch. The clock report
       gives each macro's lead and the slew at every SRAM clock pin.
     - Clock report of r9 (SRAM offsets, clock slew).
   * - C4
     - The half-cycle paths assume a 50% duty cycle, which the plan does not
       state. An estimated rising-to-falling hop between strips would fail
       at a 40/60 duty cycle.
     - medium
     - The plan states the assumption, and the integration notes give the
       duty-cycle error that the block takes, from the worst half-cycle
       setup slack at slow.
     - Clock report of r9 (half-cycle paths).
   * - C5
     - The plan gives no insertion delay, so port delays that do not follow
       the tree would cost hold at an abutting block (about -0.57 ns on 200
       inputs in the reviewer's case).
     - medium
     - The constraints already count port delays from the registers' mean
       clock arrival. The plan says so, and the integration notes give the
       insertion delay of both clocks at the three corners.
     - Clock report of r9; view correlation.
   * - C6
     - The 150 ps slew aim names no corner and no pins, and early nets,
       pads and gate outputs have no aim at all.
     - low
     - The plan gives the aim as the tree builder's (250 ps in the built
       layout) and that the constraints put no limit on clock slew. The
       clock report reads the slew at every pin of the tree at the three
       corners.
     - Clock report of r9; sign-off's clocks check, which holds the
       register clock pins to 150 ps at typical (108 ps in s7 and s8).
   * - C7
     - Nothing re-checks the balance after routing, and 10% of change on
       0.2 ns of wire is the whole 20 ps window.
     - low
     - The strips are balanced again on the global routes, before hold is
       repaired there. The clock report measures the routed balance.
     - Global route log of r9 (balance lines); clock report of r9.
   * - C8
     - The plan's register count (11,417) did not match the netlist
       (11,465 flops on pix_clk).
     - low
     - The plan takes its counts from the clock report: 11,466 registers,
       49 gates and 14 SRAM clock pins.
     - Clock report of r8 and r9.
   * - C9
     - Stage 4 holds 906 registers behind "its own clock gate", while no
       gate has over 521.
     - low
     - None in this round. The engine table lists registers by stage, and a
       stage's registers may sit behind more than one gate.
     - None.
   * - C10
     - Strips without macros would get an early buffer with no load, and
       the falling-edge copy is described at two depths.
     - low
     - Every strip clocks two or four macros (the plan's strip table now
       names them), early buffers and inverter copies are made only where
       they have loads, and the copy is a sink of its strip's tap net.
     - cts stage log of r9.
   * - C11
     - The read path budget was given as 0.6 ns where the figures give
       0.77 ns, and the lead was charged to the rising-to-falling hop.
     - low
     - Both corrected: the lead comes out of the hop from the falling-edge
       registers into the macro.
     - Clock report of r8 and r9 (SRAM paths).
   * - C12
     - The held configuration and statistics between the clocks seemed
       unbounded.
     - low
     - None needed: the constraints bound every path between the clocks to
       one pix_clk period without clock latency.
     - Sign-off's exceptions and crossings checks.
   * - C13
     - The balance is timed at fast only, while pads and wires scale
       differently to slow, which leaves the strips apart there.
     - low
     - Kept at fast, where hold is decided, since setup at slow keeps far
       more slack than the skew at slow takes. The clock report gives the
       skew at slow.
     - Clock report of r9; sign-off setup at slow.

Register ECO review
-------------------

The register ECO of release 1.3 (plan of release 1.3, Register ECO) and register interface
revision 2 (interface specification, Registers) were reviewed before the ECO
stage was run, by a reviewer who had no part in them and read only the
requirements, the plan and the interface specification. The reviewer worked
back-to-back transfers to one bad offset, a transfer in the first cycle after
apb_rst_n, pixel reset during an error read, the byte address bits, scan
shift on the changed registers and the free sites near the register block
through the documents. Cases 1 to 4 held as specified. E2 and E3 rest on
assumptions about the netlist that the documents did not settle, and the
first trial e1 answered them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Patching every endpoint whose cone changed in structure patches cones
       that synthesis only restructured, anywhere in the flat design, such
       as the engine loop or an SRAM input, and costs timing on a frozen
       layout.
     - high
     - Changed endpoints are found by function. The equivalence checker
       pairs the registers of release 1.2's netlist and of the patched
       synthesis by name and lists the register inputs whose next state
       differs. The patch is then proved: release 1.2's netlist with the
       new cones in place must equal the patched synthesis. A structural
       comparison, tried first, flagged 7,939 of 36,462 register inputs,
       because the flat synthesis restructures widely after a one-module
       change.
     - Trial e1: three register inputs (apb_pslverr, apb_prdata bits 0
       and 1), proof of the patch; sign-off equiv and rtl of ``lce_eco``.
   * - E2
     - A changed clock-gate enable is not among the compared endpoints, and
       register correspondence is assumed. A gate on the read data would
       keep a stale apb_pslverr on a bad write after a good read.
     - medium
     - The functional comparison covers every register, clock-gate and
       macro input and every output (40,298 points, none unmatched). The
       patch script stops on a changed input other than D and on a
       register missing from either netlist. The three registers have no
       clock gate.
     - Proof of the patch; the registers run of the bench (a bad write
       straight after a good read).
   * - E3
     - A cone input joined behind a port buffer whose net is already at the
       fan-out limit of 8 breaks the limit, and only new cells may be
       repaired. A cone input taken from Q_N has no net on a Q-only scan
       flop.
     - medium
     - A cone input net that would pass the limit gets its new loads
       behind a new buffer. In e1 this moved four loads of apb_paddr[2]'s
       input buffer. The stage stops when a cone input pin is not on the
       layout's cell; this patch uses Q pins only.
     - Trial e1 log; sign-off electrical of ``lce_eco``.
   * - E4
     - A new cell whose target lies on a locked start cell frees no fill,
       fill that straddles a footprint stays, and cells of one cone compete
       for one gap.
     - medium
     - The stage takes all fill out before legalizing and puts back, under
       its own name, every fill cell that no new cell overlaps. New cells
       start at the core centre and move to the mean of the pins that they
       join until they settle.
     - Trial e1: placement check clean, new cells within 13.7 um of their
       targets (median 4.6 um); cells_moved 0 in sign-off.
   * - E5
     - Wires of unchanged nets may cross the sites given to new cells, so
       either a router violation stays or the router moves other nets.
     - medium
     - The router reroutes what it needs to and the count is held by a
       goal: sign-off's nets_rerouted (137 in e1, against 105 nets whose
       pins changed) at most twice the first trial's.
     - Trial e1: no router or antenna violation; sign-off routing, drc,
       lvs and goals of ``lce_eco``.
   * - E6
     - The frozen table fails on the first removed gate, or passes with
       unlisted changes, and the reference database is not named.
     - medium
     - The start is release 1.2's routed DEF, which make rebuilds exactly
       from committed files (run r9's hashes). The 17 removed gates are
       listed by name with their reason. Fill is not counted by the check.
       Chains are held by the scan shift simulation through every chain of
       the ECO netlist.
     - Sign-off frozen of ``lce_eco``; scan shift simulation.
   * - E7
     - The targets leave out apb_clk timing, the approved list, the
       hold-buffer share, the 1.3 hand-off views, the revision 2 tests and
       equivalence with the patched RTL.
     - medium
     - Rows added to the plan's targets. The bars on cells added and nets
       rerouted stay at twice the first trial's figures.
     - Release run of 1.3.
   * - E8
     - Read over the whole database, the dead-gate rule removes tap and
       fill cells and any cell whose output was already unloaded.
     - low
     - The stage walks back only from the old drivers of the changed pins
       and never removes a cell without outputs, a register, a clock gate
       or a macro.
     - Trial e1: the 17 removed gates, the same count as the sweep of the
       patched netlist.
   * - E9
     - The box figure does not multiply out, and pins outside the box are
       not covered.
     - low
     - The box is 415.68 by 181.44 um (75,421 um2). The stage reports how
       far each new cell landed from its target instead.
     - Trial e1 log.
   * - E10
     - The specification leaves open what STATUS reads after a pixel reset
       alone, the first edge at which an access can end after apb_rst_n,
       reads at edges 17 and 18, a read straight after a write, and
       whether a snapshot can be read torn.
     - medium
     - Stated in the interface specification, Registers.
     - Bench runs resets and reset_access (reads ending at edges 16 to 19) and
       registers (an access ending at edge 4, each write read back in the
       next transfer). What STATUS reads between a pixel reset and the next
       snapshot, and a read in the edge that a snapshot lands, are stated
       but have no test of their own.

Base 1.4 review
---------------

The plan's section Base layout of release 1.4 was reviewed by a reviewer who
had no part in it and read only the requirements, the plan and the interface
specification, after the first trials (b0 to u2) and before the layout was
fixed. The reviewer recomputed the reset budgets in both modes and corners,
the tree depths against the fan-out limit, the spare reach, area and power,
and the clock figures, and worked ECO cases through the spare groups. B12
was found by the bridge's unit bench in the same step.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The target row read "recovery and removal at least +0.724 ns", which
       removal cannot reach: the plan's own slow figures scaled to fast give
       a pix_rst_n tree of about 0.45 ns, not the 0.7 ns it stated, and
       removal slack of about 0.55 ns in func and 0.36 ns in shift.
     - high
     - The targets are recovery at slow at least +0.724 ns and removal met
       at fast, in both modes, as release 1.2's figure was for recovery
       alone. The tree's delay at fast is taken from the reset report, not
       from the estimate.
     - Reset report on each trial, both modes, and sign-off's slack check
       (s11: recovery +1.330 ns at slow, removal +0.388 ns in func and
       +0.047 ns in shift at fast).
   * - B2
     - On its tree-stage figures the chosen clock missed the insertion bar
       (2.065 ns against 2.0) and the read path missed setup (0.475 ns
       against 0.50), with 8 and 12 ps left on the skew bars.
     - medium
     - The SRAM lead goes from 0.15 to 0.25 ns at fast, since the hop into
       the macro keeps 1.4 ns. The extracted layout is the judge of the
       bars.
     - Layout r10: read setup +0.664 ns, mean insertion 1.896 ns at slow.
       Register skew at slow, 0.213 ns, stays over its bar (README, Open).
   * - B3
     - In shift mode the handshake trees are released from the other
       clock's port through the AND of both resets, a case the plan's
       removal argument did not cover.
     - medium
     - Nothing changed. The shift constraints time both reset ports against
       their own clock, and the reset report reads removal at every reset
       pin in shift mode.
     - Reset report, shift rows of both handshake trees (r10: +0.380 and
       +0.416 ns).
   * - B4
     - The ECO rule "nearest leaf net of its clock" can put an ECO register
       on a leaf of the wrong clock gate or edge, or on a full leaf (nine
       sinks), and a rerouted leaf moves eight registers' clocks where hold
       at fast has little margin.
     - medium
     - The ECO takes a leaf of the same gate and edge with at most seven
       sinks, else splits a leaf with the group's buf_4, and checks hold on
       that leaf's registers before routing.
     - The metal-only ECO after release 1.4 (not run here).
   * - B5
     - A spare flip-flop used by an ECO stays on no scan chain, and the
       shift simulation cannot see that.
     - medium
     - The ECO joins each used spare flip-flop to the nearest chain of its
       clock with metal and gives its own constraints the new chain table,
       or lists the register as unscanned.
     - The metal-only ECO (not run here).
   * - B6
     - A group has no constant one, which a nand3 used as a nand2 or a spare
       flip-flop's reset pin needs, and and3_2 of the patch was dropped
       although the rounding rule keeps every master.
     - low
     - Each group gets a tiehi with its output open and an and3_2. or4_2 is
       left out: or3_2 and or2_2 together stand in for it.
     - check-spares on r10: 126 groups of 28 cells, 2.64% of cell area.
   * - B7
     - The plan said 4,096 loads need four levels below the strip buffer;
       three reach 4,096.
     - low
     - Text corrected. The stage cuts each level into only as many parts as
       its loads need.
     - Reset report: depth 6 on pix_rst_n's tree (4,388 loads in a strip).
   * - B8
     - Samples every fifth row and every 10 um leave sites up to 12.6 um
       from a sample, so 190 um at the samples does not prove 200 um.
     - low
     - The stage's samples only steer where groups go. check-spares
       measures every row site.
     - check-spares (r10: 1,834,503 sites, farthest 168.4 um).
   * - B9
     - The plan put the strips' slow imbalance down to differing slow to
       fast ratios, but 54 ps at fast times the pad's ratio of 2.19 is
       already 118 of the 123 ps.
     - low
     - Text corrected: pads that balance at fast scale the residue, and each
       strip's own spread dominates.
     - Clock report by tap (b0).
   * - B10
     - Only the synchronizer output nets are held from repair, so in shift
       mode hold repair could still buffer the raw port nets that release
       the trees.
     - low
     - The reset report also walks from each reset port to the
       synchronizers and fails on a hold buffer there.
     - Reset report, port rows (r10: none).
   * - B11
     - The specification says in_ready is low while pix_rst_n is asserted,
       but assertion takes about 2 ns at slow to reach every register, so
       an edge in that time can still accept a beat.
     - low
     - Stated in the interface specification, Resets: a transfer on an edge
       within one pix_clk period of the fall may complete at the port and is
       then lost with the rest of the pipeline.
     - Not simulated with delays; stated only.
   * - B12
     - The specification said STATUS and the counters keep the last
       snapshot after a pixel-side reset alone; the bridge clears its copy
       while it sees the pixel side in reset, so reads after the release
       return 0 until a new snapshot lands.
     - medium
     - Specification corrected to the design, which no port test
       contradicts.
     - Bridge unit bench: copy cleared while the pixel side is seen in
       reset, first snapshot at edge 9 after the release.

Release 1.5 ECO review
----------------------

The plan's section Metal-only ECO of release 1.5 was reviewed before the ECO
stage ran, by a reviewer who had no part in it and read only the requirements,
the plan and the interface specification. The reviewer worked transfer
sequences cycle by cycle through the three changed register inputs, the spare
mix and its rules, the new register's clock, reset and scan, the routing
method and the frozen layers. M1 to M6 were found in the architecture plan's
own review of the section and are carried here with the runs that cover them.
N1 to N8 are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``layers`` was written as the layers that may change. Sign-off holds
       each listed layer to the start's wires, vias and fill, so the first
       spare input rewired on Metal2 fails, and the layers meant to stay are
       never compared.
     - high
     - ``layers`` lists the layers that must not change, every layer above
       the highest one that the ECO changes, TopMetal1 and TopMetal2 at
       least. The integration notes name the masks that change.
     - lce_eco frozen, layer/TopVia1 to layer/TopMetal2 with 0 changes
       (q4); the ECO's own comparison (m3: Metal1 to Metal5 and Via1 to
       Via4 changed, the four listed layers unchanged).
   * - M2
     - The incremental route of the touched nets also moves neighbours and
       clock trunks on a routed database, so the clock and the held layers
       fail.
     - high
     - The touched nets are routed in a scratch session from the patched DEF
       with every other net held as special wiring, and spliced back.
     - lce_eco frozen nets_rerouted 55, exactly the nets whose pins changed
       (q4); every other net's DEF text equal to the patched DEF's (m3).
   * - M3
     - Sign-off counts only cells with a connected pin. A tiehi whose output
       is open in r10 would count as added, and an old gate left with no pins
       as removed.
     - medium
     - No tiehi is used, old gates keep their inputs, every tie net stays
       with or without loads.
     - cells_added and cells_removed 0 (q4); structure passes (q4).
   * - M4
     - The buf_4 fallback for the spare flip-flop's clock changes two clock
       nets and clocks its registers a buffer late, so the chain link can
       miss hold at fast.
     - medium
     - The flip-flop goes to an apb_clk leaf with at most seven sinks
       (clknet_leaf_42_apb_clk, 7), and the leaf and chain link are timed at
       fast before routing.
     - m3 before routing: hold at fast +0.349 ns at FAILED's data input,
       +0.221 ns at its scan input, +0.264 ns at the scan input it feeds;
       after routing +0.297, +0.212 and +0.246 ns.
   * - M5
     - A reset leaf of the handshake tree (the AND of both raw resets)
       would clear FAILED on pix_rst_n alone.
     - medium
     - FAILED's reset goes to a leaf of u_reset_sync_apb's tree
       (reset_u_reset_sync_apb_1594_net, 7 loads).
     - Patched bench, registers run: FAILED kept through pix_rst_n at
       200 ns in mid-frame; the mutant reset by the AND of both resets fails
       it.
   * - M6
     - A spare flip-flop outside scan breaks full scan.
     - low
     - A spare flip-flop that joins no chain stops the ECO. FAILED joins
       chain 15 between u_bridge.statistics_copy[14] and [72].
     - Scan shift through every chain of the ECO netlist; check-spares with
       the used list fails a used flip-flop on no chain.
   * - N1
     - With new wiring on Metal1 to Metal4 the highest via used is Via3, and
       the rule "every layer above the highest via used" then freezes
       Metal4, which the ECO changes.
     - medium
     - The rule counts layers above the highest layer that changes, and the
       changed layers are measured from the layout, not taken from intent.
     - ECO comparison of m3 with r10, shape by shape on each layer.
   * - N2
     - The nets whose pins change are rerouted whole, and some of them (the
       write data bit 0 behind its port buffer) have Metal5 in r10, so Via4
       and Metal5 change while the rule counts only the vias the ECO uses.
       The rerouted apb_clk leaf also moves the clock at its seven old
       sinks after the hold check before routing.
     - medium
     - A held net cannot be extended by the router, so whole reroutes stay.
       Taps go on buffered copies without Metal5 where there is a choice,
       the frozen list starts above Metal5, and hold is timed again on the
       spliced database by the finish session and by sign-off.
     - m3: Via4 and Metal5 changed through net19144 alone; finish timing of
       m3 hold +0.045 ns over the layout; sign-off slack (s13).
   * - N3
     - FAILED is a spare instance in the ECO netlist and carries its RTL
       name in the patched synthesis, so a check that pairs registers by name
       finds one unmatched register on each side, and renaming the spare
       would count as a cell removed and one added.
     - medium
     - The spare keeps its name. Both equivalence checks pair registers by
       behaviour where names differ, and the ECO's chain table names the
       spare.
     - Sign-off equiv and rtl pass on m3 (q4); the checker proves the ECO
       netlist equal to the patched RTL (eco-equivalence-routed, registers
       free).
   * - N4
     - "r10 rebuilt exactly" is read from SIGNOFF PASS, which does not
       measure exactness, so an ECO on a rebuilt r10 that differs in one
       shape would pass every check and no longer fit the base masks.
     - medium
     - The ECO stops unless the start DEF has r10's digest (eco/start.md5,
       0eb4dda8). The GDS is written from the DEF by the same merge, and its
       digest is not held, since the GDS carries its write time.
     - make eco-layout (md5sum -c ahead of the plan); release runs rebuild
       r10 with that digest.
   * - N5
     - If the released GDS carried metal fill, wires routed against a DEF
       without fill would land on fill shapes, and refilling would change
       the frozen layers.
     - medium
     - r10 has no metal fill: fill and density are open since release 1.2,
       and the GDS holds the cells and the routed DEF alone. The filler
       cells are unchanged (base_layers).
     - lce_eco frozen base_layers 0 changes (q4). Metal fill stays open.
   * - N6
     - The targets say every own check passes while the slow register skew
       of 0.213 ns stays over its 0.20 ns bar, and the cell counts are only
       goals.
     - low
     - The skew is a target of release 1.4's plan that the clock report
       gives and does not fail on; it stays listed as open. A goal whose
       figure leaves its bounds fails sign-off's goals check, so the three
       counts at most 0 are bars.
     - Sign-off goals on lce_eco (s13).
   * - N7
     - Joining a tiehi whose output is open counts as a cell added, so the
       126 tiehi cells can never serve and no ECO can get a constant one.
     - low
     - None in this ECO, which needs no constant. A later base should tie
       one spare input where high is inactive to each group's tiehi, so that
       it counts as connected.
     - Not covered; stays open for the next base.
   * - N8
     - Antenna repair in the scratch route would insert diodes, a cell
       added.
     - low
     - Repair by layer jumpers alone, and the route fails on any antenna
       violation or cell added.
     - m3: 1 jumper, 0 antenna violations in the scratch route and in the
       fresh check of the spliced DEF.

Checked and holding: a failed transfer followed by a read of APB_ERROR in
the very next cycle reads 1; a clear acts at the end of its own access
phase and never meets a set; after apb_rst_n the first access phase ends at
edge 4, and a pixel-side read ending at edge 4 or 5 fails and sets FAILED;
ID changes in bit 0 alone; the change fits the spare mix (the reviewer's
mapping took 18 to 20 gates); at least 62 apb_clk leaves are needed for 489
registers, so one with at most seven sinks exists, and likewise on the apb
reset tree; chain 15 grows from 489 to 490 flops and scan_out stays.

Release 2.0 speed grade review
------------------------------

The plan's section Speed grade of release 2.0 was reviewed before the new
base layout was built, by a reviewer who had no part in it and read only the
requirements and the plan, with the kit's SRAM and cell Liberty to recompute
figures. The reviewer recomputed the budgets at 7.142 ns at slow and fast,
and worked the lead stage, the duty window, the two configurations against
each other, power and the spare changes through it. S1 to S4 were found in
the architecture plan's own review of the section and are carried here with
the runs that cover them. V1 to V4 are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lead set on the global routes before hold repair, as in release
       1.4, lost 0.06 to 0.13 ns at fast by sign-off (0.13 to 0.29 ns at
       slow). Set at 0.65 ns, the capture registers would see 0.36 to
       0.52 ns, and the read slack at 7.142 ns would be -0.07 to +0.09 ns.
     - high
     - The lead is set last by a stage of its own on the routed and
       extracted layout (flow/sram_lead.tcl). It measures each macro's lead
       at slow against the macro's own capture registers, with its read
       slack and the slack of the falling-edge hop into it, trims only the
       pads of the early SRAM nets, routes only the nets whose pins
       changed, and stops the flow under +0.10 ns in either.
     - r13: the stage took one pad out of four strips and rerouted the four pad
       nets alone; leads 0.551 to 0.623 ns and read slack +0.178 to
       +0.264 ns at slow (clock report, every corner); ``lce_140`` setup
       +0.158 ns at slow, on the read path (s18).
   * - S2
     - The half-cycle paths need about 2.66 ns of high and 2.67 ns of low
       time, so at 7.142 ns the block takes 37% to 63% high time, and a
       35/65 clock fails by 0.16 ns.
     - medium
     - The clock report gives the window from the worst half-cycle slacks
       at slow, and the integration notes give it for ``lce_140``. It must
       cover 40% to 60%.
     - r13 clock report: worst half-cycle slacks +0.948 ns into and +0.877 ns
       out of the falling-edge registers, a window of 36.7% to 62.3%; the
       integration notes, Clocks.
   * - S3
     - The fault that reverts revision 2's change patches the line with ID
       4C434502 and no longer applies once revision 3 is in rtl/.
     - medium
     - ``registers_on_revision_1`` is rebased onto revision 3, and
       ``registers_on_revision_2`` (revision 3 left out) stands beside it,
       in the file that both configurations include.
     - faults 17 of 17 under ``lce`` and under ``lce_140`` (s18).
   * - S4
     - The register skew bar of 0.20 ns at slow was missed by release 1.4's
       tree (0.213 ns), and the structures tried then gave 0.206 and
       0.270 ns.
     - low
     - One new structure is tried. On the first layout (r11) the earliest
       registers were not below a falling-edge copy but on three leaves of
       the line store's read-data capture registers, so the structure tried
       pads every leaf whose registers lie more than 0.10 ns ahead of the
       registers' mean at slow, on the global routes, except below the port
       capture gates.
     - k9: 0.197 ns at slow and 0.135 ns at fast. On r12, after the input
       stage change, 0.229 ns at slow: the earliest registers are then the
       in_data capture registers, which the port capture step holds ahead of
       the mean and the leaf pads leave alone. r13 read 0.248 ns at slow
       and 0.145 ns at fast (s18). The bar is met from layouts r15 and d8
       on, which time every leaf on its rising clock edge and pad and trim
       leaves again on the extraction in the ECO stage: 0.172 and 0.178 ns
       at slow (s23).
   * - V1
     - The sum of a macro's read slack and its hop slack does not depend on
       the lead. If the lead stage accepts any hop of +0.10 ns, a lead that
       just meets the read target can leave the hop under 0.714 ns, the
       slack that a 60% high time needs, so the layout passes the stage and
       misses the duty window.
     - high
     - The lead stage takes pads out only while every hop keeps
       ``sram_hop_aim`` (0.72 ns, a tenth of the period with margin), and
       goes below it only to reach the read floor. It aims the read slack
       at +0.15 ns, so the rest of the sum goes to the hop.
     - r13: every read slack +0.178 ns or more with every hop +0.877 ns or
       more; the stage put no pad back since no hop was under 0.72 ns.
   * - V2
     - A hop at +0.10 ns under ``lce_140`` is at +0.497 ns under ``lce``, so
       ``lce_140`` is not tighter than ``lce`` on half-cycle paths, and the
       plan's claim that it is in every check is wrong.
     - low
     - The hop aim of 0.72 ns at 7.142 ns keeps every half-cycle path over
       +1.1 ns at 7.936 ns. The plan now says that the half-cycle paths gain
       only half the period difference.
     - r13: half-cycle slacks of +0.877 ns and more at 7.142 ns; ``lce``'s
       setup +0.687 ns at slow (s18).
   * - V3
     - The lead stage reroutes on a routed database after the last hold
       repair, and a removed first pad reroutes the trunk net that clocks
       every register.
     - medium
     - The first pad of a strip stays, so the trunk's net is never rerouted.
       The stage extracts and times the trimmed layout again and checks its
       floors, and the ECO stage after it repairs setup and hold on the
       extracted layout before the finish.
     - r13: pads nearest the early buffers removed, 4 nets rerouted, no trunk
       net touched; the ECO stage after it left 0 router violations, and
       hold keeps +0.034 ns at fast at sign-off (s18).
   * - V4
     - Every spare's outputs are open, so the router keeps no access point
       for them, and a new route can cover more of them than release 1.5's
       one or3_2.
     - medium
     - One Metal2 track is kept free over each open output from global
       routing to the finish, and the project's own check finds the
       router's access points of every spare pin with every base wire held,
       with the layout checks.
     - The check fails on release 1.4's layout (149 pins, spare_69_or3_2_0/X
       among them) and on the fault layout_spare_pin_covered, and passes on
       r13 (10,250 pins of 3,500 spares) with a Metal2 track kept free over
       every open output from global routing to the finish. Without that,
       trial k9 left 117 pins shut in.

Checked and holding: the read path at 7.142 ns needs a lead of at least
0.53 ns at slow for +0.10 ns, and with no lead the period could be no
shorter than 7.57 ns; the hop keeps 2.67 ns for clock-to-output, wire and the
macro's setup, whose fall values reach 0.97 ns at a 595 ps slew; read data
hold at fast keeps about 1.7 ns; hold into the macro keeps over 2 ns, also
in shift; the out\_ and in\_ budgets are 2.89 and 3.69 ns; reset recovery
keeps about +0.93 ns at 50% duty; power scales to 188.78 mW and static
drop to 1.78 mV; the new spare group is 28 cells and 342.8 um2, 2.76% of the
cell area over 126 groups.

Release 2.1 compact derivative review
-------------------------------------

The plan's section Compact derivative of release 2.1 was reviewed before the
first layout of the derivative, by a reviewer who had no part in it and read
the requirements and the plan, with the released floorplan settings, macro
stage, run table, congestion picture and the SRAM's LEF to recompute figures.
The reviewer recomputed the outline on the site grid, the areas, the channel
and engine widths, the pin window and the thread split, and worked the
routing gate, the timing aims, the floorplan check and CI's time through it.
D1 to D5 were found in the architecture plan's own review of the section and
are carried here with the runs that cover them. C1 to C8 are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A rate buffer channel narrowed to 60 um leaves 48 um between its pin
       side halos, 38,171 um2 under the 50% blockage, against 560 pin
       registers of 65.32 um2 (96%), and about 150 usable tracks a layer
       against some 280 nets going north.
     - high
     - Trial A keeps the released channels and takes the width out of the
       engine regions (424.5 um). Floorplan B narrows a channel only where
       it serves one half's 280 registers and 140 read-data nets (80 um).
     - Trials d1 and d2: strip densities, overflow and congestion map in
       the run record Release 2.1. The 80 um channels hold 21% and 24% of their
       area in cells (floorplan check on d4).
   * - D2
     - The free area of 2.84 mm2 was the core less the macros alone. With
       the hard keep-outs the first slot of 2,610 um would have ended at
       74.3%, and its die area was misstated.
     - high
     - Slot of 2,680 x 2,000 um, die 2,679.84 x 1,999.62 um
       (5,358,662 um2), start 70.1%, about 72.4% at the end. The trial
       measures whether that routes.
     - Floorplan check on d4 (70.7% of the core with the placed cells, spares
       apart); 0 router violations after detailed routing on d4.
   * - D3
     - The gate "no overflow before detailed routing" fails on every layout
       the project has made, r13 included (10 edges over the adjusted
       capacity with free tracks).
     - medium
     - Gate of three parts: no edge over its hard capacity, at most r13's
       10 edges over the adjusted capacity, every path class within about
       5% of the period.
     - Trials d1, d2, d3 and d5 in the run table. The second part stays
       missed, listed as an open item (tb/pending): 22 edges on d2 after
       four attempts, 21 on d8 with the CRC's cone cells spread in global
       placement.
   * - D4
     - The floorplan check passed an aspect of 1.45 to 1.55 and a start up
       to 70% only, and a channel rule changed in the one settings file
       would move r13's columns.
     - medium
     - The derivative's outline, floorplan and check bounds stand in
       flow/settings_compact.tcl, read after the released settings, and
       the check takes its bounds from the layout's settings.
     - check-floorplan passes on both layouts and fails on release 2.0's
       outline under the derivative's settings (fault
       compact_outline_of_wrong_aspect, aspect 1.501 of 1.30 to 1.40);
       r13 rebuilt exactly (final DEF 85853e9c) in trial r13check and in
       s20.
   * - D5
     - CI took 24.5 to 28 minutes for one layout, so a second flow in
       series would take 45 to 50 minutes.
     - medium
     - Both flows, and then both layouts' checks, run side by side with the
       threads split (8 and 6), and the command's lock, design and bench
       run once for the RTL.
     - CI (.ci/run on a fresh clone with an empty HOME) passed at f7a60ae
       in 23.1 minutes, against 24.5 minutes for r13 alone at f734feb.
   * - C1
     - r13 met lce's +0.50 ns only because its stages timed at 7.142 ns.
       The derivative's stages time at 7.936 ns and repair to zero, so a
       class left between +0.05 and +0.49 ns passes every stage and CI and
       misses the target.
     - high
     - Repair after the tree, on the global routes and in the ECO stage
       aims at +0.50 ns of setup slack on the derivative.
     - d4: setup +0.676 ns at slow in the flow; sign-off in s20.
   * - C2
     - The floorplan check measures placed.def with its spare groups, which
       gives 71.4% in the derivative's core against a bound of 71%.
     - medium
     - The check counts the placed cells without the spare groups, which
       were planned after the outline, and gives the spares beside them.
     - d4: 70.7% with 0.039 mm2 of spares apart; r13 63.5%.
   * - C3
     - The adjusted-capacity count moves by several edges between layouts of
       one netlist (r12 15, r13 10, earlier clean layouts 13 to 18), so the
       gate can stop a layout that routes clean.
     - medium
     - The gate is kept as set. Where a trial misses it, the record gives
       where the crowded edges lie, and after three attempts the miss is
       listed and the best trial is routed.
     - d2's 22 edges: 17 over the merger's CRC-32, 4 at W0's pins; d4
       routed with 0 violations.
   * - C4
     - The derivative's checks after routing, run after r13's, would add
       their whole time to CI.
     - medium
     - Both layouts' checks after routing run side by side.
     - CI at f7a60ae: 23.1 minutes in all, with the sign-off command's
       layout checks taking 11 to 13 minutes on each layout side by side.
   * - C5
     - The keep-outs were given as 2.339 mm2, but the halos of columns 1
       and 7 that lie outside the core are cut off.
     - low
     - Keep-outs 1,441.6 um x 1,600.5 um, 2.307 mm2; 2.770 mm2 left, 56.8%
       on average.
     - Plan table.
   * - C6
     - The trunk was said to shorten by 292 um, which can only lower the
       insertion; the trunk buffer is at the middle, so the way to it
       shortens by 146 um, and leaf pads can add delay.
     - low
     - Insertion expected near r13's 1.897 ns and measured.
     - d4 clock report: mean insertion 1.895 ns at slow.
   * - C7
     - The hold buffer target repeats a bar that r13 misses for a cause that
       the outline does not change.
     - low
     - The row reads "or listed with r13's cause".
     - d4: 228 hold buffers, under the bar of 400.
   * - C8
     - The released settings said that a block over about 70% did not
       route, which no run records.
     - low
     - The comment now says that the bound was set on the first layout.
     - flow/settings.tcl.

Checked and holding: the die fits the slot on the site grid and one more
site or row would not; the aspect is 1.350 for the core; the start is 70.06%;
the engine regions of trial A are 424.51 um; the column tops are at
1,590.46 um and the north band 348.68 um; the 456 north pins span
1,532.16 um with 33.9 um to spare each side; the port budgets at 7.936 ns are
3.69 ns out and 4.49 ns in; the read slack gains 0.794 ns; power, drop,
current density and the ring stay within their limits; 8 and 6 router
threads fit the machine's 15 cores.

Rate buffer read window review
------------------------------

The read window of the rate buffer (plan, Sizes and budgets, Read window, and
the interface specification's Back-pressure and Packet output) changes the
in_ready rule, so it was reviewed before the new layouts by a reviewer who had
no part in it and read only the requirements, the plan and the interface
specification. The reviewer worked raw lines of 16 to 512 beats, stalls of 1
to 1,000 cycles, a fall in width, one engine and a pixel-side reset through a
cycle model built from the plan's latencies, which gave the plan's window
figures back. No case lets a word be written before its read. W1 to W6 are the
faults in the stated claims and wording.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The specification said that with out_ready low in_ready falls within
       the current line or at the start of the next. At 4,096 pixels, with
       out_ready falling once fewer than 13 words of a packet are left, the
       block takes the next line up to beat 387; falling just after a packet
       ends, it takes the whole next line and first falls at beat 0 of the
       line after (up to 619 beats taken).
     - medium
     - The specification states that in_ready falls once the in_ready rule
       holds the next beat, and bounds what is taken where every line has at
       least 19 body words: the rest of the line that the next beat belongs
       to and the whole line after it.
     - ``make recovery``: 3,000-cycle stalls at two phases with both engine
       counts fail on a first low past that beat; in run w5 they took 583
       and 572 beats (547 and 542 with one engine). A sweep of 194 stall
       phases at 512 and 64 beats (run w6) took up to 611 beats (817 with one
       engine) and never fell later.
   * - W2
     - A 4,096-pixel frame followed by 128-pixel lines holds in_ready low for
       about 379 cycles with out_ready high, and an early in_eol on one beat
       makes the next full line wait about 394, against "in_ready stays high
       for widths of at least W_min" in the specification and the plan's
       Throughput entry. The rule before the window stalled as long.
     - medium
     - The specification and the plan limit the claim to lines of one width
       and state the wait after a line shorter than the one before it, until
       the longer line's packet of at most ``ceil(98 B / 128) + 2`` beats has
       been read. The requirement that the encoder never stalls its input
       holds for lines of one width of at least W_min; a source that drops
       the width must allow for the wait.
     - ``make recovery`` (run w5): the falls from 512 to 16 and 1 beats and
       from 64 to 2 hold in_ready low for 378, 659 and 315 cycles with two
       engines, with no pause inside a packet.
   * - W3
     - The plan said the merger reads without meeting a write after out_ready
       rises. A one-cycle drop of out_ready in the last 12 body beats of a
       packet, once line n + 2 has started, leaves those reads behind its
       writes: a 3-cycle pause at 128 pixels, up to 4 cycles a word and 34 in
       one packet at 1,024 pixels.
     - low
     - The plan says that after out_ready rises packets can meet writes only
       in their last 13 reads, up to 4 cycles a word, and that the halves are not strictly one written
       while the other is read. The specification's pause statement drops
       "long enough" and bounds a pause to line n + 2's writes and the
       packet's last 13 body beats.
     - Worked by the reviewer's cycle model only; ``make recovery`` checks
       that no pause occurs with out_ready held high. A one-cycle drop at
       that point is not simulated.
   * - W4
     - With one engine in_ready is low after every accepted beat, against
       "stays high for widths of at least W_min" and "takes every beat
       offered".
     - low
     - Both sentences except the one-in-two pacing of ``NUM_ENGINES`` = 1.
     - Bench run ``test=widths`` in the one-engine bench; ``make recovery``
       does not count the pacing lows.
   * - W5
     - ``ceil(0.766 B) + 2`` is one beat high at 53 widths (395 at 4,096
       pixels against 394), since 0.766 is above 98 / 128.
     - low
     - The specification and the plan's packet bound and gain per line use
       ``ceil(98 B / 128) + 2``.
     - Plan, Minimum width with no stall and Read window.
   * - W6
     - in_ready cannot see in_sof. With ENABLE written low during a frame and
       out_ready low, a next beat with in_sof would be discarded and needs no
       room, but one without in_sof would be coded into a half still unread,
       so in_ready must be low, which the specification's list did not allow.
     - low
     - The list applies to the half that the next beat's line is written to
       if the beat is coded, and a beat that is then discarded can wait as
       well.
     - The RTL's rule (a beat that is sure to be discarded needs no room)
       is unchanged; the wording was read against it, not simulated.

Checked and holding: in_ready stays high for every raw width from 16 to 512
beats with out_ready high, with no slack at 16 and 17 beats; a window of 12
fails at 128 and 136 pixels and one of 14 overlaps for good from 160 to 192
pixels; the first write comes at least 12 cycles after a line's first beat; a
16-beat line has 13 words, a 4,096-pixel lane 392 words and 120 to spare, a
packet 394 beats with 23% to spare; beat j writes only words j or lower; the
plan's rule and both wordings of the specification are one condition; the
line sequence modulo 4 is safe; after stalls of 1 to 1,000 cycles in_ready
fell only in the line in progress when out_ready rose and the one after it,
and reads met writes only in the last 13 body beats of the packet in progress;
with one engine no width from 64 pixels up waits for the window; a pixel-side
reset restarts both sequence counts together.
