name,figure,value
pcs_monitor,bench_line_gbps,2.60026
pcs_monitor,cell_area_um2,6620.24
pcs_monitor,core_area_um2,18864
pcs_monitor,die_area_um2,20491.3
pcs_monitor,excepted_endpoints,18812
pcs_monitor,exceptions,16
pcs_monitor,hold_slack_ns,0.007819
pcs_monitor,max_delays_ns,5.88889
pcs_monitor,period_ns,0.888889
pcs_monitor,power_mw,51.9629
pcs_monitor,setup_slack_ns,0.050717
pcs_monitor,synth_cells,46808
pcs_monitor,timed_endpoints,33475
pcs_monitor,wire_length_um,253647
