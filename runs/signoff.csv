name,figure,value
pae,bench_burst_cycles,2997
pae,cell_area_um2,12185.4
pae,core_area_um2,40068.8
pae,die_area_um2,40956.4
pae,excepted_endpoints,590
pae,exceptions,24
pae,hold_slack_ns,0.003529
pae,max_delays_ns,10
pae,period_ns,1
pae,setup_slack_ns,0.018036
pae,synth_cells,83557
pae,timed_endpoints,45550
pae,wire_length_um,507410
