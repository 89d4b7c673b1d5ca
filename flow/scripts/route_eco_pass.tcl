# One pass of the route ECO: edits on the extracted wires of a routed database
#
# Read by route_eco.tcl, in a session of its own. ECO_IN is the routed
# database, ECO_SPEF the stem of its extracted parasitics (STEM_slow.spef and
# STEM_fast.spef), ECO_PASS the pass's number and ECO_OUT the database that
# it writes, with the changed nets routed again.

set pass $::env(ECO_PASS)
set stem $::env(FLOW_DIR)/reports/5_4_pass${pass}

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
report_tns
source $::env(FLOW_SCRIPTS)/guides.tcl
source $::env(FLOW_SCRIPTS)/route_retry.tcl
set block [ord::get_db_block]

proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Move late clock gates onto an earlier branch
# The tree is balanced on placement estimates. In W8 the express chain that
# fed two lane gates ran along the north edge, and its routed wires left
# those lanes' 144 port registers 0.6 ns after the rest (signoff's limit is
# 0.5 ns from the mean). A lane gate whose registers arrive more than 0.3 ns
# after the mean of all the pixel clock's registers takes its clock from the
# input net of the nearest gate that is not late, and the tree cells left
# without loads are removed. The nets concerned lose their wires and are
# routed again. The stage gate, with over 500 registers, keeps its place.
proc latest_clk_px {pin} {
  set latest ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] eq "clk_px" && ($latest eq "" || $seconds > $latest)} { set latest $seconds }
  }
  return $latest
}

proc gate_mean_arrival {gate} {
  set total 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach sink [sinks_of [$iterm getInst]] {
      set pin [get_pins -quiet [string map {\\ ""} $sink]]
      if {$pin eq ""} continue
      set latest [latest_clk_px $pin]
      if {$latest eq ""} continue
      set total [expr {$total + $latest * 1e9}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc sinks_of {inst} {
  if {![regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
    return [list "[$inst getName]/CLK"]
  }
  set found {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend found {*}[sinks_of [$iterm getInst]] }
  }
  return $found
}

# Find the drivers of the pins in a violator report
proc violating_drivers {report} {
  set block [ord::get_db_block]
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
    }
  }
  close $file
  return [dict values $drivers]
}

# Find the next drive strength of a cell
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} { return NULL }
  foreach size {1 2 4 6 8 12 16} {
    if {$size <= $drive} continue
    set bigger [[ord::get_db] findMaster $stem$size]
    if {$bigger ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $stem$size] < 0} { return $bigger }
  }
  return NULL
}

# Find the cells whose wires must stay
# A cell with a clock pin, or one on a net that reaches a reset or
# scan-enable pin (as driver or as another load), keeps its size, since
# resizing a cell removes the wires of all its nets. Those nets reach many
# flops among routed neighbours, and in W4 the reroute of a reset leaf net
# found a flop's RESET_B without an access point (DRT-1231).
set clock_pins {CLK CLK_N GATE GATE_N}
set control_pins {RESET_B SET_B SCE}
proc kept {inst} {
  global clock_pins control_pins
  foreach pin $clock_pins {
    if {[$inst findITerm $pin] ne "NULL"} { return 1 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] in $control_pins} { return 1 }
    }
  }
  return 0
}

# Record the placed cells and their pins
# Buffering needs global routes, which the routed database does not keep
# (RSZ-0074 even after a fresh global route), so setup repair only changes
# gate sizes here, and hold delay cells are placed by hand.
set before {}
set pin_boxes {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set pin_boxes [$inst getName]/[[$iterm getMTerm] getName] [pin_box $iterm]
    }
  }
}
set pins_before [all_net_pins]
global_route -start_incremental

