Rate buffer read window: layouts r14 and d6
===========================================

After one out_ready stall of 2.4 us in incompressible 4,096-pixel lines the
block never got back to the offered 0.9375 beats a cycle. The RTL now holds
back the line that is written into a half while the merger still reads that
half, and both layouts were made again from the new netlist with their
released settings: r14 for ``lce`` and ``lce_140``, d6 for ``lce_compact``.
The plan's entries Minimum width with no stall and Read window and the
interface specification's Back-pressure and Packet output give the design,
and the review W1 to W6 in doc/design_review.rst what was changed on the way.

Cause
-----

Line n + 2 is written into the rate buffer half that line n is read from. The
input stage let beat j of line n + 2 in once the merger had read more than j
words of line n. A half is one pair of single-port macros, and a packer write
takes them ahead of a merger read, so once the two overlapped the reads waited
in about 45% of cycles and fell to about half a word a cycle. With raw data
each packer writes 0.766 words a beat, so the in_ready rule held the input to
the merger's pace, and the merger never got a line ahead again. A stall long
enough for the input to catch up put the block in that state for good.

The recovery bench (tests/lce_recovery_tb.sv, ``make recovery``) shows it on
release 2.1's merger (run w1): at 4,096 pixels and 15 beats offered in 16,
0.733 beats a cycle from 8,300 to 16,300 cycles after a 300-cycle stall, with
in_ready low in 1,744 of those cycles, and still low at the end of the run
71 lines on.

Fix
---

The merger shows its read progress to the input stage only once fewer than 13
body words of the line are left (``PROGRESS_WINDOW`` in rtl/lce_merger.sv, a
9-bit count of the words left and a mask on ``read_words``). Line n + 2 then
starts so late that the last reads of line n end before its first write,
which comes at least 12 cycles after its first beat. A 16-beat line has at
most 13 words, so ``W_min`` stays 128 pixels.

The window size was set by the recovery bench, whose 46 runs cover the widths
where it matters, falls in width and long stalls with both engine counts:

================ ============= ==============================================
Merger           Runs failed   Where
================ ============= ==============================================
no window (w1)   24 of 46      168 pixels and up after the stall, every fall
                               in width, the long stalls
window 12 (w2)   4 of 46       128 and 136 pixels with no stall
window 14 (w3)   3 of 46       168 pixels after the stall, the fall to one
                               beat
window 16 (w4)   9 of 46       168 to 256 pixels after the stall, every fall
                               in width
window 13 (w5)   0 of 46       none
================ ============= ==============================================

A window of 16 was the first attempt at the repair. It recovers at 4,096
pixels (0.938 beats a cycle in w4) but leaves reads and writes meeting for
good at 168 to 256 pixels: at 192 pixels the last two reads of each line wait
about six cycles for the new line's first writes, the merger never catches
up, and the block takes 0.889 beats a cycle at full rate. With
13 the last low after a stall is at most 377 cycles after out_ready rises
(4,096 pixels at full rate), within the line after the one in progress, and
the same 4,096-pixel run takes 0.938 beats a cycle with in_ready low in none
of the window's cycles. A sweep of 3,000-cycle stalls at 50 phases of 4,096-pixel lines and 47
of 512-pixel lines with each engine count (run w6, 194 runs of the bench) had
in_ready fall first at the latest at beat 0 of the line after the next, with
up to 611 beats taken (817 with one engine).

The locked testbench's backpressure run now also stalls full-rate 4,096-pixel
lines and asks for in_ready high from the fourth line after the stall. That
part passes. Its in_ready cause check still follows the rule before the
window and flags 12 line starts with two engines and 2 with one
(``in_ready low for 8 cycles with no reason``), on the RTL and both netlists,
so the run fails and coverage and mutants, which need every run to pass, do
not run. tb/pending lists the four items. Every other run passes on the RTL
and both netlists.

Layouts
-------

Synthesis gave 70,558 cells with 11,966 registers (9 more, the count of words
left). r14 and d6 ran with the settings of r13 and d4, unchanged, from the
floorplan to the GDS; the chains hold 765 or 766 pix_clk flops and 490 apb_clk
flops.

=============================== ========== ========== ========== ==========
Figure                          r13        r14        d4         d6
=============================== ========== ========== ========== ==========
setup at the flow's period      +0.178     +0.165     +0.676     +0.740
hold, worst corner              +0.032     +0.039     +0.043     +0.030
edges over adjusted capacity    10         13         24         31
edges over hard capacity        0          0          0          0
router violations               0          0          0          0
standard-cell area, um2         1,573,012  1,572,270  1,575,424  1,570,247
=============================== ========== ========== ========== ==========

