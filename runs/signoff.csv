name,figure,value
lane_tile,bench_cycles,4097
lane_tile,bench_symbols_per_cycle,8
lane_tile,cell_area_um2,3959.61
lane_tile,core_area_um2,6438.53
lane_tile,die_area_um2,6805.24
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.005615
lane_tile,period_ns,0.909
lane_tile,power_mw,6.6026
lane_tile,setup_slack_ns,0.048282
lane_tile,synth_cells,28270
lane_tile,timed_endpoints,10152
lane_tile,wire_length_um,114880
rxdsp,bench_cycles,4097
rxdsp,bench_symbols_per_cycle,8
rxdsp,cell_area_um2,4906.32
rxdsp,core_area_um2,63721.8
rxdsp,die_area_um2,66715.3
rxdsp,excepted_endpoints,0
rxdsp,exceptions,2
rxdsp,hold_slack_ns,0.010002
rxdsp,period_ns,0.909
rxdsp,power_mw,104.291
rxdsp,setup_slack_ns,0.012497
rxdsp,synth_cells,19857
rxdsp,timed_endpoints,31586
rxdsp,wire_length_um,750327