# Move late clock gates, in the first pass only
if {$pass == 1} {
  set gate_means {}
  foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr sinks [llength [sinks_of [$iterm getInst]]] }
    }
    if {$sinks > 500} continue
    set mean [gate_mean_arrival $inst]
    if {$mean ne ""} { lappend gate_means [list $inst $mean] }
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set latest [latest_clk_px $pin]
    if {$latest eq ""} continue
    set total [expr {$total + $latest * 1e9}]
    incr count
  }
  set reference [expr {$total / $count}]
  set rebalanced {}
  foreach entry $gate_means {
    lassign $entry gate mean
    puts [format "Clock gate %s: registers at %.3f ns (all registers %.3f)" [$gate getName] $mean $reference]
  }
  foreach entry $gate_means {
    lassign $entry gate mean
    if {$mean <= $reference + 0.3} continue
    lassign [$gate getLocation] x y
    set best ""
    foreach other $gate_means {
      lassign $other candidate other_mean
      if {$other_mean > $reference + 0.3} continue
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
    }
    if {$best eq ""} continue
    lassign $best donor distance
    set old_net [[$gate findITerm CLK] getNet]
    set new_net [[$donor findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $new_net
    foreach net [list $old_net $new_net] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    lappend rebalanced [$gate getName]
    puts [format "Clock gate %s moved to the clock of %s, %.0f um away" [$gate getName] [$donor getName] [ord::dbu_to_microns $distance]]
  }

  # Remove tree cells left without loads
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clk*_tree_* [$inst getName]]} continue
      set net [[$inst getFirstOutput] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      set input_net [[$inst findITerm A] getNet]
      if {$input_net ne "NULL" && [$input_net getWire] ne "NULL"} { odb::dbWire_destroy [$input_net getWire] }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "Clock gates moved: [llength $rebalanced], tree cells removed: $removed"
}

# Upsize the drivers of slew and capacitance misses
# The slew limit is held at 1.35 ns for this step, 10% under the
# constraints' 1.5 ns, to leave room for the nets that are routed again.
set_max_transition 1.35 [current_design]
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -max_capacitance -violators > ${stem}_electrical_$round.rpt
  set upsized 0
  foreach inst [violating_drivers ${stem}_electrical_$round.rpt] {
    set bigger [next_size [$inst getMaster]]
    if {[kept $inst] || [$inst isDoNotTouch] || $bigger eq "NULL"} continue
    $inst swapMaster $bigger
    incr upsized
  }
  puts "Drivers upsized in round $round: $upsized"
  if {!$upsized} break
}
set_max_transition 1.5 [current_design]

# Resize for setup
# repair_timing removes the wires of every net on a cell that it resizes, so
# the kept cells are held for the step, and no clock, scan-enable or reset
# wire has to be routed again among routed neighbours.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![kept $inst]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}

# Delay the hold misses
# No stage after the second global route repairs hold, and W8's second route
# left the decision stage's outputs to the accumulator 0.23 ns short on its
# estimates. Each flop data pin under the margin on the extracted wires gets
# a delay cell, if its setup slack can take one (1.5 ns), and the check runs
# again once. find_timing_paths crashed when its results were read, so the
# endpoints come from the text report.
set hold_margin 0.08
set delays 0
for {set round 1} {$round <= 2} {incr round} {
  set ends_report ${stem}_hold_ends_$round.rpt
  report_checks -path_delay min -format end -group_path_count 1000 -slack_max $hold_margin > $ends_report
  set ends {}
  set file [open $ends_report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+/(D|SCD|DE)) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin_name lib_pin slack]} {
      lappend ends $pin_name
    }
  }
  close $file
  set inserted 0
  foreach pin_name $ends {
    set pin [get_pins $pin_name]
    if {[get_property $pin slack_max] < 1.5} continue
    incr delays
    insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -buffer_name hold_delay_${pass}_$delays -net_name hold_delay_net_${pass}_$delays
    incr inserted
  }
  puts "Hold endpoints under the margin in round $round: [llength $ends], delay cells added: $inserted"
  if {!$inserted} break
}
report_worst_slack -min

# Find the resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "Cells resized: [llength $changed]"

# Legalize the resized cells alone
# Each resized cell keeps one site clear on either side. In W4 a flop's
# reset pin beside a resized neighbour lost every access point (DRT-1231),
# and the router stopped on it.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The clear site serves this legalization only. Left set, it made the final
# placement check fail in W9, where a later round's diode was legalized
# beside a delay cell (DPL-0033 on hold_delay_57307); the router then had no
# violation, and drc judges the real spacing.
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}

# Reroute only the nets whose pins moved
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $pin_boxes $key] && [dict get $pin_boxes $key] eq [pin_box $iterm]} continue
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted 0
set unrouted_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
  if {[$net getSigType] eq "CLOCK"} { incr unrouted_clocks }
}
puts "Nets to route again: $unrouted, of them clock nets: $unrouted_clocks"
set saved [save_guides $pins_before]
global_route -end_incremental
puts "Nets routed again inside their old global routes: [restore_guides $saved] of [dict size $saved]"
global_connect

# Route the changed nets
if {$unrouted} {
  route_with_retry ${stem}_drc_timing.rpt
}

puts "Nets that break the antenna rule: [check_antennas -report_file ${stem}_antennas_routed.rpt]"
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $::env(ECO_OUT)
