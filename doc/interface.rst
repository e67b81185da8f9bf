Lodos-LCE interface specification
=================================

Lodos-LCE takes a 192-bit stream of 8-bit RGB pixels, eight pixels a beat, and
sends one packet for each line on a 256-bit stream. Coding is lossless: every
packet decodes to the line's pixels from the previous line's pixels alone. This
note gives what is seen at the ports and registers, closely enough to build a
testbench and a decoder from. The Lodos-LCE plan gives the architecture,
floorplan and budgets.

Ports
-----

============== ===== ====== ===========================================================
Port           Dir   Width  Function
============== ===== ====== ===========================================================
pix_clk        in    1      pixel clock, 126 MHz
pix_rst_n      in    1      pixel-side reset, active low, asserted asynchronously
in_data        in    192    pixels; pixel k in bits 24k+23:24k, R in bits 7:0, G 15:8, B 23:16
in_valid       in    1      beat valid
in_ready       out   1      beat accepted when in_valid and in_ready are both high
in_sof         in    1      first beat of a frame
in_eol         in    1      last beat of a line
out_data       out   256    packet beat
out_valid      out   1      packet beat valid
out_ready      in    1      packet beat taken when out_valid and out_ready are both high
out_sop        out   1      header beat of a packet
out_eop        out   1      trailer beat of a packet
apb_clk        in    1      register clock, 50 MHz, asynchronous to pix_clk
apb_rst_n      in    1      register-side reset, active low, asserted asynchronously
apb_psel       in    1      APB select
apb_penable    in    1      APB enable
apb_pwrite     in    1      APB write
apb_paddr      in    12     byte address; bits 1:0 are ignored
apb_pwdata     in    32     write data
apb_prdata     out   32     read data
apb_pready     out   1      transfer done
apb_pslverr    out   1      transfer error
test_mode      in    1      0 in functional mode; 1 bypasses the reset synchronizers
scan_en        in    1      scan shift enable, also the clock gates' test enable
scan_in        in    16     scan chain inputs
scan_out       out   16     scan chain outputs
============== ===== ====== ===========================================================

in_ready, out_valid, out_sop, out_eop, out_data, apb_prdata, apb_pready and
apb_pslverr are driven from registers. With test_mode and scan_en low the scan
ports have no function. scan_in is ignored, and scan_out[k] follows the last
flop of chain k in the netlist (the RTL ties it low), so the chip must not use
it then.

Pixel input
-----------

A beat is accepted on a rising edge of pix_clk with in_valid and in_ready
high. The source may raise in_valid at any time and must hold in_data, in_sof
and in_eol stable while in_valid is high and in_ready is low, and in_valid may
fall again before the beat is accepted. in_ready may change whether or not
in_valid is high.

Lines and frames
~~~~~~~~~~~~~~~~

The active configuration gives the line width as ``LINE_BEATS + 1`` beats
(8 to 4,096 pixels, in steps of 8) and the frame height as ``FRAME_LINES + 1``
lines. A line ends at the first beat that either carries in_eol or is the
``LINE_BEATS + 1``-th beat of the line. The next accepted beat starts a new line.
A beat that carries in_sof and starts a line starts a frame: its line is line 0
of the frame, and the frame number advances.

Marker errors do not stop coding. Each accepted and coded beat that shows one
of the following events adds 1 to ``ERROR_COUNT`` (once per beat) and sets the
error flag of its line's header:

- in_sof on a beat that does not start a line (the beat is coded as part of the
  current line and the marker is otherwise ignored);
- in_eol on a beat before the ``LINE_BEATS + 1``-th (the line ends short);
- the ``LINE_BEATS + 1``-th beat without in_eol (the line ends at the width);
- a line that starts without in_sof when the frame already holds
  ``FRAME_LINES + 1`` lines (the line is coded, with the next line number).

Discarded beats
~~~~~~~~~~~~~~~

A beat is accepted and discarded, with no line store or rate buffer write and
no packet, when:

- the pixel side has not seen a beat with in_sof since its reset or since
  coding was last disabled;
- the active configuration has ``ENABLE`` low.

A discarded beat starts no frame and no line. The frame number, FRAME_COUNT
and IN_FRAME do not count it.

Configuration
~~~~~~~~~~~~~

