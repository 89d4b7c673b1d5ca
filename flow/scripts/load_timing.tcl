# Timing views and constraints

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Keep repair off the platform's excluded cells
# The probe cells carry shapes on every layer, met5 included.
set_dont_use $::env(DONT_USE_CELLS)
