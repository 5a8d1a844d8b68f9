kind = "block"
kit = "asap7"

# planned size is 31,000 cells, as the trial synthesis at correlator width 8 gave;
# this is the ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW a table SRAM and 2 mW a capture SRAM at 1.2288 GHz, scaled by 1.47456/1.2288, since the
# tables are read every cycle and the capture memories at the clock rate
[power]
macro_mw.fakeram_256x64 = 3.6
macro_mw.fakeram_256x128 = 2.4

# core clock of the faster speed grade, 1.47456 GHz (11.79648 GS/s over 8)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6781
uncertainty_ns = [0.008, 0.025]

# control clock, core clock divided by two, 737.28 MHz, exactly twice the core period above
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.3562
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# The port budgets are those of the 1.2288 GHz grade in nanoseconds. They are mostly the
# neighbours' wire and clock-to-output delay, which a faster clock does not shorten.

# upconverter stream
[[timing.port]]
name = ["duc_*"]
modes = ["func"]
input_ns = [0.0, 0.365]

# observation stream, from a receiver across the die
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.405]

# DAC cells
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# AXI4-Lite, on the control clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# mute and any other functional port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.330]

# scan ports and every other port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# eight samples per core cycle in the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# upconverter input to DAC output, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline of the 1.2288 GHz grade, so that either grade drops into the same place on the die
# (243.54 x 121.77 um)
[[goal]]
figure = "die_area_um2"
min = 29600
max = 29700