The register side holds the configuration (``ENABLE``, ``LINE_BEATS``,
``FRAME_LINES``) and sends the whole set to the pixel side after every write to
``CTRL`` or ``GEOMETRY``, after its own reset ends, and when the pixel side
asks for it. The pixel side keeps the last set received as pending and makes it
active when it accepts a beat with in_sof that starts a line, before that beat
is coded, so a frame is always coded with one configuration. A set that arrives
while a beat with in_sof is being accepted applies at the following in_sof.

With both sides out of reset, a set lands at most 20 apb_clk cycles after the
access phase of its write ends.

After its reset the pixel side has no active configuration and holds in_ready
low. It asks for the set, makes the first set received active at once, and
then raises in_ready. Beats are then discarded until a beat with in_sof, as
above. in_ready rises at most 400 ns after the later of the two resets ends
(apb_clk at 20 ns, pix_clk at 7.936 ns).

A set is taken by the pixel side only if the register side stayed out of reset
from the start of the transfer until three pix_clk cycles after it ended. A
set cut by a register-side reset is dropped and sent again, with the register
defaults, after that reset.

Back-pressure
~~~~~~~~~~~~~

in_ready is low only:

- while pix_rst_n is asserted, for 3 pix_clk cycles after it ends, and until the
  first configuration set has landed;
- with ``NUM_ENGINES`` = 1, in every cycle after an accepted beat (one beat in
  two cycles);
- while the rate buffer half that the next beat's line will be written to, if
  the beat is coded, still holds body words of the line two before it that
  the output side has not read, and either 13 or more of them are left or the
  next beat's index in its line is at least the number already read (see Rate
  buffer halves below). A beat that is then discarded can wait as well.

A line stored in a rate buffer half is read one body word of each lane at a
time. Beat j of a line (counting from 0) is accepted only when the output side
has read all of the earlier line in that half, or has read more than j of its
body words and has fewer than 13 left to read. Beat j produces words with
indices j or lower only, so no word is written before the earlier line's word
at that index has been read, and the window of 13 words keeps the new line's
writes off the last reads of the earlier one. No beat is lost and no packet is
cut. in_ready is registered and follows the reads a cycle late. The output
side reads at most six body words of a lane ahead of the body beats that
out_data has delivered.

With out_ready high the output side reads one word a cycle, and in_ready stays
high for line widths of at least ``W_min`` pixels (the plan derives ``W_min``
from the pipeline latency) while the width does not fall, apart from the
one-in-two pacing with ``NUM_ENGINES`` = 1. When a line is shorter than the
line of B beats before it, in_ready can be low from the start of the line
after it until the packet of the B-beat line, at most
``ceil(98 B / 128) + 2`` beats, has been read. When out_ready stays low, in_ready
falls once the rule above holds the next beat, and it rises again as words are
read. Where every line has at least 19 body words, the block takes at most the
rest of the line that the next beat belongs to and the whole line after it.

Once out_ready is high again and stays high, with lines of one width of at
least ``W_min`` pixels, in_ready can fall only within the line in progress when
out_ready rises and the line after it. From the next line on it stays high and
the block takes every beat offered, apart from the one-in-two pacing with
``NUM_ENGINES`` = 1.

Packet output
-------------

Each line gives one packet:

=========== ======================================= =====================
Beat        Content                                 Flags
=========== ======================================= =====================
header      line header                             out_sop
body 0..n-1 lane 0 word i in bits 127:0,
            lane 1 word i in bits 255:128
trailer     CRC-32 in bits 31:0, zero above         out_eop
=========== ======================================= =====================

The body has ``n = ceil(max(L0, L1) / 128)`` beats, where L0 and L1 are the
lengths of the two lanes in bits. Words past the end of a lane are zero, and so
are the bits past the end of a lane in its last word. Packets leave in line
order. The block holds out_data and the flags stable while out_valid is high
and out_ready is low.

With out_ready held high the beats of a packet follow one another with no gap,
at every line width and when the width falls. out_valid can fall between the
beats of packet m only after out_ready has been low, and then only while line
m + 2 is written into the rate buffer half that the packet is read from, from
that line's first beat until at most 20 pix_clk cycles after its last beat is
accepted, since a write takes the macros ahead of a read (see Shared
resources). Such a pause falls within the packet's last 13 body beats.

With the output idle, a line's header is presented at most 24 pix_clk cycles
after its last beat is accepted.

Header
~~~~~~

