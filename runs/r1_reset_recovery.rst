r1 and r2: reset recovery into the SRAM launch registers
========================================================

r1 was the first run of the whole flow on the full RTL (70,368 cells after
synthesis, NUM_ENGINES = 2), from synthesis through routing and fill in about
three minutes. Routing was clean (0 router violations, 0 antenna violations),
hold was met at both corners, and setup missed by 0.474 ns at the slow corner.

Every failing endpoint was a recovery check on the RESET_B pin of a
falling-edge register in an SRAM wrapper::

    Startpoint: u_reset_sync_pix.stage2$_DFF_PN0_
    Endpoint: u_rate_buffer_1.g_half[1].g_part[0].u_sram.macro_data[6]$_DFF_NP0_
              (recovery check against rising-edge clock pix_clk')
    ...  34 buffers (rebuffer*, sg13g2_buf_16) ...
    -0.474   slack (VIOLATED)

The reset synchronizer's output fanned out to all 1,022 falling-edge address
and data registers of the 14 wrappers, a half-cycle path, and repair strung a
chain of about 30 buffers on it and still missed.

The address and data registers need no reset: the rising-edge registers in
front of them are reset, so they load defined values on the first falling edge,
and the enables, which keep their reset, hold the macros idle meanwhile. The
reset was taken off those registers (commit d19bc19) and the flow run again as
r2.

========================= ======== ========
Figure                    r1       r2
========================= ======== ========
setup WNS, slow (ns)      -0.474   +0.307
setup TNS, slow (ns)      -2.429   0.000
hold WNS, fast (ns)       +0.077   +0.077
hold buffers              1,907    2,693
hold buffer area share    1.13%    1.61%
global route overflow     n/r      4
router violations         0        0
========================= ======== ========

Not checked in these runs: the sign-off command's timing with its own
extraction, DRC and LVS decks, IR drop and power. These figures are estimates
of the layout tool.
