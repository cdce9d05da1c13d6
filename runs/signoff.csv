name,figure,value
band_aligner,bench_bins_per_cycle,4
band_aligner,bench_fit_cycles,10856
band_aligner,bench_full_end_ns,31630.8
band_aligner,bench_full_start_ns,826.9
band_aligner,bench_idle_end_ns,49706.4
band_aligner,bench_idle_start_ns,45706.4
band_aligner,cell_area_um2,16900.7
band_aligner,core_area_um2,37482
band_aligner,die_area_um2,39207.8
band_aligner,excepted_endpoints,6921
band_aligner,exceptions,51
band_aligner,hold_slack_ns,0.005122
band_aligner,max_delays_ns,12.8089
band_aligner,outline_aspect,1.48604
band_aligner,period_ns,0.8889
band_aligner,power_mw,205.604
band_aligner,setup_slack_ns,0.005275
band_aligner,synth_cells,125600
band_aligner,timed_endpoints,84206
band_aligner,wire_length_um,642616
band_aligner_1_2,bench_bins_per_cycle,4
band_aligner_1_2,bench_fit_cycles,10856
band_aligner_1_2,bench_full_end_ns,31630.8
band_aligner_1_2,bench_full_start_ns,826.9
band_aligner_1_2,bench_idle_end_ns,49706.4
band_aligner_1_2,bench_idle_start_ns,45706.4
band_aligner_1_2,cell_area_um2,16975.7
band_aligner_1_2,core_area_um2,37482
band_aligner_1_2,die_area_um2,39207.8
band_aligner_1_2,excepted_endpoints,6921
band_aligner_1_2,exceptions,51
band_aligner_1_2,hold_slack_ns,0.00494
band_aligner_1_2,max_delays_ns,12.8089
band_aligner_1_2,outline_aspect,1.48604
band_aligner_1_2,period_ns,0.8889
band_aligner_1_2,power_mw,205.4
band_aligner_1_2,setup_slack_ns,0.004849
band_aligner_1_2,synth_cells,126118
band_aligner_1_2,timed_endpoints,84212
band_aligner_1_2,wire_length_um,643189
band_aligner_2_1,bench_bins_per_cycle,5
band_aligner_2_1,bench_fit_cycles,13544
band_aligner_2_1,bench_full_end_ns,37541.3
band_aligner_2_1,bench_full_start_ns,826.9
band_aligner_2_1,bench_idle_end_ns,58806.4
band_aligner_2_1,bench_idle_start_ns,54806.4
band_aligner_2_1,cell_area_um2,19479.4
band_aligner_2_1,core_area_um2,43529.7
band_aligner_2_1,die_area_um2,45388
band_aligner_2_1,excepted_endpoints,7037
band_aligner_2_1,exceptions,51
band_aligner_2_1,hold_slack_ns,0.004709
band_aligner_2_1,max_delays_ns,12.8089
band_aligner_2_1,outline_aspect,1.4864
band_aligner_2_1,period_ns,0.8889
band_aligner_2_1,power_mw,251.45
band_aligner_2_1,setup_slack_ns,0.005096
band_aligner_2_1,synth_cells,143979
band_aligner_2_1,timed_endpoints,92093
band_aligner_2_1,wire_length_um,766163
band_aligner_eco,bench_bins_per_cycle,4
band_aligner_eco,bench_fit_cycles,10856
band_aligner_eco,bench_full_end_ns,31630.8
band_aligner_eco,bench_full_start_ns,826.9
band_aligner_eco,bench_idle_end_ns,49706.4
band_aligner_eco,bench_idle_start_ns,45706.4
band_aligner_eco,cell_area_um2,16909.1
band_aligner_eco,core_area_um2,37482
band_aligner_eco,die_area_um2,39207.8
band_aligner_eco,excepted_endpoints,6921
band_aligner_eco,exceptions,51
band_aligner_eco,hold_slack_ns,0.005122
band_aligner_eco,max_delays_ns,12.8089
band_aligner_eco,outline_aspect,1.48604
band_aligner_eco,period_ns,0.8889
band_aligner_eco,power_mw,205.606
band_aligner_eco,setup_slack_ns,0.005275
band_aligner_eco,synth_cells,125867
band_aligner_eco,timed_endpoints,84206
band_aligner_eco,wire_length_um,643023
band_aligner_l5,bench_bins_per_cycle,5
band_aligner_l5,bench_fit_cycles,13544
band_aligner_l5,bench_full_end_ns,37541.3
band_aligner_l5,bench_full_start_ns,826.9
band_aligner_l5,bench_idle_end_ns,58806.4
band_aligner_l5,bench_idle_start_ns,54806.4
band_aligner_l5,cell_area_um2,19475.6
band_aligner_l5,core_area_um2,43529.7
band_aligner_l5,die_area_um2,45388
band_aligner_l5,excepted_endpoints,7037
band_aligner_l5,exceptions,51
band_aligner_l5,hold_slack_ns,0.004718
band_aligner_l5,max_delays_ns,12.8089
band_aligner_l5,outline_aspect,1.4864
band_aligner_l5,period_ns,0.8889
band_aligner_l5,power_mw,250.944
band_aligner_l5,setup_slack_ns,0.005007
band_aligner_l5,synth_cells,143162
band_aligner_l5,timed_endpoints,92087
band_aligner_l5,wire_length_um,768754
