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
