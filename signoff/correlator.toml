# Machakos-COR top: sign-off configuration

include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

# Folder of the routed top, so that a saved database can be judged
[vars]
top_build = "build/correlator"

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

[[mode]]
name = "func"
sdc = ["constraints/correlator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator.shift.sdc"]

# Hardened tile
[[macro]]
name = "correlator_tile"
lef = "build/correlator_tile/abstract/correlator_tile.lef"
gds = "build/correlator_tile/6_final.gds"
lib = { slow = "build/correlator_tile/abstract/correlator_tile_slow.lib", typical = "build/correlator_tile/abstract/correlator_tile_typical.lib", fast = "build/correlator_tile/abstract/correlator_tile_fast.lib" }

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
