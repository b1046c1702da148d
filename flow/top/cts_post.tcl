# After the clock tree of the top

# Register tree
# A register leaf is a tree net whose sinks are all flops. Each leaf buffer is kept with its
# position, and each tree net with the tree net that feeds its driver.
set block [ord::get_db_block]
set leaves {}
set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getSourceType] ne "TIMING"} continue
  set buffer [$driver getInst]
  dict set parents [$net getName] [[[$buffer findITerm A] getNet] getName]
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops > 0 && $others == 0} {
    set box [$buffer getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 933 "No register leaf in the clock tree."
}

# Timing with the tree
# The SDC is read again so that the port budgets count from the propagated clock.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# SRAM gates onto the register tree
# Each gate first joins the net that feeds the leaf buffer nearest to it, which measures the
# gate's own delay to the SRAM pin. It then may move one or more levels up that leaf's branch,
# to the net from which the SRAM pin is clocked closest to 20 ps ahead of the mean flop. The
# lead takes part of the SRAM's 50 ps write hold time, which would otherwise be met with a
# chain of hold buffers on every write pin, and costs the read path nothing, since the SRAM's
# read data has a whole cycle to reach the partition. The climb stops below any net that
# drives more than four tree cells, because those nets spread over a wide area and a branch
# to a gate would slow their whole subtree.
set lead 20.0
set gates {}
foreach entry $::sram_gates {
  lassign $entry gate_name root_name
  set gate [$block findInst $gate_name]
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [$block findNet [dict get $parents [$best getName]]]
  [$gate findITerm CLK] connect $feed
  lappend gates [list $gate $feed]
}
estimate_parasitics -placement

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set target [expr {$sum / $count - $lead}]
utl::info FLW 938 [format "Mean flop clock arrival %.1f ps over %d flops, SRAM target %.1f ps" \
  [expr {$sum / $count}] $count $target]

proc arrival_at {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}
proc tree_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
foreach entry $gates {
  lassign $entry gate feed
  set gate_name [$gate getName]
  set sram_pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
  set gate_delay [expr {[get_property $sram_pin arrival_max_rise] - [arrival_at $feed]}]
  set chosen $feed
  set chosen_miss [expr {abs([arrival_at $feed] + $gate_delay - $target)}]
  set net $feed
  while {[dict exists $parents [$net getName]]} {
    set net [$block findNet [dict get $parents [$net getName]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getSourceType] ne "TIMING" || [tree_sinks $net] > 4} break
    set miss [expr {abs([arrival_at $net] + $gate_delay - $target)}]
    if {$miss < $chosen_miss} {
      set chosen $net
      set chosen_miss $miss
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $chosen
  utl::info FLW 934 [format "%s on %s, gate and wire %.1f ps, SRAM pin %.1f ps from the target" $gate_name \
    [$chosen getName] $gate_delay $chosen_miss]
}
estimate_parasitics -placement

# Scan chains by clock leaf
source [file join [file dirname [info script]] .. common scan_restitch.tcl]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
