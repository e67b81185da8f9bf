Clock leaves and the CRC spot: layouts r15 and d8
=================================================

Layout d6 of the read-window netlist lost two figures that release 2.1's d4
had met or bounded: register skew at slow went from 0.187 to 0.264 ns against
the bar of 0.20 ns, and the gcell edges over the router's adjusted capacity
from 24 to 31. r14 read 0.201 ns. The RTL did not change. Both layouts were
made again with the mended clock stages (r15 for ``lce`` and ``lce_140``),
and the derivative also with a placement setting for the CRC-32 (d8 for
``lce_compact``).

Skew: cause
-----------

Every pix_clk register arrival of d6's extracted layout was dumped at slow and
grouped by the leaf that drives it:

=============================== ===== ============= ==========================
Leaf                            Regs  Arrival, ns   Registers
=============================== ===== ============= ==========================
clk_fall_4 (inv_16)             8     1.710         rate buffer 1 half 0
                                                    write data, falling edge
clkbuf_leaf_35_clk_tap_clock    8     1.775         line store W1 read data
clkbuf_leaf_13__000929_         8     1.973         engine 1 code merge, one
                                                    pad at global route
=============================== ===== ============= ==========================

The mean was 1.879 ns. Without clk_fall_4's eight registers the skew would
have been 0.199 ns. Two faults in the leaf balance of the global route stage
had let these through:

- The stage read the first arrival that the timer printed for a pin. For a
  register behind an inverter copy that is the pin's falling edge, which does
  not clock it. At clk_fall_4's registers on the extracted layout the falling
  edge came at 1.795 ns and the rising one at 1.710 ns. On d6's global routes
  the stage so saw that leaf inside its 0.08 ns aim and left it alone. Timed
  on the rising edge (d7) it lay 0.172 ns ahead there and got two pads.
- The stage times the global routes, whose estimate made the long clock
  wires slower than the extraction did: from the tap to clkbuf_leaf_35 1.235
  against 1.064 ns, to the code merge leaf 1.334 against 1.261 ns. A leaf
  measured 78 ps ahead was left alone and read 0.103 ns ahead after routing,
  and a leaf measured 81 ps ahead got a pad of 0.105 ns and read 0.094 ns
  behind.

r14's earliest leaf was the same case as clk_fall_4: an inv_2 copy of strip
2's falling-edge inverter with eight line-store registers, 1.779 ns against a
mean of 1.903 ns.

Skew: fix
---------

- Leaves are timed on the rising edge at the register's clock pin
  (``clock_arrival`` in flow/clock_balance.tcl).
- A leaf whose driver also feeds other clock cells gets its pads between the
  driver and its own registers, so the subtree behind the same driver keeps
  its timing. clk_fall_4 turned out to drive only its eight registers, since
  the tree builder's copies of it carry the subtree, and no leaf of r15 or d8
  has such a driver, so this rule has not acted on a layout yet.
- The ECO stage measures every leaf again on the extraction before its
  repair: a leaf more than ``clock_leaf_early`` ahead of the mean gets pads,
  and a padded leaf more than that behind it loses as many as bring it
  nearest the mean. The ECO stage's legalizing and rerouting of changed cells
  and nets take them in.
- The clock report fails a layout whose register skew on the extracted
  database is over 0.20 ns at slow or 0.15 ns at fast. Run on d6's final
  database it failed with 0.264 ns (x11).

d7 is d6's placement with the mended clock stages. At global route clk_fall_4
got two pads. The ECO stage put 20 pads on leaves and took out four: one each
on three code merge leaves that read 0.10 ns behind, and one of clk_fall_4's,
which read 0.10 ns behind as well.

Routing gate: cause and fix
---------------------------

15 of d7's 27 edges over the adjusted capacity lie over the merger's CRC-32
under the out\_ pins, 9 at W0's pins and 3 at W2's. The CRC's cone, from its
65 registers back to the beat buffer, is 3,546 cells (1,759 XOR2 and XNOR2),
and on d6's placement half of them lay within 310 x 64 um. Its horizontal
wires cross the middle of the out\_ span, where only Metal3 and Metal5 run.
Global placement on the derivative now keeps two free sites on either side
of each of those cells (``place_cone_padding`` in flow/settings_compact.tcl),
which spreads the cone over 374 x 73 um for its middle half. The earlier
attempts changed the whole north band: a lower bin target spread every cell
and a partial blockage pushed the engines back into their strips.

