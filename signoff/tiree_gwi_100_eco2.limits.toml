# Tiree-GWI specification limits for the release 1.5 ECO level, tiree_gwi_100_eco2: exactly the limits of the 100 MHz grade, tiree_gwi_100.
# Every limit is the specification's; clk_hi and the Full-mode clk_core run at 100 MHz.

kind = "block"
kit = "sky130hd"

# The plan's 36,000 cells are corrected to the first synthesis, 13,585 cells with both FFT engines.
# The bar is twice that, because synthesis settings alone move the count by half.
cells = 27000

# setup at ss 1.60 V 100 C, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# static IR drop budgets 5 mW for every active SRAM macro at 82.5 MHz (an estimate), scaled to 100 MHz
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.1
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.1

[timing]
max_delay_ns = 6.0

# setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = ["clk_hi"]
modes = ["full", "monitor", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core"]
modes = ["full"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core"]
modes = ["monitor"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_lo"]
modes = ["full", "monitor", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_acq"]
modes = ["full", "monitor", "shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# stream pins on clk_acq
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["full", "monitor"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

# every other timed pin, and every pin in scan shift, gets 40% of its clock's period outside
[[timing.port]]
name = ["*"]
modes = ["full", "monitor", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# signals on met1 to met4; met4 and met5 carry the grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# one transmit-receive pair every 4,800 clk_core cycles without stall
[[goal]]
figure = "bench_pair_cycles"
max = 4800

# the outline of release 1.2, sized to 45% utilization on a 3:2 rectangle, so that the grade is a drop-in
[[goal]]
figure = "die_width_um"
min = 3184.57
max = 3184.59

[[goal]]
figure = "die_height_um"
min = 2124.31
max = 2124.33
