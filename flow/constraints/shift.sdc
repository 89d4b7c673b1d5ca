# Contour tracer scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives both clock ports at 25 MHz from one source, so chains
# that cross between the two trees through lockup latches are timed as
# synchronous.
create_clock -name clk_px -period 40.0 [get_ports clk_px]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds the scan enable and test mode on, which opens the clock gates
# and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester budgets
# Every data port carries the tester's 10 ns budget against the clock of the
# registers behind it. Timed against the other tree too, a pixel input would
# need the difference between the two trees' latencies as hold.
set pixel_clock [at_mean_arrival clk_px]
set apb_clock [at_mean_arrival pclk]
set pixel_inputs [get_ports {pix_* rec_ready}]
set pixel_outputs [get_ports {rec_valid rec_last rec_data*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports
# The chain order is set at layout, and the chain that holds the APB flops
# starts on the APB tree. Each scan input is timed against the clock of its
# chain's first flop and each scan output against that of its last.
set apb_registers {}
foreach inst [all_registers -clock pclk -cells] {
  lappend apb_registers [get_full_name $inst]
}
foreach port [get_ports scan_in*] {
  set clock $pixel_clock
  foreach inst [get_fanout -from $port -endpoints_only -only_cells -flat] {
    if {[get_full_name $inst] in $apb_registers} { set clock $apb_clock }
  }
  set_input_delay {*}$clock -max 10.0 $port
  set_input_delay {*}$clock -min 0.0 $port
}
foreach port [get_ports scan_out*] {
  set clock $pixel_clock
  foreach inst [get_fanin -to $port -startpoints_only -only_cells -flat] {
    if {[get_full_name $inst] in $apb_registers} { set clock $apb_clock }
  }
  set_output_delay {*}$clock -max 10.0 $port
  set_output_delay {*}$clock -min 0.0 $port
}

# Functional crossings
# In shift the scan enable selects each flop's scan input, so the D inputs of
# the pixel-clock flops take no data from the APB clock, and their hold
# checks from pclk are dropped. The lockup latch feeds the next flop's scan
# input, whose check stays.
set crossing_pins {}
foreach pin [all_registers -clock clk_px -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} { lappend crossing_pins $pin }
}
set_false_path -hold -from [get_clocks pclk] -to $crossing_pins

# Resets
# In test mode the resets reach the flops directly. They stay asynchronous
# inputs with the same bound as in functional mode.
set reset_inputs [get_ports {rst_px_n presetn}]
set_max_delay 12.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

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
# The SRAM address and mask pins are held to 0.5 ns by the SRAM Liberty
# copy, as in functional mode.
set_max_transition 1.5 [current_design]
