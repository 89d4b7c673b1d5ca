# Macro placement

read_db $::env(FLOW_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros by master
set fragment_macros {}
set line_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend fragment_macros [list [$inst getName] $inst] }
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend line_macros $inst }
  }
}
set fragment_macros [lmap entry [lsort -dictionary -index 0 $fragment_macros] {lindex $entry 1}]
if {[llength $fragment_macros] != 8 || [llength $line_macros] != 1} {
  error "expected eight fragment-table SRAMs and one line-buffer SRAM, found [llength $fragment_macros] and [llength $line_macros]"
}

# Snap a top edge to the GCell grid
# The global router blocks the vertical edge above every GCell that the
# macro's obstruction reaches, and a pin on the north edge inside such a GCell
# gets a single track out. The top edge is placed so that the GCell boundary
# lies between the obstruction's top and the north pins, whose GCell then
# stays free.
proc grid_top {top direction} {
  set step $::env(MACRO_GRID)
  set offset $::env(MACRO_GRID_OFFSET)
  set index [expr {($top - $offset) / $step}]
  set index [expr {$direction eq "up" ? ceil($index - 1e-6) : floor($index + 1e-6)}]
  return [expr {round(($index * $step + $offset) * 1000) / 1000.0}]
}

# Place the fragment table
# Two rows of four between x 1,750 and 3,850 um, 60 um apart. The north row is
# mirrored so that both rows turn their read ports to the central channel. The
# outer edges keep a 25 um channel for the write ports.
set outer_channel 25.0
set gap 60.0
set fragment_left 1750.0
set master [[lindex $fragment_macros 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set south_top [grid_top [expr {$core_bottom + $outer_channel + $height}] up]
set north_top [grid_top [expr {$core_top - $outer_channel}] down]
foreach inst $fragment_macros column {0 1 2 3 0 1 2 3} row {south south south south north north north north} {
  set x [expr {round(($fragment_left + $column * ($width + $gap)) / 0.005) * 0.005}]
  if {$row eq "south"} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$south_top - $height}]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$north_top - $height}]] -orientation MX -exact
  }
}
puts "Fragment table rows at y [format %.2f [expr {$south_top - $height}]] and [format %.2f [expr {$north_top - $height}]], channel [format %.1f [expr {$north_top - $height - $south_top}]] um"

# Place the line buffer
# South edge near the west end, read port north, with 25 um channels on the
# west and south sides where its write port pins lie.
set inst [lindex $line_macros 0]
set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
set top [grid_top [expr {$core_bottom + $outer_channel + $height}] up]
set x [expr {ceil(($core_left + $outer_channel) / 0.005) * 0.005}]
place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation R0 -exact

# Keep the placer out of the channels
# Cells placed in the gaps and the write-port channels crowd the macro pins,
# and global routing then overflows at the channel mouths. Soft blockages
# still admit repair buffers.
proc soft_blockage {left bottom right top} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  $blockage setSoft
}

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]] \
    [ord::dbu_to_microns [$bbox xMax]] [ord::dbu_to_microns [$bbox yMax]]]
}

# Block the gaps between the fragment-table macros
foreach row [list [lrange $fragment_macros 0 3] [lrange $fragment_macros 4 7]] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign [box $west] -> bottom gap_left top
    lassign [box $east] gap_right
    soft_blockage $gap_left $bottom $gap_right $top
  }
}

# Block the outer channels of the fragment table
lassign [box [lindex $fragment_macros 0]] table_left south_bottom
lassign [box [lindex $fragment_macros 3]] -> -> table_right
lassign [box [lindex $fragment_macros 4]] -> -> -> north_top
soft_blockage $table_left $core_bottom $table_right $south_bottom
soft_blockage $table_left $north_top $table_right $core_top

# Keep the central channel's west mouth clear
# The west macros' read ports and the strip's east-west nets meet where the
# channel opens, and cells placed there overflow global routing. The blockage
# takes the channel's full height between the two rows.
lassign [box [lindex $fragment_macros 0]] -> -> -> mouth_bottom
lassign [box [lindex $fragment_macros 4]] -> mouth_top
soft_blockage $fragment_left $mouth_bottom [expr {$fragment_left + 120}] $mouth_top

# Block the line buffer's west and south channels
lassign [box $inst] line_left line_bottom line_right line_top
soft_blockage $core_left $core_bottom $line_left $line_top
soft_blockage $line_left $core_bottom $line_right $line_bottom

# Fix the macros
foreach inst [concat $fragment_macros $line_macros] {
  $inst setPlacementStatus FIRM
  puts "[$inst getName] [$inst getOrient] at [format %.2f [ord::dbu_to_microns [lindex [$inst getLocation] 0]]] [format %.2f [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]"
}

write_db $::env(FLOW_DIR)/2_2_macros.odb
