name,figure,value
corr_slice,bench_lags,64
corr_slice,bench_products_per_cycle,512
corr_slice,cell_area_um2,8516.89
corr_slice,core_area_um2,16275.8
corr_slice,die_area_um2,16670.6
corr_slice,excepted_endpoints,768
corr_slice,exceptions,30
corr_slice,hold_slack_ns,0.017871
corr_slice,max_delays_ns,1
corr_slice,period_ns,1
corr_slice,power_mw,91.5675
corr_slice,products_per_lag_margin,0
corr_slice,setup_slack_ns,0.062428
corr_slice,synth_cells,47294
corr_slice,timed_endpoints,63125
corr_slice,wire_length_um,237865
corr_slice-rev2,bench_lags,64
corr_slice-rev2,bench_products_per_cycle,512
corr_slice-rev2,cell_area_um2,8540.28
corr_slice-rev2,core_area_um2,16275.8
corr_slice-rev2,die_area_um2,16670.6
corr_slice-rev2,excepted_endpoints,760
corr_slice-rev2,exceptions,32
corr_slice-rev2,hold_slack_ns,0.017308
corr_slice-rev2,max_delays_ns,1
corr_slice-rev2,period_ns,1
corr_slice-rev2,power_mw,91.4837
corr_slice-rev2,products_per_lag_margin,0
corr_slice-rev2,setup_slack_ns,0.044221
corr_slice-rev2,synth_cells,46986
corr_slice-rev2,timed_endpoints,63512
corr_slice-rev2,wire_length_um,219198
corr_slice_fast,bench_lags,64
corr_slice_fast,bench_products_per_cycle,512
corr_slice_fast,cell_area_um2,8788.17
corr_slice_fast,core_area_um2,16275.8
corr_slice_fast,die_area_um2,16670.6
corr_slice_fast,excepted_endpoints,764
corr_slice_fast,exceptions,32
corr_slice_fast,hold_slack_ns,0.017018
corr_slice_fast,max_delays_ns,0.833
corr_slice_fast,period_ns,0.833
corr_slice_fast,power_mw,109.52
corr_slice_fast,products_per_lag_margin,0
corr_slice_fast,setup_slack_ns,0.030523
corr_slice_fast,synth_cells,49620
corr_slice_fast,timed_endpoints,64697
corr_slice_fast,wire_length_um,223691
corr_slice_lp,bench_lags,64
corr_slice_lp,bench_products_per_cycle,512
corr_slice_lp,cell_area_um2,7977.62
corr_slice_lp,core_area_um2,16275.8
corr_slice_lp,die_area_um2,16670.6
corr_slice_lp,excepted_endpoints,764
corr_slice_lp,exceptions,32
corr_slice_lp,hold_slack_ns,0.01562
corr_slice_lp,max_delays_ns,1
corr_slice_lp,period_ns,1
corr_slice_lp,power_mw,57.25
corr_slice_lp,products_per_lag_margin,0
corr_slice_lp,setup_slack_ns,0.013992
corr_slice_lp,synth_cells,38879
corr_slice_lp,timed_endpoints,63743
corr_slice_lp,wire_length_um,195509
