# Pin placement

read_db $::env(FLOW_DIR)/2_3_taps.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find ports by pattern, each bus in bit order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Snap to the nearest track inside the range
proc track {along offset pitch from to} {
  set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
  if {$along < $from} { set along [expr {$along + $pitch}] }
  if {$along > $to} { set along [expr {$along - $pitch}] }
  return $along
}

# Spread ports evenly along one edge, on the layer's tracks
# North and south pins go on met2 and east pins on met3, as the tracks run.
proc spread {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set die [[ord::get_db_block] getDieArea]
  set top [ord::dbu_to_microns [$die yMax]]
  set right [ord::dbu_to_microns [$die xMax]]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      north {
        set along [track $along 0.23 0.46 $from $to]
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $along $top] -pin_size {0.28 2.0} -force_to_die_boundary
      }
      south {
        set along [track $along 0.23 0.46 $from $to]
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $along 0] -pin_size {0.28 2.0} -force_to_die_boundary
      }
      east {
        set along [track $along 0.34 0.68 $from $to]
        place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $right $along] -pin_size {2.0 0.30} -force_to_die_boundary
      }
    }
    incr index
  }
}

# Place the pixel port, north, x 100 to 700 um
# Each lane's test, reference and sensitivity bits sit together, pixel 0
# westmost, so that a comparator lane lies under its own pins.
set pixel_pins [ports {pix_valid pix_frame_start pix_line_start pix_line_end}]
for {set lane 0} {$lane < 16} {incr lane} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend pixel_pins "pix_test\[[expr {8 * $lane + $bit}]\]" }
  for {set bit 0} {$bit < 8} {incr bit} { lappend pixel_pins "pix_reference\[[expr {8 * $lane + $bit}]\]" }
  for {set bit 0} {$bit < 2} {incr bit} { lappend pixel_pins "pix_sensitivity\[[expr {2 * $lane + $bit}]\]" }
}
spread $pixel_pins north 100 700

# Place the pixel clock and reset, north middle
# The clock tree is built from the middle of the strip.
set middle [expr {$die_width / 2.0}]
spread [ports {clk_px rst_px_n}] north $middle [expr {$middle + 10.0}]

# Place the record stream, south, x 3,950 to 4,250 um
spread [ports {rec_valid rec_last rec_ready rec_data*}] south 3950 4250

# Place APB, interrupt and test pins, east
spread [ports {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr irq}] east \
  [expr {0.20 * $die_height}] [expr {0.75 * $die_height}]
spread [ports {test_mode scan_en scan_in* scan_out*}] east [expr {0.80 * $die_height}] [expr {0.95 * $die_height}]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] is not placed"
  }
}

write_db $::env(FLOW_DIR)/2_4_pins.odb
