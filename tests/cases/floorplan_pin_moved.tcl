# Pixel pin moved to the south edge

read_db $::env(ODB)

# Move pix_valid to the south edge, under the front end
place_pin -pin_name pix_valid -layer met2 -location {400.43 0} -pin_size {0.28 2.0}
puts "Moved pix_valid to the south edge"

write_db $::env(CASE_ODB)
