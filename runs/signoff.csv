name,figure,value
contour_tracer-base,bench_close_latency_cycles,24
contour_tracer-base,bench_pixels_per_cycle,16
contour_tracer-base,cell_area_um2,872080
contour_tracer-base,core_area_um2,5.18255e+06
contour_tracer-base,die_area_um2,5.2452e+06
contour_tracer-base,excepted_endpoints,6479
contour_tracer-base,exceptions,13
contour_tracer-base,hold_slack_ns,0.065014
contour_tracer-base,max_delays_ns,12.5
contour_tracer-base,period_ns,12.5
contour_tracer-base,power_mw,157.571
contour_tracer-base,setup_slack_ns,0.029603
contour_tracer-base,synth_cells,74426
contour_tracer-base,timed_endpoints,64036
contour_tracer-base,wire_length_um,5.72371e+06
contour_tracer-eco,bench_close_latency_cycles,24
contour_tracer-eco,bench_pixels_per_cycle,16
contour_tracer-eco,cell_area_um2,872755
contour_tracer-eco,core_area_um2,5.18255e+06
contour_tracer-eco,die_area_um2,5.2452e+06
contour_tracer-eco,eco_cells,60
contour_tracer-eco,excepted_endpoints,6501
contour_tracer-eco,exceptions,13
contour_tracer-eco,hold_slack_ns,0.05262
contour_tracer-eco,max_delays_ns,12.5
contour_tracer-eco,period_ns,12.5
contour_tracer-eco,power_mw,157.617
contour_tracer-eco,setup_slack_ns,0.029603
contour_tracer-eco,synth_cells,74127
contour_tracer-eco,timed_endpoints,64074
contour_tracer-eco,wire_length_um,5.73819e+06
