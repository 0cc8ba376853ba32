name,figure,value
lucuma_sch,bench_grants_per_port_slot,1
lucuma_sch,bench_occ_to_xbar_cycles,16
lucuma_sch,cell_area_um2,2606.51
lucuma_sch,core_area_um2,112139
lucuma_sch,die_area_um2,112908
lucuma_sch,excepted_endpoints,208
lucuma_sch,exceptions,7
lucuma_sch,hold_slack_ns,0.012736
lucuma_sch,max_delays_ns,1.25
lucuma_sch,period_ns,1.25
lucuma_sch,power_mw,204.49
lucuma_sch,setup_slack_ns,0.019628
lucuma_sch,synth_cells,11793
lucuma_sch,timed_endpoints,16130
lucuma_sch,wire_length_um,575082
lucuma_sch-eco,bench_grants_per_port_slot,1
lucuma_sch-eco,bench_occ_to_xbar_cycles,16
lucuma_sch-eco,cell_area_um2,2606.51
lucuma_sch-eco,core_area_um2,112139
lucuma_sch-eco,die_area_um2,112908
lucuma_sch-eco,excepted_endpoints,208
lucuma_sch-eco,exceptions,7
lucuma_sch-eco,hold_slack_ns,0.012736
lucuma_sch-eco,max_delays_ns,1.25
lucuma_sch-eco,period_ns,1.25
lucuma_sch-eco,power_mw,204.49
lucuma_sch-eco,setup_slack_ns,0.019628
lucuma_sch-eco,synth_cells,11793
lucuma_sch-eco,timed_endpoints,16130
lucuma_sch-eco,wire_length_um,575082
sch_slice,bench_grants_per_port_slot,1
sch_slice,bench_occ_to_xbar_cycles,16
sch_slice,cell_area_um2,6058.97
sch_slice,core_area_um2,12643.6
sch_slice,die_area_um2,13151.8
sch_slice,excepted_endpoints,0
sch_slice,exceptions,1
sch_slice,hold_slack_ns,0.010534
sch_slice,period_ns,1.25
sch_slice,power_mw,68.9551
sch_slice,setup_slack_ns,0.024746
sch_slice,synth_cells,46648
sch_slice,timed_endpoints,18108
sch_slice,wire_length_um,270618
sch_slice-eco,bench_grants_per_port_slot,1
sch_slice-eco,bench_occ_to_xbar_cycles,16
sch_slice-eco,cell_area_um2,6058.97
sch_slice-eco,core_area_um2,12643.6
sch_slice-eco,die_area_um2,13151.8
sch_slice-eco,eco_cells_added_or_moved,0
sch_slice-eco,eco_nets_rerouted,200
sch_slice-eco,excepted_endpoints,0
sch_slice-eco,exceptions,1
sch_slice-eco,hold_slack_ns,0.010534
sch_slice-eco,period_ns,1.25
sch_slice-eco,power_mw,68.956
sch_slice-eco,setup_slack_ns,0.010426
sch_slice-eco,synth_cells,46399
sch_slice-eco,timed_endpoints,18108
sch_slice-eco,wire_length_um,271631
