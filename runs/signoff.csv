name,figure,value
fumaria_sdc,bench_estimate_cycles,49366
fumaria_sdc,bench_lanes,19
fumaria_sdc,bench_latency_cycles,5
fumaria_sdc,bench_race_apply_meeting_step,4
fumaria_sdc,bench_race_apply_points,8
fumaria_sdc,bench_race_clear_missing_meeting_step,6
fumaria_sdc,bench_race_clear_missing_points,16
fumaria_sdc,bench_race_clear_overrun_meeting_step,5
fumaria_sdc,bench_race_clear_overrun_points,16
fumaria_sdc,bench_race_irq_missing_meeting_step,6
fumaria_sdc,bench_race_irq_missing_points,16
fumaria_sdc,bench_race_irq_overrun_meeting_step,5
fumaria_sdc,bench_race_irq_overrun_points,16
fumaria_sdc,bench_race_offset_meeting_step,3
fumaria_sdc,bench_race_offset_points,8
fumaria_sdc,bench_race_read_flags_meeting_step,5
fumaria_sdc,bench_race_read_flags_points,16
fumaria_sdc,bench_race_read_irq_meeting_step,5
fumaria_sdc,bench_race_read_irq_points,16
fumaria_sdc,cell_area_um2,832842
fumaria_sdc,core_area_um2,2.46208e+06
fumaria_sdc,die_area_um2,2.48892e+06
fumaria_sdc,estimate_lane_cycles,937954
fumaria_sdc,excepted_endpoints,0
fumaria_sdc,exceptions,3
fumaria_sdc,hold_slack_ns,0.080345
fumaria_sdc,period_ns,8.695
fumaria_sdc,power_mw,39.5953
fumaria_sdc,setup_slack_ns,1.29951
fumaria_sdc,synth_cells,33824
fumaria_sdc,timed_endpoints,41257
fumaria_sdc,wire_length_um,2.79707e+06
fumaria_sdc_eco,bench_estimate_cycles,49366
fumaria_sdc_eco,bench_lanes,19
fumaria_sdc_eco,bench_latency_cycles,5
fumaria_sdc_eco,bench_race_apply_meeting_step,4
fumaria_sdc_eco,bench_race_apply_points,8
fumaria_sdc_eco,bench_race_clear_missing_meeting_step,6
fumaria_sdc_eco,bench_race_clear_missing_points,16
fumaria_sdc_eco,bench_race_clear_overrun_meeting_step,5
fumaria_sdc_eco,bench_race_clear_overrun_points,16
fumaria_sdc_eco,bench_race_irq_missing_meeting_step,6
fumaria_sdc_eco,bench_race_irq_missing_points,16
fumaria_sdc_eco,bench_race_irq_overrun_meeting_step,5
fumaria_sdc_eco,bench_race_irq_overrun_points,16
fumaria_sdc_eco,bench_race_offset_meeting_step,3
fumaria_sdc_eco,bench_race_offset_points,8
fumaria_sdc_eco,bench_race_read_flags_meeting_step,5
fumaria_sdc_eco,bench_race_read_flags_points,16
fumaria_sdc_eco,bench_race_read_irq_meeting_step,5
fumaria_sdc_eco,bench_race_read_irq_points,16
fumaria_sdc_eco,cell_area_um2,832842
fumaria_sdc_eco,core_area_um2,2.46208e+06
fumaria_sdc_eco,die_area_um2,2.48892e+06
fumaria_sdc_eco,estimate_lane_cycles,937954
fumaria_sdc_eco,excepted_endpoints,0
fumaria_sdc_eco,exceptions,3
fumaria_sdc_eco,hold_slack_ns,0.080345
fumaria_sdc_eco,period_ns,8.695
fumaria_sdc_eco,power_mw,39.5959
fumaria_sdc_eco,setup_slack_ns,1.29951
fumaria_sdc_eco,synth_cells,33765
fumaria_sdc_eco,timed_endpoints,41257
fumaria_sdc_eco,wire_length_um,2.79708e+06
fumaria_sdc_revb,bench_estimate_cycles,49366
fumaria_sdc_revb,bench_lanes,19
fumaria_sdc_revb,bench_latency_cycles,5
fumaria_sdc_revb,bench_race_apply_meeting_step,4
fumaria_sdc_revb,bench_race_apply_points,8
fumaria_sdc_revb,bench_race_clear_missing_meeting_step,6
fumaria_sdc_revb,bench_race_clear_missing_points,16
fumaria_sdc_revb,bench_race_clear_overrun_meeting_step,5
fumaria_sdc_revb,bench_race_clear_overrun_points,16
fumaria_sdc_revb,bench_race_irq_missing_meeting_step,6
fumaria_sdc_revb,bench_race_irq_missing_points,16
fumaria_sdc_revb,bench_race_irq_overrun_meeting_step,5
fumaria_sdc_revb,bench_race_irq_overrun_points,16
fumaria_sdc_revb,bench_race_offset_meeting_step,3
fumaria_sdc_revb,bench_race_offset_points,8
fumaria_sdc_revb,bench_race_read_flags_meeting_step,5
fumaria_sdc_revb,bench_race_read_flags_points,16
fumaria_sdc_revb,bench_race_read_irq_meeting_step,5
fumaria_sdc_revb,bench_race_read_irq_points,16
fumaria_sdc_revb,cell_area_um2,831674
fumaria_sdc_revb,core_area_um2,2.31478e+06
fumaria_sdc_revb,die_area_um2,2.34085e+06
fumaria_sdc_revb,estimate_lane_cycles,937954
fumaria_sdc_revb,excepted_endpoints,0
fumaria_sdc_revb,exceptions,3
fumaria_sdc_revb,hold_slack_ns,0.032421
fumaria_sdc_revb,period_ns,8.695
fumaria_sdc_revb,power_mw,39.0542
fumaria_sdc_revb,setup_slack_ns,1.65962
fumaria_sdc_revb,synth_cells,33824
fumaria_sdc_revb,timed_endpoints,41248
fumaria_sdc_revb,wire_length_um,2.69802e+06
fumaria_sdc_revb_eco,bench_estimate_cycles,49366
fumaria_sdc_revb_eco,bench_lanes,19
fumaria_sdc_revb_eco,bench_latency_cycles,5
fumaria_sdc_revb_eco,bench_race_apply_meeting_step,4
fumaria_sdc_revb_eco,bench_race_apply_points,8
fumaria_sdc_revb_eco,bench_race_clear_missing_meeting_step,6
fumaria_sdc_revb_eco,bench_race_clear_missing_points,16
fumaria_sdc_revb_eco,bench_race_clear_overrun_meeting_step,5
fumaria_sdc_revb_eco,bench_race_clear_overrun_points,16
fumaria_sdc_revb_eco,bench_race_irq_missing_meeting_step,6
fumaria_sdc_revb_eco,bench_race_irq_missing_points,16
fumaria_sdc_revb_eco,bench_race_irq_overrun_meeting_step,5
fumaria_sdc_revb_eco,bench_race_irq_overrun_points,16
fumaria_sdc_revb_eco,bench_race_offset_meeting_step,3
fumaria_sdc_revb_eco,bench_race_offset_points,8
fumaria_sdc_revb_eco,bench_race_read_flags_meeting_step,5
fumaria_sdc_revb_eco,bench_race_read_flags_points,16
fumaria_sdc_revb_eco,bench_race_read_irq_meeting_step,5
fumaria_sdc_revb_eco,bench_race_read_irq_points,16
fumaria_sdc_revb_eco,cell_area_um2,831674
fumaria_sdc_revb_eco,core_area_um2,2.31478e+06
fumaria_sdc_revb_eco,die_area_um2,2.34085e+06
fumaria_sdc_revb_eco,estimate_lane_cycles,937954
fumaria_sdc_revb_eco,excepted_endpoints,0
fumaria_sdc_revb_eco,exceptions,3
fumaria_sdc_revb_eco,hold_slack_ns,0.032421
fumaria_sdc_revb_eco,period_ns,8.695
fumaria_sdc_revb_eco,power_mw,39.0547
fumaria_sdc_revb_eco,setup_slack_ns,1.65962
fumaria_sdc_revb_eco,synth_cells,33765
fumaria_sdc_revb_eco,timed_endpoints,41248
fumaria_sdc_revb_eco,wire_length_um,2.69816e+06
