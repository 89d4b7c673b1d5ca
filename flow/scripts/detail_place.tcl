# Repair and detailed placement

read_db $::env(FLOW_DIR)/3_2_fanout.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design -verbose

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the buffers added by placement and repair
global_connect

# Report area and timing
estimate_parasitics -placement
report_design_area
report_design_area > $reports/3_3_area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_3_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/3_3_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/3_3_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt

# Check constraints
# An unconstrained endpoint or an unclocked register stops the flow. The
# resets have no input delay on purpose, so that check is left out.
set problems {}
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay \
  > $reports/3_3_check_setup.rpt
set report [open $reports/3_3_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  lappend problems "check_setup found unconstrained or unclocked pins ($reports/3_3_check_setup.rpt)"
}

# Check supplies
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { lappend problems "$floating supply pins not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend problems "$net grid: $message" }
}

# Save the database, or a copy for diagnosis when a check failed
if {[llength $problems]} {
  write_db $::env(FLOW_DIR)/3_3_detail_place.failed.odb
  error "placement checks failed: [join $problems {; }]"
}
write_db $::env(FLOW_DIR)/3_3_detail_place.odb
