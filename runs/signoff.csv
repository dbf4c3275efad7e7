name,figure,value
integrity_scheduler,bench_check_rate,4
integrity_scheduler,bench_demand_rate,1
integrity_scheduler,bench_first_check_cycles,5
integrity_scheduler,bench_hold_demand_rate,0.3015
integrity_scheduler,bench_hold_longest_gap_cycles,24
integrity_scheduler,bench_hold_releases,121
integrity_scheduler,bench_idle_end_ns,4575.9
integrity_scheduler,bench_idle_start_ns,1239.9
integrity_scheduler,bench_quarter_end_ns,5369.8
integrity_scheduler,bench_quarter_start_ns,921.8
integrity_scheduler,bench_stream_demand_rate,1
integrity_scheduler,bench_window_end_ns,5484.4
integrity_scheduler,bench_window_start_ns,1036.4
integrity_scheduler,cell_area_um2,11323
integrity_scheduler,core_area_um2,24278.8
integrity_scheduler,die_area_um2,25656.1
integrity_scheduler,excepted_endpoints,474
integrity_scheduler,exceptions,11
integrity_scheduler,hold_slack_ns,0.002049
integrity_scheduler,max_delays_ns,11.111
integrity_scheduler,period_ns,1.111
integrity_scheduler,power_mw,38.4354
integrity_scheduler,setup_slack_ns,0.005184
integrity_scheduler,synth_cells,73143
integrity_scheduler,timed_endpoints,73969
integrity_scheduler,wire_length_um,630889
integrity_scheduler_reservation_limit,bench_check_rate,4
integrity_scheduler_reservation_limit,bench_demand_rate,1
integrity_scheduler_reservation_limit,bench_first_check_cycles,5
integrity_scheduler_reservation_limit,bench_hold_demand_rate,0.3015
integrity_scheduler_reservation_limit,bench_hold_longest_gap_cycles,24
integrity_scheduler_reservation_limit,bench_hold_releases,121
integrity_scheduler_reservation_limit,bench_idle_end_ns,4575.9
integrity_scheduler_reservation_limit,bench_idle_start_ns,1239.9
integrity_scheduler_reservation_limit,bench_quarter_end_ns,5369.8
integrity_scheduler_reservation_limit,bench_quarter_start_ns,921.8
integrity_scheduler_reservation_limit,bench_stream_demand_rate,1
integrity_scheduler_reservation_limit,bench_window_end_ns,5484.4
integrity_scheduler_reservation_limit,bench_window_start_ns,1036.4
