# LIBRARIES OF ONE CORNER
# Report and view sessions take one corner each, so that every delay belongs to that corner. With
# several corners loaded, a fast model takes the slow corner's clock-to-output delays.
proc read_corner_libraries {corner} {
  set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc read_database {database} {
  if {![file exists $database]} {
    utl::error FLW 980 "$database not found"
  }
  read_db $database
}
