name,figure,value
flm,bench_chip_interval_cycles,84
flm,bench_cycles,872054
flm,bench_idle_slots,0
flm,cell_area_um2,1.43453e+06
flm,core_area_um2,6.06101e+06
flm,die_area_um2,6.11823e+06
flm,excepted_endpoints,13648
flm,exceptions,10
flm,hold_slack_ns,0.093848
flm,max_delays_ns,9.688
flm,period_ns,9.688
flm,power_mw,188.348
flm,setup_slack_ns,0.023301
flm,synth_cells,87632
flm,timed_endpoints,124877
flm,wire_length_um,8.23782e+06
flm_revb,bench_chip_interval_cycles,84
flm_revb,bench_cycles,872054
flm_revb,bench_idle_slots,0
flm_revb,cell_area_um2,1.43354e+06
flm_revb,core_area_um2,6.06101e+06
flm_revb,die_area_um2,6.11823e+06
flm_revb,excepted_endpoints,13648
flm_revb,exceptions,10
flm_revb,hold_slack_ns,0.093663
flm_revb,max_delays_ns,9.688
flm_revb,period_ns,9.688
flm_revb,power_mw,186.378
flm_revb,setup_slack_ns,0.046145
flm_revb,synth_cells,87632
flm_revb,timed_endpoints,124877
flm_revb,wire_length_um,8.09771e+06
