name,figure,value
nemesia_ecap,bench_cycles,28250
nemesia_ecap,bench_lost_samples,0
nemesia_ecap,bench_open_pct,45.3
nemesia_ecap,bench_workload_from_ns,13350
nemesia_ecap,bench_workload_to_ns,366475
nemesia_ecap,cell_area_um2,498030
nemesia_ecap,core_area_um2,7.00594e+06
nemesia_ecap,die_area_um2,7.12071e+06
nemesia_ecap,excepted_endpoints,1446
nemesia_ecap,exceptions,19
nemesia_ecap,hold_slack_ns,0.037553
nemesia_ecap,max_delays_ns,35
nemesia_ecap,period_ns,12.5
nemesia_ecap,power_mw,140.01
nemesia_ecap,setup_slack_ns,0.82889
nemesia_ecap,synth_cells,39563
nemesia_ecap,timed_endpoints,42477
nemesia_ecap,wire_length_um,2.74993e+06
