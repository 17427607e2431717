name,figure,value
aurillac_vpr,bench_bist_cycles,1327
aurillac_vpr,bench_compress_first_return_cycles,11
aurillac_vpr,bench_cycles,632
aurillac_vpr,bench_first_return_cycles,12
aurillac_vpr,bench_gather_first_return_cycles,11
aurillac_vpr,bench_reduce_group_cycles,64
aurillac_vpr,bench_reduce_group_cycles_1,8
aurillac_vpr,bench_reduce_group_cycles_2,16
aurillac_vpr,bench_reduce_result_cycles,14
aurillac_vpr,bench_serial_gap_cycles,10
aurillac_vpr,bench_serial_gap_cycles_regs_bist,10
aurillac_vpr,bench_serial_gap_cycles_reset_core,11
aurillac_vpr,bench_serial_ops,34
aurillac_vpr,bench_serial_ops_regs_bist,23
aurillac_vpr,bench_serial_ops_reset_core,3
aurillac_vpr,bench_slide_group_cycles,32
aurillac_vpr,bench_slide_group_cycles_1,4
aurillac_vpr,bench_slide_group_cycles_2,8
aurillac_vpr,bench_slide_group_cycles_4,16
aurillac_vpr,bench_slide_group_cycles_far,32
aurillac_vpr,bench_slide_group_cycles_mixed_1,4
aurillac_vpr,bench_slide_group_cycles_mixed_2,8
aurillac_vpr,bench_slide_group_cycles_mixed_4,16
aurillac_vpr,bench_slide_group_cycles_mixed_8,32
aurillac_vpr,cell_area_um2,11939.3
aurillac_vpr,core_area_um2,26051.9
aurillac_vpr,die_area_um2,27813.4
aurillac_vpr,excepted_endpoints,13166
aurillac_vpr,exceptions,20
aurillac_vpr,hold_slack_ns,0.004043
aurillac_vpr,max_delays_ns,1.7
aurillac_vpr,period_ns,1
aurillac_vpr,power_mw,84.3991
aurillac_vpr,setup_slack_ns,0.045523
aurillac_vpr,synth_cells,63459
aurillac_vpr,timed_endpoints,109772
aurillac_vpr,wire_length_um,893083
aurillac_vpr-status,bench_bist_cycles,1327
aurillac_vpr-status,bench_compress_first_return_cycles,11
aurillac_vpr-status,bench_cycles,632
aurillac_vpr-status,bench_first_return_cycles,12
aurillac_vpr-status,bench_gather_first_return_cycles,11
aurillac_vpr-status,bench_reduce_group_cycles,64
aurillac_vpr-status,bench_reduce_group_cycles_1,8
aurillac_vpr-status,bench_reduce_group_cycles_2,16
aurillac_vpr-status,bench_reduce_result_cycles,14
aurillac_vpr-status,bench_serial_gap_cycles,10
aurillac_vpr-status,bench_serial_gap_cycles_regs_bist,10
aurillac_vpr-status,bench_serial_gap_cycles_reset_core,11
aurillac_vpr-status,bench_serial_ops,34
aurillac_vpr-status,bench_serial_ops_regs_bist,23
aurillac_vpr-status,bench_serial_ops_reset_core,3
aurillac_vpr-status,bench_slide_group_cycles,32
aurillac_vpr-status,bench_slide_group_cycles_1,4
aurillac_vpr-status,bench_slide_group_cycles_2,8
aurillac_vpr-status,bench_slide_group_cycles_4,16
aurillac_vpr-status,bench_slide_group_cycles_far,32
aurillac_vpr-status,bench_slide_group_cycles_mixed_1,4
aurillac_vpr-status,bench_slide_group_cycles_mixed_2,8
aurillac_vpr-status,bench_slide_group_cycles_mixed_4,16
aurillac_vpr-status,bench_slide_group_cycles_mixed_8,32
aurillac_vpr-status,cell_area_um2,12047.6
aurillac_vpr-status,core_area_um2,26051.9
aurillac_vpr-status,die_area_um2,27813.4
aurillac_vpr-status,excepted_endpoints,13092
aurillac_vpr-status,exceptions,21
aurillac_vpr-status,hold_slack_ns,0.007215
aurillac_vpr-status,max_delays_ns,1.7
aurillac_vpr-status,period_ns,1
aurillac_vpr-status,power_mw,91.3666
aurillac_vpr-status,setup_slack_ns,0.017613
aurillac_vpr-status,synth_cells,62291
aurillac_vpr-status,timed_endpoints,94583
aurillac_vpr-status,wire_length_um,877596
