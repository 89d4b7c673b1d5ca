name,figure,value
contour_tracer-base,bench_close_latency_cycles,23
contour_tracer-base,bench_pixels_per_cycle,16
contour_tracer-base,cell_area_um2,874121
contour_tracer-base,core_area_um2,5.18255e+06
contour_tracer-base,die_area_um2,5.2452e+06
contour_tracer-base,excepted_endpoints,6521
contour_tracer-base,exceptions,13
contour_tracer-base,hold_slack_ns,0.04762
contour_tracer-base,max_delays_ns,12.5
contour_tracer-base,period_ns,12.5
contour_tracer-base,power_mw,157.844
contour_tracer-base,setup_slack_ns,-0.705255
contour_tracer-base,synth_cells,73270
contour_tracer-base,timed_endpoints,64057
contour_tracer-base,wire_length_um,5.74875e+06
