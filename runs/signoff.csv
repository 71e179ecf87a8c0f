name,figure,value
gmu,bench_input_elements_per_cycle,4
gmu,cell_area_um2,6265.2
gmu,core_area_um2,129546
gmu,die_area_um2,129813
gmu,excepted_endpoints,444
gmu,exceptions,25
gmu,hold_slack_ns,0.005628
gmu,max_delays_ns,18.952
gmu,period_ns,0.952
gmu,power_mw,308.958
gmu,setup_slack_ns,0.024079
gmu,synth_cells,42375
gmu,timed_endpoints,36735
gmu,wire_length_um,373360
gmu_lane,bench_input_elements_per_cycle,4
gmu_lane,cell_area_um2,7105.55
gmu_lane,core_area_um2,24211
gmu_lane,die_area_um2,24429.1
gmu_lane,excepted_endpoints,0
gmu_lane,exceptions,1
gmu_lane,hold_slack_ns,0.000172
gmu_lane,period_ns,0.952
gmu_lane,power_mw,69.1323
gmu_lane,setup_slack_ns,0.0126
gmu_lane,synth_cells,51069
gmu_lane,timed_endpoints,40889
gmu_lane,wire_length_um,331447
