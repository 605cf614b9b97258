name,figure,value
pyrope_prec,bench_cycles_per_re,4.752
pyrope_prec,cell_area_um2,8844.85
pyrope_prec,core_area_um2,53370.7
pyrope_prec,die_area_um2,54387.8
pyrope_prec,excepted_endpoints,180
pyrope_prec,exceptions,15
pyrope_prec,hold_slack_ns,0.010777
pyrope_prec,max_delays_ns,0.941
pyrope_prec,period_ns,0.941
pyrope_prec,power_mw,72.1213
pyrope_prec,setup_slack_ns,0.029203
pyrope_prec,synth_cells,50753
pyrope_prec,timed_endpoints,38739
pyrope_prec,wire_length_um,442031
pyrope_prec_1125,bench_cycles_per_re,4.752
pyrope_prec_1125,cell_area_um2,9032.03
pyrope_prec_1125,core_area_um2,53370.7
pyrope_prec_1125,die_area_um2,54387.8
pyrope_prec_1125,excepted_endpoints,180
pyrope_prec_1125,exceptions,15
pyrope_prec_1125,hold_slack_ns,0.010701
pyrope_prec_1125,max_delays_ns,0.8888
pyrope_prec_1125,period_ns,0.8888
pyrope_prec_1125,power_mw,74.6449
pyrope_prec_1125,setup_slack_ns,0.027383
pyrope_prec_1125,synth_cells,52239
pyrope_prec_1125,timed_endpoints,38739
pyrope_prec_1125,wire_length_um,451146
pyrope_prec_rect,bench_cycles_per_re,4.752
pyrope_prec_rect,cell_area_um2,8808.04
pyrope_prec_rect,core_area_um2,43538.2
pyrope_prec_rect,die_area_um2,44457.3
pyrope_prec_rect,excepted_endpoints,180
pyrope_prec_rect,exceptions,15
pyrope_prec_rect,hold_slack_ns,0.010177
pyrope_prec_rect,max_delays_ns,0.941
pyrope_prec_rect,period_ns,0.941
pyrope_prec_rect,power_mw,71.9673
pyrope_prec_rect,setup_slack_ns,0.036257
pyrope_prec_rect,synth_cells,50753
pyrope_prec_rect,timed_endpoints,38739
pyrope_prec_rect,wire_length_um,438318
