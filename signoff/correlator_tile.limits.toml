# Machakos-COR tile: limits from the specification

kind = "block"
kit = "asap7"
cells = 46000                  # twice the tile estimate of 23,000 cells

[timing]

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

# Core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz shift
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"
