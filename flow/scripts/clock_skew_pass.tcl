# Useful skew for the last setup misses on the routed database
#
# Read by clock_skew.tcl, in a session of its own. ECO_IN is the routed
# database, ECO_SPEF the stem of its extracted parasitics and ECO_OUT the
# database that it writes.
#
# W10 ended 7 ps short at ss at two of the join unit's close_high registers,
# whose clock arrives 0.26 ns before that of the matcher's registers that
# launch into them. Their own outputs had over 1.1 ns of setup slack, and
# their inputs over 0.6 ns of hold slack. Gate sizes could not give the last
# picoseconds (W10: the route ECO's third pass found three cells to resize,
# and pin swaps read -0.025 ns once routed). A flop whose data pin misses
# setup by less than the margin, and whose output and data pin have room
# to spare, therefore takes its clock through a clock buffer of its own
# leaf, which delays its capture edge. The leaf nets keep their old global
# routes; the buffers' own nets get new ones.

set margin 0.03
set spare_setup 0.4
set spare_hold 0.3
set buffer_cell sky130_fd_sc_hd__clkbuf_2
set stem $::env(FLOW_DIR)/reports/5_5_clock_skew

# Load the routed design
read_db $::env(ECO_IN)
source $::env(FLOW_SCRIPTS)/load_timing.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_SCRIPTS)/guides.tcl
source $::env(FLOW_SCRIPTS)/route_retry.tcl
set block [ord::get_db_block]

# Find the flops, grouped by the clock net of their CLK pin
set groups [dict create]
foreach pin [get_pins -of [all_registers -edge_triggered] -filter "direction==input"] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/D$} $name -> flop]} continue
  set setup [get_property $pin slack_max]
  if {$setup eq "INF" || $setup >= $margin} continue
  set q [get_pins -quiet $flop/Q]
  set clk [get_pins -quiet $flop/CLK]
  if {$q eq "" || $clk eq ""} continue
  set out_setup [get_property $q slack_max]
  set in_hold [get_property $pin slack_min]
  puts [format "Flop %s: setup %.3f ns at D, %.3f ns after Q, hold %.3f ns at D" \
    $flop $setup $out_setup $in_hold]
  if {$out_setup < $spare_setup || $in_hold < $spare_hold} continue
  set inst [find_inst $flop]
  if {$inst eq "NULL"} { error "no instance $flop" }
  set net [[$inst findITerm CLK] getNet]
  dict lappend groups [$net getName] $clk
}
if {![dict size $groups]} { error "no flop qualifies for a delayed clock" }

# Record the nets' pins, then give each group its clock buffer
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set pins_before [all_net_pins]
global_route -start_incremental
set count 0
dict for {net pins} $groups {
  incr count
  insert_buffer -load_pins $pins -buffer_cell $buffer_cell \
    -buffer_name skew_buffer_$count -net_name skew_net_$count
  puts "Clock buffer skew_buffer_$count on $net for [llength $pins] flops"
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_worst_slack -max
report_worst_slack -min

# Remove the wires of the nets whose pins changed. A leaf net that only lost
# pins to a buffer and gained the buffer's input keeps its old global route.
set new_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
  }
}
set saved [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {![dict exists $pins_before $name]} continue
  set old [dict get $pins_before $name]
  set keep 1
  foreach pin $pins {
    if {[lsearch -exact $old $pin] < 0 && [lsearch -exact $new_pins $pin] < 0} { set keep 0 }
  }
  if {$keep} { dict set saved $name [net_guides $net] }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts "Nets to route again: $unrouted"
global_route -end_incremental
puts "Nets routed again inside their old global routes: [restore_guides $saved] of [dict size $saved]"
global_connect
route_with_retry ${stem}_drc.rpt

puts "Nets that break the antenna rule: [check_antennas -report_file ${stem}_antennas_routed.rpt]"
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $::env(ECO_OUT)
