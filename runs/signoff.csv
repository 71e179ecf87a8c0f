name,figure,value
gmu_lane,bench_input_elements_per_cycle,4
gmu_lane,cell_area_um2,7098.13
gmu_lane,core_area_um2,24211
gmu_lane,die_area_um2,24429.1
gmu_lane,excepted_endpoints,0
gmu_lane,exceptions,2
gmu_lane,hold_slack_ns,0.002224
gmu_lane,period_ns,0.952
gmu_lane,power_mw,88.2038
gmu_lane,setup_slack_ns,0.022773
gmu_lane,synth_cells,51073
gmu_lane,timed_endpoints,33164
gmu_lane,wire_length_um,326893
