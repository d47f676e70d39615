name,figure,value
dbf,bench_gate_latency,81
dbf,bench_pulse_cycles,8209
dbf,cell_area_um2,487400
dbf,core_area_um2,4.6103e+06
dbf,die_area_um2,4.7298e+06
dbf,excepted_endpoints,572
dbf,exceptions,16
dbf,hold_slack_ns,0.108849
dbf,max_delays_ns,9.43
dbf,period_ns,9.43
dbf,power_mw,53.6067
dbf,setup_slack_ns,1.03033
dbf,synth_cells,27703
dbf,timed_endpoints,13366
dbf,wire_length_um,2.72929e+06
dbf2,bench_gate_latency,49
dbf2,bench_pulse_cycles,4113
dbf2,cell_area_um2,665045
dbf2,core_area_um2,4.90865e+06
dbf2,die_area_um2,5.03445e+06
dbf2,excepted_endpoints,572
dbf2,exceptions,16
dbf2,hold_slack_ns,0.089957
dbf2,max_delays_ns,9.43
dbf2,period_ns,9.43
dbf2,power_mw,55.6685
dbf2,setup_slack_ns,0.772678
dbf2,synth_cells,41139
dbf2,timed_endpoints,16465
dbf2,wire_length_um,2.93111e+06
