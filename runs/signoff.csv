name,figure,value
contour_tracer-base,bench_close_latency_cycles,23
contour_tracer-base,bench_pixels_per_cycle,16
contour_tracer-base,cell_area_um2,871939
contour_tracer-base,core_area_um2,5.18255e+06
contour_tracer-base,die_area_um2,5.2452e+06
contour_tracer-base,excepted_endpoints,6479
contour_tracer-base,exceptions,13
contour_tracer-base,hold_slack_ns,0.082162
contour_tracer-base,max_delays_ns,12.5
contour_tracer-base,period_ns,12.5
contour_tracer-base,power_mw,157.554
contour_tracer-base,setup_slack_ns,-0.726842
contour_tracer-base,synth_cells,74426
contour_tracer-base,timed_endpoints,64036
contour_tracer-base,wire_length_um,5.72633e+06
