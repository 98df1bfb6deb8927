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
