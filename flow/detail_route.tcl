# NAMES
# The netlist writer gives a cell and a wire of one name to an instance that shares its name with a
# net, and the sign-off netlist reader then stops. Such instances are renamed here.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] eq "NULL"} continue
  $inst rename "[$inst getName]_cell"
  incr renamed
}
utl::info FLW 962 "$renamed instances renamed apart from their nets"

# ITERATIONS
# The router reaches its floor within about 20 iterations here. In r10 the violations stayed at 8
# from iteration 17 on (M4 spacing at the SRAM output pins that face the abutting row), and the
# iterations up to the default of 64 took about half an hour more.
set ::env(DETAILED_ROUTE_END_ITERATION) 30
