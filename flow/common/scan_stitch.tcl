# Scan chains by location
# The flops are cut into SCAN_CHAINS vertical strips of equal count, west to
# east, and each chain runs up the west half of its strip and down the east
# half, so that it starts and ends near the inner edge. SI of each flop takes
# the QN net of the one before, so the data are inverted at every stage.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)

# Flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < 2 * $chain_count} {
  utl::error FLW 920 "Only [llength $flops] scan flops for $chain_count chains."
}
set flops [lsort -integer -index 1 $flops]

# A synchronizer's first stage may not end a chain, because its scan_out
# path would then start at a flop that samples a crossing.
proc is_sync_first_stage {inst} {
  return [string match {*.stage1$_DFF*} [$inst getName]]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Port buffers
# Scan ports drive nothing or are tied in the RTL, so buffer_ports left them
# out. Each gets its own buffer at the pin, as every other switching port has.
proc port_buffer {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that the chain's first SI joins
proc scan_in_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "No port $port_name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] != 0} {
    utl::error FLW 922 "$port_name already drives logic."
  }
  set buffer [port_buffer $port_name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block "[string map {[ _ ] {}} $port_name]_buffered"]
  [$buffer findITerm Y] connect $out
  return $out
}

# The scan_out ports are tied low in the RTL. The tie is removed and the
# pin that it drove (the port's output buffer or the port) takes the chain.
proc scan_out_pin {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    utl::error FLW 925 "$port_name is not tied low as the RTL should leave it."
  }
  set end_pin $bterm
  set net $port_net
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [master_of $iterm]]} {
      set end_pin [[$iterm getInst] findITerm A]
      set net [$end_pin getNet]
    }
  }
  set tie NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [master_of $iterm]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "NULL"} {
    utl::error FLW 926 "$port_name is not tied low as the RTL should leave it."
  }
  $end_pin disconnect
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  if {$end_pin eq $bterm} {
    set buffer [port_buffer $port_name]
    $bterm connect [odb::dbNet_create $block "[string map {[ _ ] {}} $port_name]_buffered"]
    [$buffer findITerm Y] connect [$bterm getNet]
    set end_pin [$buffer findITerm A]
  }
  return $end_pin
}

proc qn_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Chains
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }

  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0 && [is_sync_first_stage [lindex $order $i]]} {incr i -1} {}
  if {$i != $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  if {[is_sync_first_stage [lindex $order end]]} {
    utl::error FLW 923 "Chain $chain can only end on a synchronizer's first stage."
  }

  set port [expr {$first_chain + $chain}]
  set net [scan_in_net "scan_in\[$port\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [qn_net $inst]
  }
  set end_pin [scan_out_pin "scan_out\[$port\]"]
  $end_pin connect $net
  utl::info FLW 924 "Scan chain $port: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
}

# Supplies of the new port buffers
global_connect