========= ========================================================================
Bits      Field
========= ========================================================================
15:0      frame number, modulo 2^16; 0 for the first frame after a pixel-side reset
31:16     line number within the frame, from 0, modulo 2^16
47:32     pixels in the line (8 times its beats)
48        first line of a frame
49        marker error in this line
55:50     zero
63:56     sync byte, 0xA5
95:64     L0, lane 0 length in bits
127:96    L1, lane 1 length in bits
255:128   zero
========= ========================================================================

CRC
~~~

The trailer holds the CRC-32 of the header and body beats, taken as a byte
string with byte i of a beat in bits 8i+7:8i, beat after beat: the reflected
polynomial 0xEDB88320, initial value 0xFFFFFFFF and final inversion (the
CRC-32 of IEEE 802.3 and zlib). A packet of n body beats is checked over
32 (n + 1) bytes.

Coding
------

Groups and lanes
~~~~~~~~~~~~~~~~

A line is cut into groups of four pixels. Group g holds pixels 4g to 4g+3, so a
beat holds groups 2j and 2j+1. Even groups form lane 0 and odd groups lane 1.
Each lane has its own adaptive state, reset at the start of every line, and its
own substream. The packet format and contents do not depend on
``NUM_ENGINES``: with two engines each codes one lane, with one engine it codes
both lanes in turn.

A substream is a sequence of bits. Bit i lies in word ``i / 128`` of the lane,
at bit ``i mod 128``. A field of n bits with value v is written least
significant bit first. Groups follow one another with no padding.

Prediction
~~~~~~~~~~

Each of the 12 sub-pixels of a group (pixel 0 R, G, B, pixel 1 R, G, B, and
so on) is predicted by the median edge detector from the same component of
three neighbours: a (left), b (above) and c (above-left). These neighbours are
0: a and c in column 0, b and c in line 0 of a frame, and b and c wherever the
pixel's column is at or past the length of the line above (c too in the first
such column, although its pixel lies within the line above).

::

    if c >= max(a, b):   p = min(a, b)
    elif c <= min(a, b): p = max(a, b)
    else:                p = a + b - c

The residual ``e = (x - p) mod 256`` is read as a signed byte s (-128 to 127)
and folded to ``m = 2s`` for s >= 0 and ``m = -2s - 1`` otherwise (0 to 255).

Group code
~~~~~~~~~~

A group's code starts with a 2-bit mode: 0 Rice, 1 palette, 2 raw. The mode
with the shortest code is chosen; on a tie palette wins over Rice and Rice over
raw. A group's code is at most 98 bits.

Rice
    The 12 folded residuals in sub-pixel order, each coded with the Rice
    parameter k of its component (0 to 7). With ``q = m >> k``: for q < 16, q
    ones, a zero, then the k low bits of m (``q + 1 + k`` bits); otherwise 16
    ones then the 8 bits of m (24 bits). The code has 2 plus these lengths.

Palette
    The group's distinct colours (24-bit pixels) are listed in the order in
    which they first appear, n of them (1 to 4). The code is n - 1 in 2 bits,
    then for each colour a flag bit, 1 followed by its 4-bit slot if the colour
    is in the lane's colour history, 0 followed by the 24-bit colour if it is
    not; then for each of the four pixels its index in the colour list, in
    w bits (w = 0, 1, 2, 2 for n = 1, 2, 3, 4). The length is
    ``4 + 5 hits + 25 misses + 4w``.

Raw
    The group's 96 pixel bits, pixel 0 bit 0 first (98 bits with the mode).

Adaptive state
~~~~~~~~~~~~~~

Each lane keeps, from the start of each line:

- a Rice parameter k for each of R, G and B, starting at 2. After every group,
  whatever mode it was coded in, k becomes for each component the value 0 to 7
  that gives that component's four residuals of this group the shortest Rice
  length (the smallest such k on a tie).
- a colour history of 16 slots, each empty or holding a colour, and a write
  pointer, starting with every slot empty and the pointer at 0. A group's
  colours are looked up in the history as it stood before the group (an empty
  slot never matches, and no colour is ever held twice). After every group,
  whatever its mode, each colour that was not found is written in list order to
  the slot at the pointer, which then advances by one, modulo 16. A hit
  changes nothing by itself, and a miss is written at the pointer even where
  that slot was hit by the same group.

Registers
---------

