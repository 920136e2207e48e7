name,figure,value
cce_engine,bench_bist_cycles,3554
cce_engine,bench_compress_2k_bytes_per_cycle,7.585
cce_engine,bench_cycles,69267
cce_engine,bench_far_fill_bytes_per_cycle,15.574
cce_engine,bench_fill_bytes_per_cycle,15.574
cce_engine,bench_incompressible_bytes_per_cycle,5.198
cce_engine,bench_run_bytes_per_cycle,15.181
cce_engine,bench_sustained_bytes_per_cycle,15.347
cce_engine,cell_area_um2,4671.21
cce_engine,core_area_um2,12593.2
cce_engine,die_area_um2,13113.3
cce_engine,excepted_endpoints,0
cce_engine,exceptions,6
cce_engine,hold_slack_ns,0.005595
cce_engine,logic_power_mw,10.3213
cce_engine,period_ns,1.111
cce_engine,power_mw,82.2561
cce_engine,setup_slack_ns,0.076325
cce_engine,synth_cells,31452
cce_engine,timed_endpoints,44988
cce_engine,wire_length_um,257736
cce_top,bench_bist_cycles,3554
cce_top,bench_compress_2k_bytes_per_cycle,7.585
cce_top,bench_cycles,69267
cce_top,bench_far_fill_bytes_per_cycle,15.574
cce_top,bench_fill_bytes_per_cycle,15.574
cce_top,bench_incompressible_bytes_per_cycle,5.198
cce_top,bench_run_bytes_per_cycle,15.181
cce_top,bench_sustained_bytes_per_cycle,15.347
cce_top,cell_area_um2,3646.84
cce_top,core_area_um2,62656.9
cce_top,die_area_um2,63222.5
cce_top,excepted_endpoints,1696
cce_top,exceptions,12
cce_top,hold_slack_ns,0.003762
cce_top,logic_power_mw,5.21007
cce_top,max_delays_ns,1
cce_top,period_ns,1.111
cce_top,power_mw,340.202
cce_top,setup_slack_ns,0.003057
cce_top,synth_cells,17201
cce_top,timed_endpoints,43472
cce_top,wire_length_um,251525
