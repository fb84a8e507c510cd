name,figure,value
guadalope_sch,bench_cells_per_slot,16
guadalope_sch,cell_area_um2,4182.62
guadalope_sch,core_area_um2,37990.8
guadalope_sch,die_area_um2,38841.1
guadalope_sch,excepted_endpoints,7377
guadalope_sch,exceptions,19
guadalope_sch,hold_slack_ns,0.012069
guadalope_sch,max_delays_ns,11.764
guadalope_sch,period_ns,1.176
guadalope_sch,power_mw,76.771
guadalope_sch,setup_slack_ns,0.00228
guadalope_sch,synth_cells,30423
guadalope_sch,timed_endpoints,16704
guadalope_sch,wire_length_um,294451
sch_input_group,bench_cells_per_slot,16
sch_input_group,cell_area_um2,4761.32
sch_input_group,core_area_um2,9054.06
sch_input_group,die_area_um2,9495.43
sch_input_group,excepted_endpoints,6
sch_input_group,exceptions,6
sch_input_group,hold_slack_ns,0.00183
sch_input_group,max_delays_ns,0.588
sch_input_group,period_ns,1.176
sch_input_group,power_mw,33.5275
sch_input_group,setup_slack_ns,0.014662
sch_input_group,synth_cells,31592
sch_input_group,timed_endpoints,23311
sch_input_group,wire_length_um,225649
