# SCAN CHAINS BY CLOCK
# Chain numbers of each clock's flops. The scan ports are timed against these
# clocks, and the scan stitching stage stops when it builds other chains.
set scan_chains_of_clock {
    pix_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    apb_clk {15}
}
