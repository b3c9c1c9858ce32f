name,figure,value
otx,bench_line_cycles_per_frame,19
otx,bench_slot_steal_apb_wait_host_cycles,2
otx,bench_slot_steal_holds_port0,48
otx,bench_slot_steal_holds_port1,28
otx,bench_sof_latency_line_cycles,3
otx,cell_area_um2,8526.56
otx,core_area_um2,35030.9
otx,die_area_um2,35860.8
otx,excepted_endpoints,1280
otx,exceptions,15
otx,hold_slack_ns,0.005182
otx,max_delays_ns,0.8
otx,period_ns,0.8
otx,power_mw,63.3203
otx,setup_slack_ns,0.02043
otx,synth_cells,55754
otx,timed_endpoints,39745
otx,wire_length_um,628796
