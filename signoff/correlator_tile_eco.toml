# Machakos-COR tile after the broadcast-register copies: sign-off configuration

include = "signoff/correlator_tile.limits.toml"
design = "designs/correlator_tile.json"

[files]
synth = "build/correlator_tile/synth/synth.v"
odb = "build/correlator_tile_eco/6_final.odb"
gds = "build/correlator_tile_eco/6_final.gds"

# The ECO starts from the closed tile and keeps its pins, pin order and outline
# Logic is not kept: the comparison names each register's state by its
# instance, so every register that reads a copy through its data or its scan
# input reads as changed (1,805 on the first try, runs/tile-eco-first.rst).
# The equiv and rtl checks prove every register and copy instead.
[frozen]
start = "build/correlator_tile/6_final.odb"
keep = ["pins", "pin_order", "outline"]

# The ECO keeps the closed tile's slack, from the sign-off run of the clean
# build at commit 2729837 (build/signoff/correlator_tile, 49.032 x 130.680 um)
[[goal]]
figure = "setup_slack_ns"
min = 0.013253

[[goal]]
figure = "hold_slack_ns"
min = 0.003499

# Port budgets, as for the closed tile
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["history_even_rd*", "history_odd_rd*", "count*", "control_*", "rst_n"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["history_even_wr*", "history_odd_wr*"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["column_in_*"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["column_out_*"]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.488]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.488]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.3]

[[mode]]
name = "func"
sdc = ["constraints/correlator_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_tile.shift.sdc"]

# Scan flops and chains are added after synthesis, the copies' links by the ECO
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement, and the ECO links each copy into a chain"
