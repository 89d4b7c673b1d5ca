# Fragment-table macro turned upright

read_db $::env(ODB)

# Turn the first north-row macro to R0, so that its read edge faces the die edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R0"
    break
  }
}

write_db $::env(CASE_ODB)