APB4 without pprot and pstrb, on apb_clk. A transfer takes its access phase
only, with apb_pready high, once the register side is out of reset. While the
register side is in reset (including 3 apb_clk cycles after apb_rst_n rises)
apb_pready is low and no transfer completes. The register side decodes the
word index ``apb_paddr[11:2]`` alone, so bits 1:0 are ignored (offset 0x005
reaches CTRL). Register interface revision 3, described here, is the one of
release 1.5. Revision 2 of releases 1.3 and 1.4 lacks APB_ERROR, and revision 1
of release 1.2 differs in its error responses too (see Register interface
revisions).

A transfer fails, with apb_pslverr high in its access phase, when it is:

- a read or a write at a word index of 11 to 1023, where no register is;
- a write to a read-only register (ID, STATUS and the six counters);
- a read of a pixel-side register while the pixel side is in reset (see below).

A failed read returns apb_prdata zero. A failed write changes no register and
sends nothing to the pixel side. apb_pready rises in the same cycle as for any
other transfer, and every other transfer ends with apb_pslverr low. Each
transfer is judged alone, and a failed one leaves nothing behind for the next
but the FAILED flag. A write to CTRL, GEOMETRY or APB_ERROR never fails, also
while the pixel side is in reset, and write data bits outside the fields are
not stored. A read of APB_ERROR never fails either.

======= ============== ===== ======== =================================================
Offset  Name           Type  Reset    Fields
======= ============== ===== ======== =================================================
0x000   ID             RO    4C434503 block identifier and interface revision
0x004   CTRL           RW    0        bit 0 ENABLE
0x008   GEOMETRY       RW    0FFF01FF bits 8:0 LINE_BEATS (beats per line minus 1),
                                      bits 27:16 FRAME_LINES (lines per frame minus 1)
0x00C   STATUS         RO    0        bit 0 CONFIGURED (the pixel side holds a set),
                                      bit 1 IN_FRAME (see below)
0x010   FRAME_COUNT    RO    0        frames started
0x014   LINE_COUNT     RO    0        packets sent (trailer accepted)
0x018   ERROR_COUNT    RO    0        beats with a marker error
0x01C   PALETTE_GROUPS RO    0        groups coded in palette mode
0x020   RICE_GROUPS    RO    0        groups coded in Rice mode
0x024   RAW_GROUPS     RO    0        groups coded raw
0x028   APB_ERROR      W1C   0        bit 0 FAILED (a transfer has failed)
======= ============== ===== ======== =================================================

FAILED is set at the end of the access phase of every transfer that ends with
apb_pslverr high, whichever of the three kinds above it is, so the next
transfer, even one in the very next cycle, reads it as 1. A write to APB_ERROR
with bit 0 high clears it at the end of that write's access phase, and a write
with bit 0 low leaves it as it is. A write to APB_ERROR sends nothing to the
pixel side, and the other bits of APB_ERROR read as 0. Since
a transfer at APB_ERROR never fails, a set and a clear never meet in one
transfer. apb_rst_n clears FAILED and pix_rst_n leaves it as it is. While the
register side is in reset no transfer completes, so nothing sets FAILED then.
Software that reads a pixel-side register straight after a register-side reset
should note that such a read can fail (see below), and it then sets FAILED.

Unwritten bits of RW registers read as 0. IN_FRAME is 1 from a frame's first
coded beat until its line FRAME_LINES ends, 0 while beats are discarded, and
free during lines past the frame height. STATUS and the counters are pixel-side
registers. The pixel side counts in pix_clk (32 bits, wrapping), and sends a
snapshot of them to the register side whenever the previous snapshot has been
taken, so a read returns values at most 20 apb_clk cycles old. Each event is
counted at most 16 pix_clk cycles after the beat or the trailer that makes it:
a beat's groups and marker error, a frame's first beat, a packet's trailer. A
read of a pixel-side register while the pixel side is in reset ends with
apb_pslverr high and apb_prdata zero; the register side learns of that reset
through its own synchronizer, so a read within 3 apb_clk cycles of the reset's
start or end may see either outcome. After a register-side reset that
synchronizer starts from "in reset", so a read of a pixel-side register whose
access phase ends at edge 5 or earlier (edges counted as below) also ends with
apb_pslverr high and apb_prdata zero, with the pixel side running.

