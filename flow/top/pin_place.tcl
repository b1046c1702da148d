# Top ports
# Run after the power grid (POST_PDN_TCL), so that the command ports can be placed clear of its
# M5 shapes.
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# West edge: test, stream 0, clocks, reset and sync, stream 1, test
set y $west_first
foreach port $west_ports {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

# Channel commands and forwarded clocks
# Each port goes straight out from its partition pin, on the north edge for the upper row and
# the south edge for the lower row, onto the M5 track of that pin. Where that track would pass
# within the M5 spacing of a power-grid shape on M5 between the die edge and the partition (the
# straps of the rows there reach to the M6 and M7 ring, 0.336 um from the die edge), the port
# takes the nearest free M5 track that keeps the spacing along the whole way, so that its pin
# can be left on M5. The spacing is the technology's for a wire beside one wider than the
# minimum (the straps are 0.12 um wide).
set m5 [$tech findLayer M5]
set pitch [$m5 getPitch]
# The hook is sourced inside a procedure, so the values that track_clear reads are global.
set ::half_pin [expr {[ord::microns_to_dbu 0.024] / 2}]
set ::wide_spacing [$m5 getSpacing [ord::microns_to_dbu 0.12] 0]
if {$pitch <= 0 || $::wide_spacing <= 0} {
  error "M5 pitch ($pitch) or spacing beside a strap ($::wide_spacing) not read from the technology"
}
set ::straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend ::straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $::straps] == 0} {
  error "no M5 shape of the power grid found: this script must run after the grid is built"
}

# True when a pin centred at x, on the way from y0 to y1, keeps the spacing to every strap
proc track_clear {x y0 y1} {
  foreach strap $::straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 < $y0 || $sy0 > $y1} continue
    if {$x + $::half_pin + $::wide_spacing > $sx0 && $x - $::half_pin - $::wide_spacing < $sx1} {
      return 0
    }
  }
  return 1
}

# Ports in a fixed order: by partition, then by pin name
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mce_channel"} continue
  regexp {(\d+)$} [$inst getName] -> channel
  set inst_box [$inst getBBox]
  if {$channel < 4} {
    set edge top
    set way [list [$inst_box yMax] [[$block getDieArea] yMax]]
  } else {
    set edge bottom
    set way [list 0 [$inst_box yMin]]
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(row_cmd|col_cmd|col_tag|row_clk|col_clk)(\[\d+\])?$} $pin -> base bit]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ports [list $channel $pin ${base}_$channel$bit $edge $x {*}$way]
  }
}
set ports [lsort -index 1 -dictionary [lsort -index 0 -integer $ports]]

# Tracks taken on each edge: first those of the ports that keep their partition pin's track
array set taken {}
set moved {}
foreach port $ports {
  lassign $port channel pin name edge x y0 y1
  if {[track_clear $x $y0 $y1]} {
    set taken($edge,$x) $name
  }
}
set placed {}
foreach port $ports {
  lassign $port channel pin name edge x y0 y1
  set track $x
  if {![track_clear $x $y0 $y1]} {
    set track ""
    for {set step 1} {$step <= 200 && $track eq ""} {incr step} {
      foreach candidate [list [expr {$x - $step * $pitch}] [expr {$x + $step * $pitch}]] {
        if {![info exists taken($edge,$candidate)] && [track_clear $candidate $y0 $y1]} {
          set track $candidate
          break
        }
      }
    }
    if {$track eq ""} {
      error "no free M5 track within 200 tracks of $name's partition pin"
    }
    set taken($edge,$track) $name
    lappend moved [format "%s %.3f -> %.3f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $track]]
  }
  set edge_y [expr {$edge eq "top" ? $die_top : 0}]
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $track] $edge_y] \
    -pin_size {0.024 0.240} -force_to_die_boundary
}
puts "pin_place: [llength $ports] command ports, [llength $moved] moved clear of the M5 straps"
foreach line $moved {
  puts "pin_place:   $line"
}

# Every port placed, and no command port's track within the spacing of a strap
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
foreach port $ports {
  lassign $port channel pin name edge x y0 y1
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![track_clear $cx $y0 $y1]} {
    error "port $name at x [ord::dbu_to_microns $cx] lies within the M5 spacing of a power strap"
  }
}
