# Global routes kept through a reroute on the routed database
#
# A fresh incremental global route of a resized cell's nets sends them round
# the GCells that detailed routing has filled. In W9 the join unit's nets came
# out at up to 3.5 times their length (_029831_ from 264 to 910 um, 56 to
# 184 fF), and the route ECO lost 0.28 ns of setup and broke the slew and
# capacitance limits on them. A net whose pins are the same cells' pins as
# before the edits is therefore routed again inside the global route that it
# had, whose space its removed wires have just freed. The detailed router
# extends a guide to a pin that legalization moved out of it. Nets that
# gained or lost a pin (a hold delay cell, a moved clock gate) keep the new
# global route.

# The pins of a net, as instance/pin names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The pins of every signal net
proc all_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# The guides of a net, as layer, via layer and box
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] \
      [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  return $guides
}

# The guides of the nets without wires whose pins are as they were in pins_before
# Call it before the incremental global route ends, while the guides are
# still the old ones.
proc save_guides {pins_before} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} continue
    set guides [net_guides $net]
    if {[llength $guides]} { dict set saved $name $guides }
  }
  return $saved
}

# Put the saved guides back in place of the new global route
proc restore_guides {saved} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set restored 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
    if {[net_guides $net] eq $guides} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1 to_term
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm $to_term
    }
    incr restored
  }
  return $restored
}
