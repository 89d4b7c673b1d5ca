# Contour tracer functional constraints

source /opt/signoff/sdc.tcl

# Pixel clock
create_clock -name clk_px -period 12.5 [get_ports clk_px]

# APB clock, asynchronous to the pixel clock
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Sign-off holds them off in this mode. The flow leaves them free, so that
# placement and repair also see the scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Bound the test controls by the shift budget
  # They are static and reach every flop, and their paths to pclk flops
  # otherwise fall under the 12.5 ns crossing bound, which setup repair
  # then chased on scan enables of the APB registers.
  set_max_delay 30.0 -from [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports rec_*]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out*}]

# Pixel interface
set pixel_inputs [get_ports {pix_valid pix_frame_start pix_line_start pix_line_end pix_test* pix_reference* pix_sensitivity*}]
set pixel_clock [at_mean_arrival clk_px]
set_input_delay {*}$pixel_clock -max 4.4 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# Record stream
set record_outputs [get_ports {rec_valid rec_last rec_data*}]
set_output_delay {*}$pixel_clock -max 5.0 $record_outputs
set_output_delay {*}$pixel_clock -min 0.0 $record_outputs
set_input_delay {*}$pixel_clock -max 5.0 [get_ports rec_ready]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports rec_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 11.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 11.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$apb_clock -max 5.0 [get_ports irq]
set_output_delay {*}$apb_clock -min 0.0 [get_ports irq]

# Test ports
# The test controls reach registers of both clocks, so they carry a delay
# against each.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$pixel_clock -max 4.4 $test_inputs
set_input_delay {*}$pixel_clock -min 0.0 $test_inputs
set_input_delay {*}$apb_clock -max 4.4 -add_delay $test_inputs
set_input_delay {*}$apb_clock -min 0.0 -add_delay $test_inputs
set_output_delay {*}$pixel_clock -max 5.0 [get_ports scan_out*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports scan_out*]

# Resets
# Both resets assert asynchronously and are released through a synchronizer,
# so they are bounded like a crossing rather than timed to a clock.
set reset_inputs [get_ports {rst_px_n presetn}]
set_max_delay 12.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings
# Configuration and status cross through toggle handshakes with two-flop
# synchronizers. Each path is bounded to one pixel clock period and its hold
# check is dropped, because the handshake holds the data stable.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks pclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_px]
set_false_path -hold -from [get_clocks clk_px] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_px]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical timing view, so they get a 10% derate.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew
# The design limit matches the standard cells' 1.5 ns default at ss.
# The SRAM address and mask pins carry a 0.04 ns limit in the kit's view,
# which no driver meets, and OpenSTA takes no slew limit on a pin. The SRAM
# Liberty copy that the flow and sign-off read holds them to the library's
# own 0.5 ns default instead.
set_max_transition 1.5 [current_design]
