# Machakos-COR top: limits from the specification

kind = "block"
kit = "asap7"
cells = 36000                  # twice the top estimate of 18,000 cells, tiles excluded

[timing]

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

# Ring clock, functional
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

# Both clocks, scan shift
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz shift
uncertainty_ns = [0.008, 0.028]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sensor rows, bonded from the tier above
[[timing.port]]
name = ["sensor_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

# Window control
[[timing.port]]
name = ["window_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Readout data and valid
[[timing.port]]
name = ["readout_data*", "readout_valid"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Readout ready
[[timing.port]]
name = ["readout_ready"]
modes = ["func"]
input_ns = [0.0, 0.470]

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Every port in scan shift, at the ring ports' 40% of a 100 MHz period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each tile has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0   # assumed SRAM power for static drop

# Sustained throughput: one 512-row frame every 512 core cycles at 1.0625 GHz
[[goal]]
figure = "bench_frame_rate_khz"
min = 2075

# Outline, set at RTL freeze from the specification's 58% tile utilization
# A tile of 49.0 um (its bank column) by 128.5 um holds the final tile's
# 3,430 um2 of cells at 58%. Eight such tiles with 10 um channels, the banks
# north and south, the 30 um south band and the keep-out's east margin give
# a die of about 524.4 x 356.5 um (1.47:1), 187,000 um2, and a little for
# row snapping.
[[goal]]
figure = "die_area_um2"
max = 188000
