# Scan chains by clock leaf, after the clock tree
#
# The chains stitched by location after global placement cross from one clock
# leaf to another at four links in five. Across two leaves the hold check
# keeps the 5% derate on the whole uncommon clock path, so such a link needs
# about 10 ps more than one on a shared leaf, and most of the partition's hold
# buffers sat on these links (run r12). Here the chains are cut again from one
# list of the flops in clock-tree order: the tree is walked depth first,
# siblings nearest first, and the flops of each leaf follow one another,
# nearest first. The chains keep their ports and their count.

set block [ord::get_db_block]

proc restitch_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {object centre} in nearest-first order from a point
proc restitch_nearest_order {items position} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set centre [lindex $item 1]
      set distance [expr {abs([lindex $centre 0] - [lindex $position 0]) \
                          + abs([lindex $centre 1] - [lindex $position 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set position [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Depth-first walk of the clock network
# A flop's clock pin ends a branch. Buffers, inverters, clock gates and the
# divided-clock muxes pass it on. Each net is visited once.
proc restitch_walk {net divided} {
  if {[dict exists $::restitch_seen [$net getName]]} {
    return
  }
  dict set ::restitch_seen [$net getName] 1
  set flops {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[restitch_is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [list $inst [restitch_centre $inst]]
      }
      continue
    }
    foreach name {Y GCLK} {
      set output [$inst findITerm $name]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set behind_divider [expr {$divided || [string match u_clock_divider.* [$inst getName]]}]
        lappend cells [list [list [$output getNet] $behind_divider] [restitch_centre $inst]]
        break
      }
    }
  }
  foreach item [restitch_nearest_order $flops $::restitch_position] {
    lappend ::restitch_flops [lindex $item 0]
    if {$divided} {
      dict set ::restitch_divided [[lindex $item 0] getName] 1
    }
    set ::restitch_position [lindex $item 1]
  }
  foreach item [restitch_nearest_order $cells $::restitch_position] {
    restitch_walk {*}[lindex $item 0]
  }
}

# A net left with its driver alone goes, with the buffers that fed only it.
proc restitch_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![restitch_is_buffer $inst]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Flops in clock-tree order
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)
set flop_count 0
foreach inst [$block getInsts] {
  if {[restitch_is_flop $inst]} {
    incr flop_count
  }
}
set ::restitch_seen [dict create]
set ::restitch_divided [dict create]
set ::restitch_flops {}
set ::restitch_position [restitch_port_centre [$block findBTerm "scan_in\[$first_chain\]"]]
restitch_walk [[$block findBTerm clk_core] getNet] 0
if {[llength $::restitch_flops] != $flop_count} {
  utl::error FLW 940 "The clock walk reached [llength $::restitch_flops] of $flop_count scan flops."
}

# Chain ends
# The first SI of a chain joins the output of its scan_in port buffer, and
# the last QN the input of its scan_out port buffer, both placed by the
# stitch after global placement.
set scan_in_nets {}
set scan_out_pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set buffer ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [restitch_is_buffer [$iterm getInst]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [llength [$in_net getITerms]] != 1} {
    utl::error FLW 941 "scan_in\[$port\] does not drive one port buffer alone."
  }
  lappend scan_in_nets [[$buffer findITerm Y] getNet]

  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![restitch_is_buffer [$driver getInst]]} {
    utl::error FLW 942 "scan_out\[$port\] is not driven by a port buffer."
  }
  lappend scan_out_pins [[$driver getInst] findITerm A]
}

# Old links
set old_nets [dict create]
foreach inst $::restitch_flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set old_nets [[$si getNet] getName] [$si getNet]
    $si disconnect
  }
}
foreach pin $scan_out_pins {
  if {[$pin getNet] ne "NULL"} {
    dict set old_nets [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
  }
}

# A chain ends on a flop of the clk_core tree. A synchronizer's first stage
# would start the scan_out path at a flop that samples a crossing. A flop on a
# divided clock would launch scan_out from a clock that the partition's
# timing view cannot carry, and a divider flop would load the divided clock's
# source with the port buffer.
proc restitch_may_end {inst} {
  set name [$inst getName]
  return [expr {![string match {*.stage1$_DFF*} $name] && ![dict exists $::restitch_divided $name]
                && ![string match u_clock_divider.* $name]}]
}

proc restitch_qn_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# New links
set per_chain [expr {int(ceil([llength $::restitch_flops] / double($chain_count)))}]
set leaf_links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lrange $::restitch_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0 && ![restitch_may_end [lindex $order $i]]} {incr i -1} {}
  if {$i != $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  if {![restitch_may_end [lindex $order end]]} {
    utl::error FLW 943 "Chain [expr {$first_chain + $chain}] has no flop of the clk_core tree to end on."
  }

  set net [lindex $scan_in_nets $chain]
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr leaf_links
    }
    set net [restitch_qn_net $inst]
    set previous $inst
  }
  [lindex $scan_out_pins $chain] connect $net
  utl::info FLW 944 "Scan chain [expr {$first_chain + $chain}] stitched again by clock leaf: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
utl::info FLW 945 "$leaf_links of [expr {[llength $::restitch_flops] - $chain_count}] chain links join two flops of one clock leaf."

# Buffers and nets that only served the old links
dict for {name net} $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    restitch_remove_dead $net
  }
}
