name,figure,value
dbf,bench_gate_latency,81
dbf,bench_pulse_cycles,8209
dbf,cell_area_um2,489696
dbf,core_area_um2,4.6103e+06
dbf,die_area_um2,4.7298e+06
dbf,excepted_endpoints,570
dbf,exceptions,16
dbf,hold_slack_ns,0.077487
dbf,max_delays_ns,9.43
dbf,period_ns,9.43
dbf,power_mw,42.6793
dbf,setup_slack_ns,0.815076
dbf,synth_cells,28197
dbf,timed_endpoints,13421
dbf,wire_length_um,2.74393e+06
dbf2,bench_gate_latency,49
dbf2,bench_pulse_cycles,4113
dbf2,cell_area_um2,667775
dbf2,core_area_um2,4.90865e+06
dbf2,die_area_um2,5.03445e+06
dbf2,excepted_endpoints,570
dbf2,exceptions,16
dbf2,hold_slack_ns,0.071734
dbf2,max_delays_ns,9.43
dbf2,period_ns,9.43
dbf2,power_mw,47.2356
dbf2,setup_slack_ns,0.811468
dbf2,synth_cells,41657
dbf2,timed_endpoints,16516
dbf2,wire_length_um,2.99721e+06
