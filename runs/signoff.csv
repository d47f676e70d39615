name,figure,value
dbf,bench_gate_latency,81
dbf,bench_pulse_cycles,8209
dbf,cell_area_um2,477516
dbf,core_area_um2,4.6103e+06
dbf,die_area_um2,4.7298e+06
dbf,excepted_endpoints,560
dbf,exceptions,16
dbf,hold_slack_ns,0.071031
dbf,max_delays_ns,9.43
dbf,period_ns,9.43
dbf,power_mw,53.1465
dbf,setup_slack_ns,1.00647
dbf,synth_cells,27500
dbf,timed_endpoints,13337
dbf,wire_length_um,2.69103e+06