r14 and d6 time at 7.142 and 7.936 ns, as r13 and d4 did. r14's 13 edges all
lie over the merger's CRC-32 under the out\_ pins (x 1,908 to 1,951 um, y
1,800 to 1,872 um), the spot of r13's 10, where the merger sits; why three
more edges went over there was not analysed. d6 has 22 over the CRC, 7 at
W0's pins and 2 elsewhere (d4: 20 and 4), so the compact routing gate stays
missed.

The lead stage took one pad off every strip of r14 (4 to 3): leads 0.529 to
0.632 ns at slow, read slack +0.165 to +0.248 ns at 7.142 ns, hop 0.910 ns or
more. On d6 it changed nothing: leads 0.473 to 0.534 ns, read +0.890 ns or
more at 7.936 ns.

Worst setup path of each class on r14's final layout at 7.142 ns and slow
(``make path-classes``), against r13:

========================== ======= =======
Class                      r13     r14
========================== ======= =======
SRAM read                  +0.178  +0.165
falling-edge hop to SRAM   +0.877  +0.910
rising to falling          +1.016  +0.921
engine loop (stage 4)      +1.002  +1.069
packer shifters            +1.091  +0.894
merger and CRC             +0.142  +0.486
in\_ ports                 +0.721  +1.007
out\_ ports                +1.864  +1.895
reset recovery             +0.948  +0.993
========================== ======= =======

Sign-off
--------

s22 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 2618d33
beside the lock, with an empty build folder. It rebuilt r14 and d6 (final DEF
md5 3a8270a5 and c22c7804, the working copy's) and wrote runs/signoff.csv.

s22 took 54 minutes. Under each configuration 26 checks passed and the
four listed items stayed open, so the verdict is SIGNOFF OPEN: the bench's
backpressure run (``in_ready low for 8 cycles with no reason (next beat 0 of
line 2)``, 12 errors), the same run on both netlists from every start, and
coverage and mutants, which stopped with ``run test=backpressure of lce_tb
does not pass``. Every own check passed on both layouts, the recovery runs
among them (46 of 46, run w5).

=============================== ================= ================= =================
Figure                          ``lce``           ``lce_140``       ``lce_compact``
=============================== ================= ================= =================
setup, slow                     +0.680            +0.142            +0.750
hold, slow and fast             +0.218, +0.020    +0.218, +0.020    +0.209, +0.026
recovery, slow                  +1.406            +1.009            +1.431
power, mW                       166.52            183.81            167.25
IR drop VDD and VSS, %          0.105, 0.182      0.116, 0.200      0.124, 0.124
registers equal to synthesis    11,966 of 11,966  11,966 of 11,966  11,966 of 11,966
registers against the RTL       11,934 and 32     11,934 and 32     11,934 and 32
faults                          18 of 18          18 of 18          19 of 19
DRC, LVS                        0, 0              0, 0              0, 0
=============================== ================= ================= =================

Against the RTL, 11,934 registers were proved and 32 held in 64 random runs.

Against r13 (run s21) setup at slow moved from +0.687 to +0.680 ns under
``lce`` and from +0.158 to +0.142 ns under ``lce_140``, still the SRAM read
of rate buffer 0; hold at fast from +0.034 to +0.020 ns, on an in_data capture
register in shift mode; power from 166.44 to 166.52 mW; the wire length from
5.650 to 5.779 m, over the record's 2%, which is why s22 recorded. The own
checks give r14 69 hold buffers (0.04% of cell area) against r13's 406, so
the release 2.0 item of 400 is met. The hold classes put 35 on 28 pix_clk
registers behind the input stage's lane 1 gate and engine 1's stage gates, 17
on scan shift, 14 shared and 3 on output ports; on r13, 233 stood before 151
in_data capture registers. Why the count fell was not analysed. Register skew at slow is 0.201 ns on r14
(r13 0.248 ns) and 0.264 ns on d6 (d4 0.187 ns): the earliest registers are
eight falling-edge registers behind one inverter copy of an SRAM wrapper's
clock on both, and on d6 the latest are engine 1's code merge registers on
two leaves that the global route stage padded by one buffer each. The bar
stays open on both (tb/pending).

Not checked
-----------

- Coverage and mutants did not run (above). The last figures, on release
  2.1's RTL, were 100% of lines, 99.7% of branches, 30 of 30 and 20 of 20.
- A one-cycle drop of out_ready in the last 12 body beats of a packet after
  line n + 2 has started (review W3) was worked by hand, not simulated.
- Density and metal fill were not checked. The kit's extra DRC rules ran on
  both GDS files (runs x9 and x10): 862 rules, no marker on either.
