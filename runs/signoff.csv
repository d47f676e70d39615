name,figure,value
dbf,bench_gate_latency,81
dbf,bench_pulse_cycles,8209
dbf,cell_area_um2,488544
dbf,core_area_um2,4.6103e+06
dbf,die_area_um2,4.7298e+06
dbf,excepted_endpoints,570
dbf,exceptions,16
dbf,hold_slack_ns,0.127118
dbf,max_delays_ns,8.33
dbf,period_ns,8.33
dbf,power_mw,48.3261
dbf,setup_slack_ns,0.242909
dbf,synth_cells,28256
dbf,timed_endpoints,13431
dbf,wire_length_um,2.68297e+06
dbf2,bench_gate_latency,49
dbf2,bench_pulse_cycles,4113
dbf2,cell_area_um2,671716
dbf2,core_area_um2,4.90865e+06
dbf2,die_area_um2,5.03445e+06
dbf2,excepted_endpoints,568
dbf2,exceptions,16
dbf2,hold_slack_ns,0.116587
dbf2,max_delays_ns,8.33
dbf2,period_ns,8.33
dbf2,power_mw,46.7428
dbf2,setup_slack_ns,0.203165
dbf2,synth_cells,41675
dbf2,timed_endpoints,16515
dbf2,wire_length_um,3.03551e+06
dbfc,bench_gate_latency,81
dbfc,bench_pulse_cycles,8209
dbfc,cell_area_um2,504510
dbfc,core_area_um2,3.67611e+06
dbfc,die_area_um2,3.78356e+06
dbfc,excepted_endpoints,568
dbfc,exceptions,16
dbfc,hold_slack_ns,0.106892
dbfc,max_delays_ns,8.33
dbfc,period_ns,8.33
dbfc,power_mw,50.4132
dbfc,setup_slack_ns,0.261811
dbfc,synth_cells,28256
dbfc,timed_endpoints,13423
dbfc,wire_length_um,3.06907e+06
