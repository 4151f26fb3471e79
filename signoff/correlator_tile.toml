# Machakos-COR tile: sign-off configuration

include = "signoff/correlator_tile.limits.toml"
design = "designs/correlator_tile.json"

[files]
synth = "build/correlator_tile/synth/synth.v"
odb = "build/correlator_tile/6_final.odb"
gds = "build/correlator_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/correlator_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_tile.shift.sdc"]

# Scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"
