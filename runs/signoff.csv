name,figure,value
portofino_demod,bench_latency_cycles,1045
portofino_demod,bench_symbol_cycles,611
portofino_demod,bench_three_channel_symbol_cycles,611
portofino_demod,cell_area_um2,1.55086e+06
portofino_demod,core_area_um2,4.75257e+06
portofino_demod,die_area_um2,4.8684e+06
portofino_demod,excepted_endpoints,0
portofino_demod,exceptions,3
portofino_demod,hold_slack_ns,0.042919
portofino_demod,period_ns,8.333
portofino_demod,power_mw,80.6472
portofino_demod,setup_slack_ns,0.01684
portofino_demod,synth_cells,75825
portofino_demod,timed_endpoints,48509
portofino_demod,wire_length_um,5.22167e+06
