# Machakos-COR top on the ECO'd tile: sign-off configuration

include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

# Folder of the top on the ECO'd tile, and of the tile
[vars]
top_build = "build/correlator_eco"
tile_build = "build/correlator_tile_eco"

[files]
synth = "build/correlator/synth/synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# Scan ports in functional mode: a fifth of the chain clock's period outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# The top keeps the closed top's routed database
# The ECO'd tile has the closed tile's LEF, so the top's pins, pin order and
# outline stand. Logic stands too, because the only edits are threshold-voltage
# swaps of registers whose flat hold the ECO'd tile took under 1 ps.
[frozen]
start = "build/correlator/6_final.odb"
keep = ["pins", "pin_order", "outline", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/correlator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator.shift.sdc"]

# Hardened tile after the broadcast-register copies, with its own sign-off run
[[macro]]
name = "correlator_tile"
lef = "$tile_build/abstract/correlator_tile.lef"
gds = "$tile_build/6_final.gds"
lib = { slow = "$tile_build/abstract/correlator_tile_slow.lib", typical = "$tile_build/abstract/correlator_tile_typical.lib", fast = "$tile_build/abstract/correlator_tile_fast.lib" }
report = "build/signoff/correlator_tile_eco/report.json"

# History SRAM, with the project's own model because the kit's ORs writes
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# Scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

# Readout bits that both word formats hold at zero
[[allow]]
what = "constant_output"
names = ["readout_data[56]", "readout_data[57]", "readout_data[58]", "readout_data[59]"]
reason = "bits 59 to 56 are zero in the header word and in the result word"

# Clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_acknowledge", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "four-phase handshake between the ring node and the core, each level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_length_held", "u_config_sync.config_clear_held"]
to = ["config_length", "status_clear"]
reason = "configuration held on the ring side while the request is raised and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_held"]
to = ["ring_status"]
reason = "status held on the core side while the request is raised and taken by the ring only after the synchronized request"

# Reset inputs, asynchronous by the interface specification
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync.stage_first"]
modes = ["func"]
reason = "core reset, asserted and released through its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.stage_first", "u_config_sync.u_sync_ring_port.stage_first"]
modes = ["func"]
reason = "ring reset, asserted and released through its synchronizer on ring_clk, and synchronized on clk so that the core takes configurations only while the ring reset is released"

# Power on the workload at TT, 272 mW at most against release 1.0's 285.8 mW
[[goal]]
figure = "power_mw"
max = 272
