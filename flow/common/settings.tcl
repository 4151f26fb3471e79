# Floorplan and layer settings

# Tile
# The final utilization is held to 58%. Placement is held to 58% less the
# 6.2% that the frozen tile grew after placement, within three points.
dict set flow_settings correlator_tile {
  width 49.032
  utilization 0.58
  placed_utilization 0.546
  utilization_tolerance 0.03
  bottom_layer M2
  top_layer M6
  supply_layer M6
  pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
  pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}

# Top
# The keep-out sits in the south-east corner of the die.
dict set flow_settings correlator {
  bottom_layer M2
  top_layer M7
  supply_layer M9
  keepout {40 40}
  channel_max 10
}

proc setting {name} {
  return [dict get $::flow_settings $::block $name]
}