Figures
-------

Flow figures of each layout (clock report, global route log, ECO log):

=============================== ======== ======== ======== ======== ========
Figure                          r14      r15      d6       d7       d8
=============================== ======== ======== ======== ======== ========
register skew, slow             0.201    0.172    0.264    0.180    0.178
register skew, fast             0.129    0.131    0.124    0.121    0.122
mean insertion, slow            1.903    1.912    1.879    1.889    1.973
leaf pads, global route         10       11       33       36       37
leaf pads in, out, ECO stage    n/a      16, 0    n/a      20, 4    53, 1
edges over adjusted capacity    13       11       31       27       21
edges over the CRC              13       10       22       15       8
setup, final stage              +0.165   +0.175   +0.740   +0.720   +0.672
hold, final stage               +0.039   +0.035   +0.030   +0.035   +0.047
hold buffers                    69       49       128      121      167
=============================== ======== ======== ======== ======== ========

Slack is in ns at the period that each layout is timed at (7.142 ns for r14
and r15, 7.936 ns for the derivative), hold the worse of slow and fast.

d8's tree came out one cell deeper on average (6.6 cells from the tap to a
register against 5.7 on d7), which puts its mean insertion 84 ps later, 27 ps
under the bar of 2.0 ns. Why the tree builder built it deeper on that
placement was not analysed.

Sign-off
--------

s23 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 67203af
with an empty build folder, 71 minutes. It rebuilt r15 and d8 exactly (final
DEF a781535d and 8ded76eb, those of the trials in the working copy), gave
SIGNOFF PASS under ``lce``, ``lce_140`` and ``lce_compact`` with 30 checks
passed in each, renewed runs/signoff.csv, and every own check passed on both
layouts, the clock report's skew bars and the 46 recovery runs among them.
The testbench is the locked one whose in_ready cause check follows the read
window, so the backpressure run, the gate-level runs and coverage and
mutants run again.

=============================== ================= ================= =================
Figure                          ``lce``           ``lce_140``       ``lce_compact``
=============================== ================= ================= =================
setup, slow                     +0.688            +0.148            +0.700
hold, slow and fast             +0.211, +0.016    +0.211, +0.016    +0.205, +0.051
recovery, slow                  +1.371            +0.974            +1.359
power, mW                       166.58            183.88            168.12
clock network, mW               25.96             28.68             27.43
IR drop VDD and VSS, %          0.105, 0.182      0.116, 0.200      0.113, 0.138
bench, gate-level runs          16 of 16, 24/24   16 of 16, 24/24   16 of 16, 24/24
coverage, lines and branches    903/903, 343/344  903/903, 343/344  903/903, 343/344
mutants, all and control        30/30, 20/20      30/30, 20/20      30/30, 20/20
registers against the RTL       11,934 and 32     11,934 and 32     11,933 and 33
faults                          18 of 18          18 of 18          19 of 19
DRC, LVS                        0, 0              0, 0              0, 0
=============================== ================= ================= =================

The kit's extra DRC rules ran on the GDS of r15 and d8 that s23 built (x12,
x13): 862 rules, no marker on either.

Against the RTL, the registers are given as proved and held in 64 random
runs. Against s22, setup moved from +0.680 to +0.688 ns under ``lce`` and
from +0.142 to +0.148 ns under ``lce_140``, still the SRAM read of rate buffer
0, and hold at fast from +0.020 to +0.016 ns, on an in_data capture register
(the bar is +0.014 ns). d8 draws 0.87 mW more than d6, 1.06 mW of it in the
clock network, whose buf_2 pads went from 51 on d6 to 112. The own checks
give r15 49 hold buffers and d8 167, r15 127 spare groups (2.71%, farthest
site 166.0 um) and d8 111 (2.37%, 172.8 um), and current density at 51.8%
and 40.9% of the Metal1 limit.

Not checked
-----------

- Why the tree builder built d8's tree a level deeper.
- The pads between a shared leaf driver and its registers: no leaf of r15,
  d7 or d8 called for them, so that branch of the stage has not run.
- The routing gate of at most 10 edges stays missed on d8 (21) and is listed
  in tb/pending. r15 has 11.
