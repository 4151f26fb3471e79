name,figure,value
correlator,bench_frame_rate_khz,2075
correlator,bench_readout_cycles_per_window,249
correlator,cell_area_um2,4802.52
correlator,core_area_um2,185861
correlator,die_area_um2,187763
correlator,excepted_endpoints,188
correlator,exceptions,19
correlator,hold_slack_ns,0.004201
correlator,max_delays_ns,10.941
correlator,period_ns,0.941
correlator,power_mw,257.754
correlator,setup_slack_ns,0.021678
correlator,synth_cells,13554
correlator,timed_endpoints,59432
correlator,wire_length_um,758297
correlator_eco,bench_frame_rate_khz,2075
correlator_eco,bench_readout_cycles_per_window,249
correlator_eco,cell_area_um2,4802.52
correlator_eco,core_area_um2,185861
correlator_eco,die_area_um2,187763
correlator_eco,excepted_endpoints,188
correlator_eco,exceptions,19
correlator_eco,hold_slack_ns,0.004201
correlator_eco,max_delays_ns,10.941
correlator_eco,period_ns,0.941
correlator_eco,power_mw,260.873
correlator_eco,setup_slack_ns,0.021678
correlator_eco,synth_cells,13554
correlator_eco,timed_endpoints,59432
correlator_eco,wire_length_um,758297
correlator_tile,bench_frame_rate_khz,2075
correlator_tile,bench_readout_cycles_per_window,249
correlator_tile,cell_area_um2,3432.51
correlator_tile,core_area_um2,6023.99
correlator_tile,die_area_um2,6407.5
correlator_tile,excepted_endpoints,0
correlator_tile,exceptions,2
correlator_tile,hold_slack_ns,0.003499
correlator_tile,period_ns,0.941
correlator_tile,power_mw,11.2531
correlator_tile,setup_slack_ns,0.013253
correlator_tile,synth_cells,22413
correlator_tile,timed_endpoints,15996
correlator_tile,wire_length_um,167067
correlator_tile_eco,bench_frame_rate_khz,2075
correlator_tile_eco,bench_readout_cycles_per_window,249
correlator_tile_eco,cell_area_um2,3486.63
correlator_tile_eco,core_area_um2,6023.99
correlator_tile_eco,die_area_um2,6407.5
correlator_tile_eco,excepted_endpoints,0
correlator_tile_eco,exceptions,2
correlator_tile_eco,hold_slack_ns,0.003708
correlator_tile_eco,period_ns,0.941
correlator_tile_eco,power_mw,11.643
correlator_tile_eco,setup_slack_ns,0.019243
correlator_tile_eco,synth_cells,22413
correlator_tile_eco,timed_endpoints,16560
correlator_tile_eco,wire_length_um,172177