After a register-side reset alone, with the pixel side running, STATUS and the
counters read 0 until the first snapshot lands. The register side commits a
snapshot only once it has seen the pixel side out of reset for five apb_clk
cycles, so the snapshot that is in flight when apb_rst_n rises is dropped and
the one after it is the first to land. Counting as edge 1 the first rising
edge of apb_clk at which apb_rst_n is high, the first snapshot is written at
edge 16 or 17, depending on the phase of pix_clk (apb_clk at 20 ns and
pix_clk at 7.936 ns). A read of STATUS or a counter whose access phase ends at
edge 16 or earlier returns 0, one whose access phase ends at edge 19 or later
returns the snapshot, and one that ends at edge 17 or 18 may see either. An
access phase can end at edge 4 at the earliest, and a transfer whose access
phase is under way at edge 4 ends there.

After a pixel-side reset alone, the register side clears its copy of STATUS
and the counters while it sees the pixel side in reset, and reads in that time
fail as above. Once it sees the pixel side out of reset, STATUS and the
counters read 0 until the first snapshot after the reset lands, about nine
apb_clk cycles after pix_rst_n rises (apb_clk at 20 ns and pix_clk at
7.936 ns). A snapshot is written in one apb_clk edge,
so each read returns the value of one snapshot, while two reads may see
different snapshots.

A write's set lands at most 20 apb_clk cycles after its access phase ends and
takes effect on the pixel side at the next beat with in_sof after that, as in
Configuration. Two writes in one frame: the last set to land before the in_sof
wins. A read of CTRL or GEOMETRY returns the register side's value, which may
not yet be active, and sees a write in the transfer just before it.

Register interface revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software tells the revisions apart by ID. Everything not in this table is the
same in all three, ports and timing included.

============================================ ================== ===================== =============================
Transfer                                     Revision 1 (1.2)   Revision 2 (1.3, 1.4) Revision 3 (1.5)
============================================ ================== ===================== =============================
read of ID                                   4C434501           4C434502              4C434503
read at word index 10 (APB_ERROR)            0, apb_pslverr low 0, apb_pslverr high   FAILED in bit 0, low
write at word index 10 (APB_ERROR)           ignored, low       ignored, high         bit 0 high clears FAILED, low
read at word index 11 to 1023                0, low             0, high               0, high
write at word index 11 to 1023               ignored, low       ignored, high         ignored, high
write to ID, STATUS or a counter             ignored, low       ignored, high         ignored, high
read of a pixel-side register in pixel reset 0, high            0, high               0, high
a transfer that ends with apb_pslverr high   no flag            no flag               sets FAILED
every other transfer                         low                low                   low
============================================ ================== ===================== =============================

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
each clock domain that it clears. Each must be held low for at least 200 ns
(10 apb_clk cycles and at least 25 pix_clk rising edges), alone or together, which clears every
synchronizer and handshake of both domains.

Assertion reaches the last register of the pixel side within one pix_clk
period of the fall of pix_rst_n, and of the register side within one apb_clk
period of the fall of apb_rst_n. A transfer on a clock edge inside that time
may still complete at its port, and is then lost with the rest of the state
that the reset clears.

pix_rst_n alone
    Clears the whole pixel side: line store and rate buffer contents are
    dropped, a packet in progress is cut (out_valid falls and the packet gets
    no trailer), in_ready and out_valid are low. The receiver must drop a
    packet that has no trailer when the next header arrives. The frame number
    restarts at 0. On release the pixel side asks for the configuration, and
    in_ready rises when it has landed; beats are then discarded until in_sof.
    The register side's FAILED flag is left as it is.

apb_rst_n alone
    Returns CTRL, GEOMETRY and FAILED to their reset values; apb_pready is low until the
    reset ends. The register side then sends its defaults, which the pixel side
    makes active at the next in_sof (with ``ENABLE`` low, the frames after it
    are discarded). Coding of the current frame goes on.

Both
    Everything returns to its reset state.

Shared resources
----------------

Line store banks
    Line n is written to bank ``n mod 2`` and line n - 1 is read from the other
    bank, beat j's read in the same cycle as its write. The two never meet on
    one bank. Here n counts the coded lines since the pixel-side reset, across
    frames, so a frame's first line is in bank B whenever an odd number of
    coded lines came before it.

Rate buffer halves
    Line n (counted as for the line store) goes to half ``n mod 2`` of each
    lane's rate buffer. A half is a
    pair of single-port macros, written by its lane's packer and read by the
    output side. When both want one half in the same cycle the write goes first
    and the read waits a cycle; the in_ready rule in Back-pressure keeps every
    write behind the reads of the same half.

Configuration
    A write during a frame changes nothing until the next in_sof.
