# Placement checks

# Stop on unconstrained endpoints, floating supplies or a broken grid
# The resets have no input delay on purpose, so that check is left out.
# Cells reach the rails only once legalized, so the grid's connectivity is
# checked after detailed placement alone. With problems the stage saves a
# copy named STAGE.failed.odb for diagnosis.
proc check_stage {stage legal} {
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  set problems {}

  # Check constraints
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay \
    > $reports/${stage}_check_setup.rpt
  set report [open $reports/${stage}_check_setup.rpt]
  set findings [string trim [read $report]]
  close $report
  if {$findings ne ""} {
    puts $findings
    lappend problems "check_setup found unconstrained or unclocked pins ($reports/${stage}_check_setup.rpt)"
  }

  # Check supplies
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
  }
  if {$floating} { lappend problems "$floating supply pins not connected" }
  if {$legal} {
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net} message]} { lappend problems "$net grid: $message" }
    }
  }

  # Save the database, or a copy for diagnosis when a check failed
  if {[llength $problems]} {
    write_db $::env(FLOW_DIR)/${stage}.failed.odb
    error "placement checks failed: [join $problems {; }]"
  }
  write_db $::env(FLOW_DIR)/${stage}.odb
}
