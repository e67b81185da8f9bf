# Lodos-LCE encoder, compact derivative: the specification's limits in the second SoC's slot
# of 2,680 x 2,000 um, with its own layout

kind = "block"
kit = "ihp-sg13g2"
cells = 141000                 # ceiling: twice the 70,472 cells of the first synthesis at NUM_ENGINES = 2,
                               # which replaced the estimate of 105,000

[limits]
ir_drop_pct = 3                # static drop on each supply rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 is the chip's

# Corners: setup at slow, hold at slow and fast, power at typical.
# The project's own entries of these names point at the approved-subset Liberty.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 7.936              # 126 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to pix_clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pix_clk", "apb_clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS
# Pixel input: the ISP abuts the block.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Packet output: the link layer sits across the spine.
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in either mode, and every port in shift: a quarter of the period on each side.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test_mode in func.
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_pixels_per_cycle"   # FIGURE pixels_per_cycle from the workload run
min = 7.5                           # 12.6 Mpixel at 75 frames/s, at 126 MHz

# Outline of the second SoC's slot, at most 2,680 x 2,000 um with the long edge north:
# die 2,679.84 x 1,999.62 um on the site grid, the cells after scan plus the fourteen macros
# at 70% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 5340000
max = 5360000
