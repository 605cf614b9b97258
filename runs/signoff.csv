name,figure,value
pyrope_prec,bench_cycles_per_re,4.752
pyrope_prec,cell_area_um2,8865.16
pyrope_prec,core_area_um2,53370.7
pyrope_prec,die_area_um2,54387.8
pyrope_prec,excepted_endpoints,180
pyrope_prec,exceptions,15
pyrope_prec,hold_slack_ns,0.012195
pyrope_prec,max_delays_ns,0.941
pyrope_prec,period_ns,0.941
pyrope_prec,power_mw,72.1256
pyrope_prec,setup_slack_ns,0.028274
pyrope_prec,synth_cells,50753
pyrope_prec,timed_endpoints,38739
pyrope_prec,wire_length_um,443964
