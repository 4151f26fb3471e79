# Machakos-COR tile bench with five-frame windows, on the ECO'd netlist

name = "correlator_tile_eco_windows"
include = "signoff/correlator_tile.limits.toml"
design = "build/correlator_tile_eco/windows/correlator_tile.json"

[vars]
odb = "build/correlator_tile_eco/6_final.odb"

[files]
synth = "build/correlator_tile/synth/synth.v"
odb = "$odb"
gds = "build/correlator_tile_eco/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement, and the ECO links each copy into a chain"
