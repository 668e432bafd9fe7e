name,figure,value
vbp_tile,bench_cmac_per_cycle,8
vbp_tile,bench_cycles,11883
vbp_tile,cell_area_um2,3540.43
vbp_tile,core_area_um2,6130.89
vbp_tile,die_area_um2,6473.81
vbp_tile,excepted_endpoints,0
vbp_tile,exceptions,4
vbp_tile,hold_slack_ns,0.007877
vbp_tile,period_ns,1.176
vbp_tile,power_mw,5.54063
vbp_tile,setup_slack_ns,0.042696
vbp_tile,synth_cells,24881
vbp_tile,timed_endpoints,11252
vbp_tile,wire_length_um,102847
