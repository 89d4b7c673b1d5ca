# Global placement

read_db $::env(FLOW_DIR)/2_6_scan.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Keep signals off met5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give every constant its own tie cell
# One conb_1 drove the write masks of all nine macros across the strip and
# missed the slew limit by 7 ns.
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/HI] 0]

# Buffer the ports
# Every port that switches gets its own buffer at the pin.
buffer_ports -inputs -outputs

# Pad tie cells
# A conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Find the join unit's cells
# Its registers carry the unit's name. The matcher's list of the tail item
# joins them too, because the closing search starts there and its decode feeds
# only the join unit: held in the matcher, its wires to the region put the
# search 1.9 ns short on the first global route's estimates. Every other cell
# takes the unit that most of the cells on its nets belong to, over a few
# rounds, so that the gates of the 256-bit maps and their searches follow their
# registers. Nets with more than 16 pins are left out, because the reset and
# scan-enable trees reach every unit.
set block [ord::get_db_block]
set unit_of [dict create]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match {matcher.ev_exclude*} [$inst getName]]} {
    dict set unit_of $inst joiner
  } elseif {[regexp {^([a-z_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
  } else {
    lappend gates $inst
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $gates {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 16} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit_of $other]} { dict incr votes [dict get $unit_of $other] }
      }
    }
    if {[dict size $votes]} {
      dict set unit_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
}

# Stand in for the soft blockages during global placement
# The placer counts every placement blockage of the core against a region's
# free area, and a compact region was left with less than none (GPL-0302, then
# GPL-0305). Fixed decap cells on the rows under each blockage keep other
# cells out in the same way and count only where they lie. They must not
# overlap each other or the taps, or the placer's overflow cannot fall (a
# trial diverged so). They are removed and the blockages restored after
# placement.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set bounds [$inst getBBox]
  dict lappend taps [$bounds yMin] [list [$bounds xMin] [$bounds xMax]]
}
set stand_in [[ord::get_db] findMaster sky130_fd_sc_hd__decap_12]
set stand_in_width [$stand_in getWidth]
set blockages {}
set stand_ins {}
foreach blockage [$block getBlockages] {
  set bounds [$blockage getBBox]
  lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] x0 y0 x1 y1
  lappend blockages [list $x0 $y0 $x1 $y1 [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
  foreach row [$block getRows] {
    set row_bounds [$row getBBox]
    set y [$row_bounds yMin]
    if {$y < $y0 || [$row_bounds yMax] > $y1} continue
    set origin [$row_bounds xMin]
    set site [[$row getSite] getWidth]
    set right [expr {min($x1, [$row_bounds xMax])}]
    set x [expr {$origin + (max($x0, $origin) - $origin + $site - 1) / $site * $site}]
    set row_taps [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
    while {$x + $stand_in_width <= $right} {
      set tap_end 0
      foreach tap $row_taps {
        lassign $tap tap_left tap_right
        if {$tap_left < $x + $stand_in_width && $tap_right > $x} { set tap_end $tap_right; break }
      }
      if {$tap_end} {
        set x [expr {$origin + ($tap_end - $origin + $site - 1) / $site * $site}]
        continue
      }
      set inst [odb::dbInst_create $block $stand_in "blockage_stand_in_[llength $stand_ins]"]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend stand_ins $inst
      incr x $stand_in_width
    }
  }
}
puts "Blockages: [llength $blockages], held by [llength $stand_ins] fixed cells during placement"

# Hold the join unit in its region during global placement
# Left free, the placer spread the unit over the full height and put part of
# it in the channel east of the first macro column, and the router took the
# nets between the two parts over the macros. The region is removed again
# after global placement, so that legalization and repair see none.
set region [odb::dbRegion_create $block join_unit]
odb::dbBox_create $region {*}[lmap value $::env(JOIN_REGION) {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region join_unit]
dict for {inst unit} $unit_of {
  if {$unit eq "joiner"} { $group addInst $inst }
}
puts "Join unit region $::env(JOIN_REGION) um: [llength [$group getInsts]] cells"

# Place
set options {}
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
if {$::env(GPL_PAD_SITES) > 0} {
  lappend options -pad_left $::env(GPL_PAD_SITES) -pad_right $::env(GPL_PAD_SITES)
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Release the join unit
set outside 0
set box [lindex [$region getBoundaries] 0]
foreach inst [$group getInsts] {
  lassign [$inst getLocation] x y
  if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { incr outside }
}
puts "Join unit cells outside the region after placement: $outside"
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Restore the blockages
foreach inst $stand_ins {
  odb::dbInst_destroy $inst
}
foreach bounds $blockages {
  lassign $bounds x0 y0 x1 y1 soft
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} { $blockage setSoft }
}

# Connect the supplies of the port buffers and tie cells
global_connect

# Check and save
source $::env(FLOW_SCRIPTS)/checks.tcl
check_stage 3_1_global_place 0
