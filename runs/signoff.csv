name,figure,value
contour_tracer-base,bench_close_latency_cycles,24
contour_tracer-base,bench_pixels_per_cycle,16
contour_tracer-base,cell_area_um2,877422
contour_tracer-base,core_area_um2,5.18255e+06
contour_tracer-base,die_area_um2,5.2452e+06
contour_tracer-base,excepted_endpoints,6153
contour_tracer-base,exceptions,13
contour_tracer-base,hold_slack_ns,0.0875
contour_tracer-base,max_delays_ns,12.5
contour_tracer-base,period_ns,12.5
contour_tracer-base,power_mw,158.491
contour_tracer-base,setup_slack_ns,-0.101684
contour_tracer-base,synth_cells,74391
contour_tracer-base,timed_endpoints,64043
contour_tracer-base,wire_length_um,5.79989e+06
contour_tracer-eco,bench_close_latency_cycles,24
contour_tracer-eco,bench_pixels_per_cycle,16
contour_tracer-eco,cell_area_um2,878082
contour_tracer-eco,core_area_um2,5.18255e+06
contour_tracer-eco,die_area_um2,5.2452e+06
contour_tracer-eco,eco_cells,57
contour_tracer-eco,excepted_endpoints,6167
contour_tracer-eco,exceptions,13
contour_tracer-eco,hold_slack_ns,0.0875
contour_tracer-eco,max_delays_ns,12.5
contour_tracer-eco,period_ns,12.5
contour_tracer-eco,power_mw,158.543
contour_tracer-eco,setup_slack_ns,-0.122871
contour_tracer-eco,synth_cells,74455
contour_tracer-eco,timed_endpoints,64079
contour_tracer-eco,wire_length_um,5.81503e+06
