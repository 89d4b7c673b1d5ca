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

source $::env(FLOW_SCRIPTS)/eco_sessions.tcl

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
