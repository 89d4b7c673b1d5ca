# Timing repair on the routed wires
#
# The route ECO works in passes, each in sessions of its own:
#   1. route_eco_pass.tcl edits on the parasitics extracted from the last
#      database (gate sizes for slew, capacitance and setup, delay cells for
#      hold, late clock gates in the first pass) and routes the changed nets
#      again inside the global routes that they had;
#   2. route_antennas.tcl adds diodes to the nets still over the antenna rule,
#      one round a session, while a round still removes nets (three at most);
#   3. both corners are extracted again, and route_eco_check.tcl reads the
#      figures on them.
# The first pass always runs; later passes run while setup, hold, slew or
# capacitance is missed on the extraction, up to three passes in all. In W9 a single pass judged its edits on
# placement estimates of the resized cells' nets (+0.022 ns) and never looked
# again, and sign-off read -0.727 ns on the routed result.

set flow $::env(FLOW_DIR)
set reports $flow/reports
set logs $flow/logs
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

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

# Edits on the routed wires
# They are on unless ROUTE_ECO_EDITS is 0 in the environment, and the stage
# then only extracts, reports and saves. The default sits here, so that a
# change of it redoes the stage; a value given on make's command line does
# not.
set edits [expr {[info exists ::env(ROUTE_ECO_EDITS)] ? $::env(ROUTE_ECO_EDITS) : 1}]
puts "Edits on the routed wires: [expr {$edits ? {on} : {off}}]"

set current $flow/5_3_detail_route.odb
set extracted $flow/5_4_pass0
set figures [check_database $current $extracted]
set max_passes 3
set intermediate {}
if {$edits} {
  for {set pass 1} {$pass <= $max_passes && ($pass == 1 || ![met $figures])} {incr pass} {
    set stem $flow/5_4_pass$pass
    set text [run_session route_eco_pass.tcl $logs/5_4_pass$pass.log ECO_PASS=$pass \
      ECO_IN=$current ECO_SPEF=$extracted ECO_OUT=${stem}_timing.odb]
    set current ${stem}_timing.odb
    lappend intermediate $current
    foreach pattern {{Cells resized: \d+} {Nets to route again: [^\n]*} {Nets routed again inside [^\n]*}} {
      if {[regexp $pattern $text line]} { puts "Pass $pass: $line" }
    }

    # Antenna rounds, while a round still removes nets
    if {![regexp {Nets that break the antenna rule: (\d+)} $text -> violations]} {
      error "no antenna count after pass $pass"
    }
    puts "Nets over the antenna rule after pass $pass: $violations"
    for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
      set text [run_session route_antennas.tcl $logs/5_4_pass${pass}_antennas$round.log \
        ECO_IN=$current ECO_OUT=${stem}_antennas$round.odb \
        ECO_REPORT=$reports/5_4_pass${pass}_antennas$round.rpt \
        ECO_STEM=$reports/5_4_pass${pass}_drc_antennas$round]
      if {![regexp {Nets that break the antenna rule after the round: (\d+)} $text -> left]} {
        error "no antenna count after round $round of pass $pass"
      }
      puts "Nets over the antenna rule after round $round: $left"
      set current ${stem}_antennas$round.odb
      lappend intermediate $current
      if {$left >= $violations} break
      set violations $left
    }
    set extracted $stem
    set figures [check_database $current $extracted]
  }
}

# Keep the last database and its reports under the stage's names
file copy -force $current $flow/5_4_route_eco.odb
foreach corner {slow fast} {
  file copy -force ${extracted}_$corner.spef $flow/5_4_$corner.spef
}
foreach kind {electrical setup hold antennas} {
  file copy -force $reports/[file tail $extracted]_$kind.rpt $reports/5_4_$kind.rpt
}
foreach odb $intermediate {
  file delete $odb
}
puts [format "Route ECO result: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance pins over, %d antenna nets" \
  [dict get $figures setup] [dict get $figures hold] [dict get $figures slews] \
  [dict get $figures loads] [dict get $figures antennas]]
