# Top ports
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# West edge: test, stream 0, clocks, reset and sync, stream 1, test
set y $west_first
foreach port $west_ports {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

# Channel commands and forwarded clocks
# Each port goes straight out from its partition pin, on the north edge for the upper row and
# the south edge for the lower row.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mce_channel"} continue
  regexp {(\d+)$} [$inst getName] -> channel
  set edge_y [expr {$channel < 4 ? $die_top : 0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(row_cmd|col_cmd|col_tag|row_clk|col_clk)(\[\d+\])?$} $pin -> base bit]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name ${base}_$channel$bit -layer M5 -location [list $x $edge_y] -pin_size {0.024 0.240} \
      -force_to_die_boundary
  }
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
