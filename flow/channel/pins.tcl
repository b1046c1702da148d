# Partition pins at the places that flow/floorplan.py gives, by interface

source $::env(FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_positions $name]} {
    utl::error FLW 901 "No floorplan position for port $name."
  }
  lassign [dict get $pin_positions $name] layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size \
    -force_to_die_boundary
}
