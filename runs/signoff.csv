name,figure,value
otx,bench_line_cycles_per_frame,19
otx,bench_slot_steal_apb_wait_host_cycles,2
otx,bench_slot_steal_holds_port0,47
otx,bench_slot_steal_holds_port1,39
otx,bench_sof_latency_line_cycles,3
otx,cell_area_um2,8602.87
otx,core_area_um2,35030.9
otx,die_area_um2,35860.8
otx,excepted_endpoints,1280
otx,exceptions,15
otx,hold_slack_ns,0.004469
otx,max_delays_ns,0.8
otx,period_ns,0.8
otx,power_mw,63.499
otx,setup_slack_ns,0.020139
otx,synth_cells,55907
otx,timed_endpoints,39783
otx,wire_length_um,667978
