r3, s1 and s2: outline at RTL freeze, and the whole sign-off
============================================================

r3 took the outline from the design as it places (Lodos-LCE plan, Sizes and budgets, Outline).
Cells after the scan swap, taps and port buffers take 1.456 mm2 and the
fourteen macros 2.101 mm2, so at 63% the core is 2,910.24 x 1,939.14 um
against 3,200.16 x 2,131.92 um in r2, where placement filled 52%.

The first attempt stopped in the pin stage::

    ERROR: west pins span 396.47999999999996 um, more than the north band

The band above the macro columns shrank from 542 to 350 um, and 119 west pins
at 3.36 um did not fit. The west pitch went to 2.52 um (six Metal3 tracks),
and the run went through. The engine regions narrowed from 715 to 570 um.
Congestion rose a little, at the same spots as before: the gap between the
line store's lane W1 and W2 columns and the port logic under the north buses
(doc/images/lce_congestion.png). Routing was clean in one pass.

=============================== ========== ==========
Figure (router's extraction)    r2         r3
=============================== ========== ==========
core (um)                       3,200 x    2,910 x
                                2,132      1,939
utilization at placement        52.2%      63.0%
setup WNS, slow (ns)            +0.307     +0.400
hold WNS, fast (ns)             +0.077     +0.067
hold buffers                    2,693      2,175
hold buffer area share          1.61%      1.30%
gcell edges over the reserve    4          8
router and antenna violations   0, 0       0, 0
=============================== ========== ==========

At placement the router's estimate gave a worst setup slack of +0.31 ns,
on the recovery path from the pixel reset synchronizer to a falling-edge
write enable of the line store. The project's clock report on the routed
layout (extracted parasitics)::

    pix_clk: 11465 registers, 15522 pins in the tree
      slow_1p08V_125C        1.633     1.741     1.830     0.198
      fast_1p32V_m40C        0.790     0.843     0.895     0.105
    apb_clk: 489 registers, 640 pins in the tree
      slow_1p08V_125C        0.620     0.626     0.633     0.013
    SRAM clock pins against their capture registers: 1 to 53 ps ahead

s1 was the whole sign-off on r3, in both modes at the three corners, recorded
with --record into runs/signoff.csv. It took 39 minutes on eight cores. 29
checks passed and one failed::

    FAIL  structure    5 of 6 items passed, 127 s
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[10], apb_pwdata[11], apb_pwdata[12] and 8 more

The APB registers are word-aligned and their fields leave eleven write-data
bits unused, so these inputs are read by nothing by design. They were listed
with that reason, and the structure check then passed 7 of 7 on its own run,
with the faults check at 9 of 9.

Some lines from s1::

    PASS  slack        42 of 42 items passed
    slack setup/func/slow_1p08V_125C   0.39804 ns, u_rate_buffer_0.g_half[1].g_part[0].u_sram.u_macro/A_DOUT[13] to ...read_data[13]
    slack hold/func/fast_1p32V_m40C    0.060262 ns, u_packer_0.residual[120] to u_engine_0.stage_last[5]/SCD
    clocks port_skew/func/slow_1p08V_125C/pix_clk 0.07205 ns (at most 0.5)
    clocks slew/func/typ_1p20V_25C     58.056 ps (at most 150)
    ir drop/VDD 0.10775 % (at most 3); ir drop/VSS 0.10992 %
    power total 172.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drc deck    ran 590 KLayout rules; lvs top/lce_top compared 240827 instances, 82785 nets and 577 ports
    gatesim     24 of 24: every run on the synthesized and routed netlists from three random starts and all ones
    mutants     30 of 30 caught; control 16 of 20

The worst setup path is the SRAM read path that the plan budgets (SRAM read
path): clock-to-output of the macro into the capture register at its pins.
The sign-off's setup slack is 2 ps under the router's own figure, and the
fast-corner hold slack 7 ps under it.

Not run in s1: the kit's optional extra DRC rules (single core, left out by
the configuration at this size) and the density rules. The macros are black
boxes to DRC and LVS. Activity for power comes from a zero-delay run, so
glitch power is left out.

s2 was ``make signoff`` on the same layout, with the unread inputs listed: the
whole sign-off, then the project's own checks. Its figures equal s1's, and
the record check found all 16 within their tolerance::

    PASS  structure    7 of 7 items passed, 127 s
    PASS  faults       9 of 9 items passed, 133 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lce: 31 passed; not applicable: frozen, rebuilt, levels

    PASS utilization  63.0% of the core (cells 1.456 mm2, macros 2.101 mm2), from 62% to 70%
    PASS hold buffers: 2175 (sg13g2_buf_2 2149, sg13g2_buf_4 26), 19873.1 um2, 1.30% of 1522942.0 um2 ...
    PASS current density: 1346207 segments of VDD, VSS, worst Metal1 at 37.7% of its limit
    PASS top metal: no shape on TopMetal2; TM2.bR on 0 drawn polygons
    PASS masters: final.v 81637 instances of 33 masters, final.gds 240827 instances of 37 masters
    PASS pins: 575 ports, north span 1532.16 um in the 1600 um window
    clock report: no failures
    SCAN SHIFT PASS: 16 chains, 829 shift cycles
    FOUR STATE PASS

The run took 44 minutes on eight cores, drc and lvs about 40 of them.
