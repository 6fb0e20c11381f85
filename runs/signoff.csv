name,figure,value
fragaria_mmvd,bench_base_cycles,811
fragaria_mmvd,bench_unit_cycles,1622
fragaria_mmvd,cell_area_um2,12060.8
fragaria_mmvd,core_area_um2,42104.4
fragaria_mmvd,die_area_um2,43222.4
fragaria_mmvd,excepted_endpoints,578
fragaria_mmvd,exceptions,18
fragaria_mmvd,hold_slack_ns,0.005401
fragaria_mmvd,max_delays_ns,0.943
fragaria_mmvd,period_ns,0.943
fragaria_mmvd,power_mw,76.0756
fragaria_mmvd,setup_slack_ns,0.004599
fragaria_mmvd,synth_cells,84939
fragaria_mmvd,timed_endpoints,63373
fragaria_mmvd,wire_length_um,515693
fragaria_mmvd_leakage,bench_base_cycles,811
fragaria_mmvd_leakage,bench_unit_cycles,1622
fragaria_mmvd_leakage,cell_area_um2,12060.8
fragaria_mmvd_leakage,core_area_um2,42104.4
fragaria_mmvd_leakage,die_area_um2,43222.4
fragaria_mmvd_leakage,excepted_endpoints,578
fragaria_mmvd_leakage,exceptions,18
fragaria_mmvd_leakage,hold_slack_ns,0.007173
fragaria_mmvd_leakage,max_delays_ns,0.943
fragaria_mmvd_leakage,period_ns,0.943
fragaria_mmvd_leakage,power_mw,75.1721
fragaria_mmvd_leakage,setup_slack_ns,0.00738
fragaria_mmvd_leakage,synth_cells,84939
fragaria_mmvd_leakage,timed_endpoints,63373
fragaria_mmvd_leakage,wire_length_um,515693
