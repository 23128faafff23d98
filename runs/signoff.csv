name,figure,value
flm,bench_chip_interval_cycles,84
flm,bench_cycles,872054
flm,bench_idle_slots,0
flm,cell_area_um2,1.43453e+06
flm,core_area_um2,6.06101e+06
flm,die_area_um2,6.11823e+06
flm,excepted_endpoints,13648
flm,exceptions,10
flm,hold_slack_ns,0.099531
flm,max_delays_ns,9.688
flm,period_ns,9.688
flm,power_mw,186.443
flm,setup_slack_ns,0.246446
flm,synth_cells,87843
flm,timed_endpoints,124877
flm,wire_length_um,8.15433e+06
flm_revb,bench_chip_interval_cycles,84
flm_revb,bench_cycles,872054
flm_revb,bench_idle_slots,0
flm_revb,cell_area_um2,1.43354e+06
flm_revb,core_area_um2,6.06101e+06
flm_revb,die_area_um2,6.11823e+06
flm_revb,excepted_endpoints,13648
flm_revb,exceptions,10
flm_revb,hold_slack_ns,0.099524
flm_revb,max_delays_ns,9.688
flm_revb,period_ns,9.688
flm_revb,power_mw,184.471
flm_revb,setup_slack_ns,0.104288
flm_revb,synth_cells,87843
flm_revb,timed_endpoints,124877
flm_revb,wire_length_um,8.0318e+06
