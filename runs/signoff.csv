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
dbf2,bench_gate_latency,49
dbf2,bench_pulse_cycles,4113
dbf2,cell_area_um2,655113
dbf2,core_area_um2,4.90865e+06
dbf2,die_area_um2,5.03445e+06
dbf2,excepted_endpoints,560
dbf2,exceptions,16
dbf2,hold_slack_ns,0.029948
dbf2,max_delays_ns,9.43
dbf2,period_ns,9.43
dbf2,power_mw,54.7418
dbf2,setup_slack_ns,0.92577
dbf2,synth_cells,41143
dbf2,timed_endpoints,16431
dbf2,wire_length_um,2.90585e+06
