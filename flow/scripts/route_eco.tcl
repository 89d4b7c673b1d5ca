# Timing repair on the routed wires

set reports $::env(FLOW_DIR)/reports
set routed $::env(FLOW_DIR)/5_3_detail_route.odb

# Extract both corners
# Each corner is extracted in a session of its own, with the kit's rules
# for maximum RC at the slow corner and minimum RC at the fast one.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extractions {}
foreach {corner rules} {slow max fast min} {
  set spef $::env(FLOW_DIR)/5_4_$corner.spef
  lappend extractions [exec env ODB=$routed CORNER=$corner SPEF=$spef \
    RCX_RULES=$rules_dir/rules.openrcx.sky130A.$rules.calibre \
    openroad -no_init -exit -threads 1 $::env(FLOW_SCRIPTS)/extract.tcl \
    > $::env(FLOW_DIR)/logs/5_4_extract_$corner.log 2>@1 &]
}
foreach process $extractions {
  while {![catch {exec kill -0 $process}]} { after 5000 }
}
foreach corner {slow fast} {
  if {![file exists $::env(FLOW_DIR)/5_4_$corner.spef]} { error "no $corner parasitics" }
}

# Load the routed design
read_db $routed
source $::env(FLOW_SCRIPTS)/load_timing.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_4_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Resize for setup on the extracted wires
# Buffering needs global routes, which the routed database does not keep
# (RSZ-0074 even after a fresh global route), so only gate sizes change
# here. Only the resized cells may move, so the placed cells are locked
# around legalization, and the nets on resized cells lose their wires and
# are routed again. Hold passed after detailed routing and is left alone.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -verbose
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "Cells added or resized: [llength $changed]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
global_connect
if {[llength $changed]} {
  detailed_route -output_drc $reports/5_4_drc_timing.rpt -verbose 1
}

# Repair the antennas left after detailed routing
# Most nets got their diodes on the global routes. The rest get theirs here
# with every placed cell locked, so that only the diodes move and the router
# reroutes only their nets. A round is repeated while it still removes nets.
set violations [check_antennas -report_file $reports/5_4_antennas.rpt]
puts "Nets that break the antenna rule: $violations"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -iterations 1 -allow_congestion
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $reports/5_4_drc_antennas_$round.rpt -verbose 1
  set previous $violations
  set violations [check_antennas -report_file $reports/5_4_antennas.rpt]
  puts "Nets that break the antenna rule after round $round: $violations"
  if {$violations >= $previous} break
}

# Check and save
puts "Routing violations left: [drt::detailed_route_num_drvs]"
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }

write_db $::env(FLOW_DIR)/5_4_route_eco.odb
