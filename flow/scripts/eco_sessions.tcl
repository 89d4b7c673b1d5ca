# Sessions of the ECOs on the routed database
#
# Procedures for a stage that works in sessions of its own: extraction of
# both corners, a script run in a new session, and the figures of a routed
# database on its extraction (route_eco_check.tcl). The caller sets flow,
# reports, logs and threads. The route ECO (route_eco.tcl) and the clock
# skew stage (clock_skew.tcl) source this file.

# Extract both corners of a database
# Each corner is extracted in a session of its own, with the kit's rules
# for maximum RC at the slow corner and minimum RC at the fast one, and the
# parasitics are written as STEM_slow.spef and STEM_fast.spef.
proc extract_corners {odb stem} {
  global logs
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set extractions {}
  foreach {corner rules} {slow max fast min} {
    file delete ${stem}_$corner.spef
    lappend extractions [exec env ODB=$odb CORNER=$corner SPEF=${stem}_$corner.spef \
      RCX_RULES=$rules_dir/rules.openrcx.sky130A.$rules.calibre \
      openroad -no_init -exit -threads 1 $::env(FLOW_SCRIPTS)/extract.tcl \
      > $logs/[file tail $stem]_extract_$corner.log 2>@1 &]
  }
  foreach process $extractions {
    while {![catch {exec kill -0 $process}]} { after 5000 }
  }
  foreach corner {slow fast} {
    if {![file exists ${stem}_$corner.spef]} { error "no $corner parasitics from $odb" }
  }
}

# Run a script in a session of its own, with the given environment
proc run_session {script log args} {
  global threads
  puts "[clock format [clock seconds] -format %H:%M] [file tail $script] [join $args { }]"
  if {[catch {exec env {*}$args openroad -no_init -exit -threads $threads \
      $::env(FLOW_SCRIPTS)/$script > $log 2>@1} message]} {
    error "$script stopped, see $log: $message"
  }
  set file [open $log]
  set text [read $file]
  close $file
  return $text
}

# Extract a database and read its figures
proc check_database {odb stem} {
  global logs reports
  extract_corners $odb $stem
  set text [run_session route_eco_check.tcl $logs/[file tail $stem]_check.log \
    ECO_IN=$odb ECO_SPEF=$stem ECO_REPORT=$reports/[file tail $stem]]
  if {![regexp {Figures: setup (\S+) hold (\S+) slew (\d+) capacitance (\d+) antenna (\d+)} \
      $text -> setup hold slews loads antennas]} {
    error "no figures in the check of $odb"
  }
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d pins over the slew limit, %d over the capacitance limit, %d nets over the antenna rule" \
    [file tail $odb] $setup $hold $slews $loads $antennas]
  return [dict create setup $setup hold $hold slews $slews loads $loads antennas $antennas]
}

proc met {figures} {
  return [expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0 &&
    ![dict get $figures slews] && ![dict get $figures loads]}]
}
