name,figure,value
foraker_ela,bench_capture_bits_per_cycle,1024
foraker_ela,bench_capture_end_ns,9146
foraker_ela,bench_capture_start_ns,6109
foraker_ela,bench_trigger_latency_cycles,5
foraker_ela,cell_area_um2,12369
foraker_ela,core_area_um2,75582.7
foraker_ela,die_area_um2,75582.7
foraker_ela,excepted_endpoints,1612
foraker_ela,exceptions,9
foraker_ela,hold_slack_ns,0.009655
foraker_ela,max_delays_ns,0.7407
foraker_ela,period_ns,0.7407
foraker_ela,power_mw,129.331
foraker_ela,setup_slack_ns,0.033703
foraker_ela,synth_cells,55202
foraker_ela,timed_endpoints,91466
foraker_ela,wire_length_um,709925
foraker_ela-dr24,bench_capture_bits_per_cycle,1024
foraker_ela-dr24,bench_capture_end_ns,9146
foraker_ela-dr24,bench_capture_start_ns,6109
foraker_ela-dr24,bench_trigger_latency_cycles,5
foraker_ela-dr24,cell_area_um2,12369.1
foraker_ela-dr24,core_area_um2,75582.7
foraker_ela-dr24,die_area_um2,75582.7
foraker_ela-dr24,excepted_endpoints,1612
foraker_ela-dr24,exceptions,9
foraker_ela-dr24,hold_slack_ns,0.009655
foraker_ela-dr24,max_delays_ns,0.7407
foraker_ela-dr24,period_ns,0.7407
foraker_ela-dr24,power_mw,129.154
foraker_ela-dr24,setup_slack_ns,0.033282
foraker_ela-dr24,synth_cells,55168
foraker_ela-dr24,timed_endpoints,91466
foraker_ela-dr24,wire_length_um,710070
foraker_ela-r12,bench_capture_bits_per_cycle,1024
foraker_ela-r12,bench_capture_end_ns,9146
foraker_ela-r12,bench_capture_start_ns,6109
foraker_ela-r12,bench_trigger_latency_cycles,5
foraker_ela-r12,cell_area_um2,12370
foraker_ela-r12,core_area_um2,75582.7
foraker_ela-r12,die_area_um2,75582.7
foraker_ela-r12,excepted_endpoints,1612
foraker_ela-r12,exceptions,9
foraker_ela-r12,hold_slack_ns,0.009655
foraker_ela-r12,max_delays_ns,0.7407
foraker_ela-r12,period_ns,0.7407
foraker_ela-r12,power_mw,129.165
foraker_ela-r12,setup_slack_ns,0.033282
foraker_ela-r12,synth_cells,55168
foraker_ela-r12,timed_endpoints,91466
foraker_ela-r12,wire_length_um,710091
foraker_ela-r13,bench_capture_bits_per_cycle,1024
foraker_ela-r13,bench_capture_end_ns,9146
foraker_ela-r13,bench_capture_start_ns,6109
foraker_ela-r13,bench_trigger_latency_cycles,5
foraker_ela-r13,cell_area_um2,12381.6
foraker_ela-r13,core_area_um2,75582.7
foraker_ela-r13,die_area_um2,75582.7
foraker_ela-r13,excepted_endpoints,1612
foraker_ela-r13,exceptions,9
foraker_ela-r13,hold_slack_ns,0.009655
foraker_ela-r13,max_delays_ns,0.7407
foraker_ela-r13,period_ns,0.7407
foraker_ela-r13,power_mw,129.168
foraker_ela-r13,setup_slack_ns,0.03371
foraker_ela-r13,synth_cells,55168
foraker_ela-r13,timed_endpoints,91466
foraker_ela-r13,wire_length_um,710995
foraker_ela-r14,bench_capture_bits_per_cycle,1024
foraker_ela-r14,bench_capture_end_ns,9146
foraker_ela-r14,bench_capture_start_ns,6109
foraker_ela-r14,bench_trigger_latency_cycles,5
foraker_ela-r14,cell_area_um2,12439.4
foraker_ela-r14,core_area_um2,75582.7
foraker_ela-r14,die_area_um2,75582.7
foraker_ela-r14,excepted_endpoints,1648
foraker_ela-r14,exceptions,9
foraker_ela-r14,hold_slack_ns,0.009655
foraker_ela-r14,max_delays_ns,0.7407
foraker_ela-r14,period_ns,0.7407
foraker_ela-r14,power_mw,129.258
foraker_ela-r14,setup_slack_ns,0.032692
foraker_ela-r14,synth_cells,55612
foraker_ela-r14,timed_endpoints,91790
foraker_ela-r14,wire_length_um,715577
foraker_ela-r15,bench_capture_bits_per_cycle,1024
foraker_ela-r15,bench_capture_end_ns,9146
foraker_ela-r15,bench_capture_start_ns,6109
foraker_ela-r15,bench_trigger_latency_cycles,5
foraker_ela-r15,cell_area_um2,12441.3
foraker_ela-r15,core_area_um2,75582.7
foraker_ela-r15,die_area_um2,75582.7
foraker_ela-r15,excepted_endpoints,1648
foraker_ela-r15,exceptions,10
foraker_ela-r15,hold_slack_ns,0.009655
foraker_ela-r15,max_delays_ns,0.7407
foraker_ela-r15,period_ns,0.7407
foraker_ela-r15,power_mw,129.258
foraker_ela-r15,setup_slack_ns,0.032723
foraker_ela-r15,synth_cells,55709
foraker_ela-r15,timed_endpoints,92606
foraker_ela-r15,wire_length_um,715789
foraker_ela_1500,bench_capture_bits_per_cycle,1024
foraker_ela_1500,bench_capture_end_ns,8841
foraker_ela_1500,bench_capture_start_ns,6108
foraker_ela_1500,bench_trigger_latency_cycles,5
foraker_ela_1500,cell_area_um2,12370
foraker_ela_1500,core_area_um2,75582.7
foraker_ela_1500,die_area_um2,75582.7
foraker_ela_1500,excepted_endpoints,1612
foraker_ela_1500,exceptions,9
foraker_ela_1500,hold_slack_ns,0.009655
foraker_ela_1500,max_delays_ns,0.6666
foraker_ela_1500,period_ns,0.6666
foraker_ela_1500,power_mw,139.629
foraker_ela_1500,setup_slack_ns,0.003199
foraker_ela_1500,synth_cells,55168
foraker_ela_1500,timed_endpoints,91466
foraker_ela_1500,wire_length_um,710091
foraker_ela_1500-r13,bench_capture_bits_per_cycle,1024
foraker_ela_1500-r13,bench_capture_end_ns,8841
foraker_ela_1500-r13,bench_capture_start_ns,6108
foraker_ela_1500-r13,bench_trigger_latency_cycles,5
foraker_ela_1500-r13,cell_area_um2,12381.6
foraker_ela_1500-r13,core_area_um2,75582.7
foraker_ela_1500-r13,die_area_um2,75582.7
foraker_ela_1500-r13,excepted_endpoints,1612
foraker_ela_1500-r13,exceptions,9
foraker_ela_1500-r13,hold_slack_ns,0.009655
foraker_ela_1500-r13,max_delays_ns,0.6666
foraker_ela_1500-r13,period_ns,0.6666
foraker_ela_1500-r13,power_mw,139.634
foraker_ela_1500-r13,setup_slack_ns,0.011479
foraker_ela_1500-r13,synth_cells,55168
foraker_ela_1500-r13,timed_endpoints,91466
foraker_ela_1500-r13,wire_length_um,710995
foraker_ela_1500-r14,bench_capture_bits_per_cycle,1024
foraker_ela_1500-r14,bench_capture_end_ns,8841
foraker_ela_1500-r14,bench_capture_start_ns,6108
foraker_ela_1500-r14,bench_trigger_latency_cycles,5
foraker_ela_1500-r14,cell_area_um2,12439.4
foraker_ela_1500-r14,core_area_um2,75582.7
foraker_ela_1500-r14,die_area_um2,75582.7
foraker_ela_1500-r14,excepted_endpoints,1648
foraker_ela_1500-r14,exceptions,9
foraker_ela_1500-r14,hold_slack_ns,0.009655
foraker_ela_1500-r14,max_delays_ns,0.6666
foraker_ela_1500-r14,period_ns,0.6666
foraker_ela_1500-r14,power_mw,139.731
foraker_ela_1500-r14,setup_slack_ns,0.010462
foraker_ela_1500-r14,synth_cells,55612
foraker_ela_1500-r14,timed_endpoints,91790
foraker_ela_1500-r14,wire_length_um,715577
foraker_ela_1500-r15,bench_capture_bits_per_cycle,1024
foraker_ela_1500-r15,bench_capture_end_ns,8841
foraker_ela_1500-r15,bench_capture_start_ns,6108
foraker_ela_1500-r15,bench_trigger_latency_cycles,5
foraker_ela_1500-r15,cell_area_um2,12441.3
foraker_ela_1500-r15,core_area_um2,75582.7
foraker_ela_1500-r15,die_area_um2,75582.7
foraker_ela_1500-r15,excepted_endpoints,1648
foraker_ela_1500-r15,exceptions,10
foraker_ela_1500-r15,hold_slack_ns,0.009655
foraker_ela_1500-r15,max_delays_ns,0.6666
foraker_ela_1500-r15,period_ns,0.6666
foraker_ela_1500-r15,power_mw,139.732
foraker_ela_1500-r15,setup_slack_ns,0.010492
foraker_ela_1500-r15,synth_cells,55709
foraker_ela_1500-r15,timed_endpoints,92606
foraker_ela_1500-r15,wire_length_um,715789
foraker_ela_rect,bench_capture_bits_per_cycle,1024
foraker_ela_rect,bench_capture_end_ns,9146
foraker_ela_rect,bench_capture_start_ns,6109
foraker_ela_rect,bench_trigger_latency_cycles,5
foraker_ela_rect,cell_area_um2,12402
foraker_ela_rect,core_area_um2,57106.9
foraker_ela_rect,die_area_um2,57106.9
foraker_ela_rect,excepted_endpoints,1648
foraker_ela_rect,exceptions,16
foraker_ela_rect,hold_slack_ns,0.010089
foraker_ela_rect,max_delays_ns,1.0907
foraker_ela_rect,period_ns,0.7407
foraker_ela_rect,power_mw,129.425
foraker_ela_rect,setup_slack_ns,0.049948
foraker_ela_rect,synth_cells,55992
foraker_ela_rect,timed_endpoints,92606
foraker_ela_rect,wire_length_um,707432
foraker_ela_rect_1500,bench_capture_bits_per_cycle,1024
foraker_ela_rect_1500,bench_capture_end_ns,8841
foraker_ela_rect_1500,bench_capture_start_ns,6108
foraker_ela_rect_1500,bench_trigger_latency_cycles,5
foraker_ela_rect_1500,cell_area_um2,12402
foraker_ela_rect_1500,core_area_um2,57106.9
foraker_ela_rect_1500,die_area_um2,57106.9
foraker_ela_rect_1500,excepted_endpoints,1648
foraker_ela_rect_1500,exceptions,16
foraker_ela_rect_1500,hold_slack_ns,0.010089
foraker_ela_rect_1500,max_delays_ns,1.0166
foraker_ela_rect_1500,period_ns,0.6666
foraker_ela_rect_1500,power_mw,139.916
foraker_ela_rect_1500,setup_slack_ns,0.027718
foraker_ela_rect_1500,synth_cells,55992
foraker_ela_rect_1500,timed_endpoints,92606
foraker_ela_rect_1500,wire_length_um,707432
