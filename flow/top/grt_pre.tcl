# Before global route of the top

# Partition edges
# The partition's abstract blocks M1 to M6 only over its rows, which leaves a strip inside its
# outline where the top could route over the partition's own edge wiring. Each strip is blocked
# on the layers that the abstract blocks, so top wires cross a partition on M7 alone.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mce_channel"} continue
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 963 "[$inst getName] is placed $orient."
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    if {[$layer getName] in $layers} {
      utl::error FLW 962 "The partition abstract has more than one obstruction on [$layer getName]."
    }
    lappend layers [$layer getName]
    if {$flip_x} {
      set left [expr {[$outline xMax] - [$obstruction xMax]}]
      set right [expr {[$outline xMax] - [$obstruction xMin]}]
    } else {
      set left [expr {[$outline xMin] + [$obstruction xMin]}]
      set right [expr {[$outline xMin] + [$obstruction xMax]}]
    }
    if {$flip_y} {
      set bottom [expr {[$outline yMax] - [$obstruction yMax]}]
      set top [expr {[$outline yMax] - [$obstruction yMin]}]
    } else {
      set bottom [expr {[$outline yMin] + [$obstruction yMin]}]
      set top [expr {[$outline yMin] + [$obstruction yMax]}]
    }
    set strips [list \
      [list [$outline xMin] [$outline yMin] $left [$outline yMax]] \
      [list $right [$outline yMin] [$outline xMax] [$outline yMax]] \
      [list $left [$outline yMin] $right $bottom] \
      [list $left $top $right [$outline yMax]]]
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} continue
      foreach iterm [$inst getITerms] {
        set pin_box [$iterm getBBox]
        if {[$pin_box xMax] > $x0 && [$pin_box xMin] < $x1 && [$pin_box yMax] > $y0 && [$pin_box yMin] < $y1} {
          utl::error FLW 960 "[$inst getName]/[[$iterm getMTerm] getName] lies in the unblocked strip\
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]."
        }
      }
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      incr blocked
    }
  }
}
utl::info FLW 961 "Blocked $blocked strips inside the partitions' outlines."
