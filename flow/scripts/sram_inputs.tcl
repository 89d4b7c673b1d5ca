# SRAM input buffers

read_db $::env(FLOW_DIR)/3_3_fanout.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

# Bounds of an instance or pin in microns
proc box {object} {
  set bbox [$object getBBox]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {ord::dbu_to_microns $value}]
}

# Find the edge of a macro that a pin lies on
proc pin_edge {macro iterm} {
  lassign [box $macro] x0 y0 x1 y1
  lassign [box $iterm] p0 q0 p1 q1
  set distances [list west [expr {$p0 - $x0}] east [expr {$x1 - $p1}] south [expr {$q0 - $y0}] north [expr {$y1 - $q1}]]
  set edge west
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $edge]} { set edge $side }
  }
  return $edge
}

# Buffer each SRAM input from just outside the keep-out
# The kit's SRAM pins have almost no gate area, so a long met4 run that ends
# on one breaks the antenna rule and no diode can sit beside it inside the
# keep-out. A buffer in the outer channel or the gap ends the long run on a
# standard-cell gate that a diode protects, and the pin gets a short stub.
# Clocks, constants and the read edge, which faces its own logic, are left
# alone.
set clearance [expr {$halo + 3.0}]
set buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set read_edge [expr {[$macro getOrient] eq "MX" ? "south" : "north"}]
  lassign [box $macro] x0 y0 x1 y1
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk0 clk1}} continue
    set constant 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set constant 1 }
    }
    if {$constant} continue
    set edge [pin_edge $macro $iterm]
    if {$edge eq $read_edge} continue
    lassign [box $iterm] p0 q0 p1 q1
    set x [expr {($p0 + $p1) / 2}]
    set y [expr {($q0 + $q1) / 2}]
    switch $edge {
      west  { set x [expr {$x0 - $clearance - 4.2}] }
      east  { set x [expr {$x1 + $clearance}] }
      south { set y [expr {$y0 - $clearance - 2.72}] }
      north { set y [expr {$y1 + $clearance}] }
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [get_pins "[$macro getName]/$pin"] \
      -location [list $x $y] -buffer_name sram_input_ -net_name sram_input_net_]
    lappend buffers [sta::sta_to_db_inst $buffer]
  }
}
puts "SRAM input buffers: [llength $buffers]"

# Legalize and hold the buffers beside their pins
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# Each stub net is kept from the resizer, so that its buffer is not removed.
# The buffers themselves stay free: repair may still buffer the long wire
# ahead of them, which a fixed load pin would refuse (RSZ-3006).
foreach inst $buffers {
  $inst setPlacementStatus FIRM
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
check_placement -verbose
global_connect

# Report the stub lengths
set longest 0.0
foreach inst $buffers {
  lassign [box $inst] b0 c0 b1 c1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [box $iterm] p0 q0 p1 q1
    set length [expr {abs(($b0 + $b1 - $p0 - $p1) / 2) + abs(($c0 + $c1 - $q0 - $q1) / 2)}]
    if {$length > $longest} { set longest $length }
  }
}
puts "Longest buffer-to-pin distance: [format %.1f $longest] um"

write_db $::env(FLOW_DIR)/3_4_sram_inputs.odb
