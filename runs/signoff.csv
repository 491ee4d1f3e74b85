name,figure,value
pdc_slice,bench_frame_cycles,32768
pdc_slice,bench_sweep_cycles,4100
pdc_slice,cell_area_um2,1.03906e+06
pdc_slice,core_area_um2,1.06083e+07
pdc_slice,die_area_um2,1.08982e+07
pdc_slice,excepted_endpoints,352
pdc_slice,exceptions,18
pdc_slice,hold_slack_ns,0.124428
pdc_slice,max_delays_ns,61.428
pdc_slice,period_ns,11.428
pdc_slice,power_mw,55.1176
pdc_slice,setup_slack_ns,1.35255
pdc_slice,synth_cells,40841
pdc_slice,timed_endpoints,44256
pdc_slice,wire_length_um,3.54475e+06
pdc_slice_100mhz,bench_frame_cycles,32768
pdc_slice_100mhz,bench_sweep_cycles,4100
pdc_slice_100mhz,cell_area_um2,1.0398e+06
pdc_slice_100mhz,core_area_um2,1.06083e+07
pdc_slice_100mhz,die_area_um2,1.08982e+07
pdc_slice_100mhz,excepted_endpoints,352
pdc_slice_100mhz,exceptions,18
pdc_slice_100mhz,hold_slack_ns,0.091653
pdc_slice_100mhz,max_delays_ns,60
pdc_slice_100mhz,period_ns,10
pdc_slice_100mhz,power_mw,60.852
pdc_slice_100mhz,setup_slack_ns,0.214179
pdc_slice_100mhz,synth_cells,40696
pdc_slice_100mhz,timed_endpoints,44256
pdc_slice_100mhz,wire_length_um,3.50577e+06
pdc_slice_compact,bench_frame_cycles,32768
pdc_slice_compact,bench_sweep_cycles,4100
pdc_slice_compact,cell_area_um2,1.04401e+06
pdc_slice_compact,core_area_um2,6.44936e+06
pdc_slice_compact,die_area_um2,6.69724e+06
pdc_slice_compact,excepted_endpoints,352
pdc_slice_compact,exceptions,18
pdc_slice_compact,hold_slack_ns,0.139532
pdc_slice_compact,max_delays_ns,61.428
pdc_slice_compact,period_ns,11.428
pdc_slice_compact,power_mw,54.2484
pdc_slice_compact,setup_slack_ns,1.26181
pdc_slice_compact,synth_cells,40841
pdc_slice_compact,timed_endpoints,44256
pdc_slice_compact,wire_length_um,3.36978e+06
pdc_slice_eco,bench_eco_sweep_cycles,16384
pdc_slice_eco,bench_frame_cycles,32768
pdc_slice_eco,bench_sweep_cycles,4100
pdc_slice_eco,cell_area_um2,1.04203e+06
pdc_slice_eco,core_area_um2,1.06083e+07
pdc_slice_eco,die_area_um2,1.08982e+07
pdc_slice_eco,excepted_endpoints,352
pdc_slice_eco,exceptions,18
pdc_slice_eco,hold_slack_ns,0.11762
pdc_slice_eco,max_delays_ns,61.428
pdc_slice_eco,period_ns,11.428
pdc_slice_eco,power_mw,55.4145
pdc_slice_eco,setup_slack_ns,0.756287
pdc_slice_eco,synth_cells,42469
pdc_slice_eco,timed_endpoints,44316
pdc_slice_eco,wire_length_um,3.66457e+06
pdc_slice_eco3,bench_eco3_off_slots_taken,0
pdc_slice_eco3,bench_eco3_off_words_swept,0
pdc_slice_eco3,bench_eco3_sweep_cycles_every2,8196
pdc_slice_eco3,bench_eco3_sweep_cycles_every2_to_every8,27976
pdc_slice_eco3,bench_eco3_sweep_cycles_every4,16384
pdc_slice_eco3,bench_eco3_sweep_cycles_every8,32760
pdc_slice_eco3,bench_eco3_sweep_cycles_every8_to_every4,19424
pdc_slice_eco3,bench_eco_sweep_cycles,16384
pdc_slice_eco3,bench_frame_cycles,32768
pdc_slice_eco3,bench_sweep_cycles,4100
pdc_slice_eco3,cell_area_um2,1.04157e+06
pdc_slice_eco3,core_area_um2,1.06083e+07
pdc_slice_eco3,die_area_um2,1.08982e+07
pdc_slice_eco3,excepted_endpoints,352
pdc_slice_eco3,exceptions,18
pdc_slice_eco3,hold_slack_ns,0.098141
pdc_slice_eco3,max_delays_ns,61.428
pdc_slice_eco3,period_ns,11.428
pdc_slice_eco3,power_mw,54.9808
pdc_slice_eco3,setup_slack_ns,0.53978
pdc_slice_eco3,synth_cells,44363
pdc_slice_eco3,timed_endpoints,44346
pdc_slice_eco3,wire_length_um,3.75432e+06
pdc_slice_lowpower,bench_frame_cycles,32768
pdc_slice_lowpower,bench_sweep_cycles,4100
pdc_slice_lowpower,cell_area_um2,1.02389e+06
pdc_slice_lowpower,core_area_um2,6.44936e+06
pdc_slice_lowpower,die_area_um2,6.69724e+06
pdc_slice_lowpower,excepted_endpoints,352
pdc_slice_lowpower,exceptions,18
pdc_slice_lowpower,hold_slack_ns,0.137756
pdc_slice_lowpower,max_delays_ns,61.428
pdc_slice_lowpower,period_ns,11.428
pdc_slice_lowpower,power_mw,43.953
pdc_slice_lowpower,setup_slack_ns,1.33066
pdc_slice_lowpower,synth_cells,41101
pdc_slice_lowpower,timed_endpoints,44300
pdc_slice_lowpower,wire_length_um,3.4211e+06
pdc_slice_spares,bench_eco_sweep_cycles,16384
pdc_slice_spares,bench_frame_cycles,32768
pdc_slice_spares,bench_sweep_cycles,4100
pdc_slice_spares,cell_area_um2,1.04157e+06
pdc_slice_spares,core_area_um2,1.06083e+07
pdc_slice_spares,die_area_um2,1.08982e+07
pdc_slice_spares,excepted_endpoints,352
pdc_slice_spares,exceptions,18
pdc_slice_spares,hold_slack_ns,0.107017
pdc_slice_spares,max_delays_ns,61.428
pdc_slice_spares,period_ns,11.428
pdc_slice_spares,power_mw,54.921
pdc_slice_spares,setup_slack_ns,1.03974
pdc_slice_spares,synth_cells,42469
pdc_slice_spares,timed_endpoints,44316
pdc_slice_spares,wire_length_um,3.70978e+06
