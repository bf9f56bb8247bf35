name,figure,value
pcs_monitor,bench_line_gbps,2.60026
pcs_monitor,cell_area_um2,7420.55
pcs_monitor,core_area_um2,20011.2
pcs_monitor,die_area_um2,22418.2
pcs_monitor,excepted_endpoints,19562
pcs_monitor,exceptions,16
pcs_monitor,hold_slack_ns,0.005125
pcs_monitor,max_delays_ns,5.88889
pcs_monitor,period_ns,0.888889
pcs_monitor,power_mw,30.965
pcs_monitor,setup_slack_ns,0.041718
pcs_monitor,synth_cells,51455
pcs_monitor,timed_endpoints,35034
pcs_monitor,wire_length_um,361454
pcs_monitor-capture_filter,bench_line_gbps,2.60026
pcs_monitor-capture_filter,cell_area_um2,7168.11
pcs_monitor-capture_filter,core_area_um2,19821.8
pcs_monitor-capture_filter,die_area_um2,22418.2
pcs_monitor-capture_filter,excepted_endpoints,19346
pcs_monitor-capture_filter,exceptions,16
pcs_monitor-capture_filter,hold_slack_ns,0.006281
pcs_monitor-capture_filter,max_delays_ns,5.88889
pcs_monitor-capture_filter,period_ns,0.888889
pcs_monitor-capture_filter,power_mw,52.7089
pcs_monitor-capture_filter,setup_slack_ns,0.059139
pcs_monitor-capture_filter,synth_cells,50918
pcs_monitor-capture_filter,timed_endpoints,34658
pcs_monitor-capture_filter,wire_length_um,309253
