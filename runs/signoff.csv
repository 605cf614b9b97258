name,figure,value
pyrope_prec,bench_cycles_per_re,8
pyrope_prec,cell_area_um2,5879.66
pyrope_prec,core_area_um2,45678
pyrope_prec,die_area_um2,46619.3
pyrope_prec,excepted_endpoints,182
pyrope_prec,exceptions,15
pyrope_prec,hold_slack_ns,0.008849
pyrope_prec,max_delays_ns,0.941
pyrope_prec,period_ns,0.941
pyrope_prec,power_mw,65.4648
pyrope_prec,setup_slack_ns,0.030493
pyrope_prec,synth_cells,30671
pyrope_prec,timed_endpoints,26488
pyrope_prec,wire_length_um,300317
