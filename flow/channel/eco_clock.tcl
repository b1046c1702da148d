# Clock-leaf ECO on the routed partition (POST_DENSITY_FILL_TCL)
#
# After extraction of run r15, two gated leaf nets of u_bank_head read 66 to
# 108 ps at TT on 11 register clock pins, against signoff's 60 ps, although
# their sinks spread no wider than on leaves that read 36 ps. Each group of
# slow sinks gets a leaf buffer of its own beside it, driven from the net
# that feeds the original leaf buffer, so the sinks keep the same number of
# stages. Only the nets of the new and moved cells are routed again.
#
# Detailed routing still visits the whole die in every iteration, and in run
# r16 it stopped after two hours with DRT-1231 on the SE pin of a flop beside
# a new buffer, on a net this round had not touched. Those nets' wires must
# go as well before the round can serve.
#
# Sourced by ORFS's density_fill.tcl after 5_route.odb is loaded with the
# typical corner only (the Makefile sets CORNERS for this step), because the
# clock-pin limit is signoff's at TT.

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] .. common clock_wires.tcl]

# Sinks over this slew (ps, TT) are moved to a new leaf. Signoff's limit is
# 60 ps; the margin covers the difference between this extraction and
# signoff's. Sinks within eco_group_um of the slowest one share a buffer.
set eco_slew_ps 50.0
set eco_group_um 15.0

# Extraction in a session of its own, as for the top (it rewrites the wires
# of the database it works on)
exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit \
  [file join [file dirname [info script]] .. top eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $::env(RESULTS_DIR)/6_eco_vt.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc eco_clock_report {tag} {
  set over 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} { incr over }
    if {$slew > $worst} { set worst $slew }
  }
  puts "ECO clock $tag: $over register clock pins over 60 ps at TT, worst [format %.1f $worst] ps"
}

eco_clock_report before

# Slow sinks of each leaf net, grouped by distance
set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match "clknet*" [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set slow {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $eco_slew_ps} {
      lappend slow [list $slew $iterm]
    }
  }
  set slow [lsort -real -decreasing -index 0 $slow]
  while {[llength $slow] > 0} {
    set seed [lindex $slow 0 1]
    set sxy [$seed getAvgXY]
    set members {}
    set rest {}
    foreach entry $slow {
      set xy [[lindex $entry 1] getAvgXY]
      set dist [expr {(abs([lindex $xy 1] - [lindex $sxy 1]) + abs([lindex $xy 2] - [lindex $sxy 2])) / double($dbu)}]
      if {$dist <= $eco_group_um} {
        lappend members [lindex $entry 1]
      } else {
        lappend rest $entry
      }
    }
    lappend groups [list $driver $members]
    set slow $rest
  }
}

remove_fillers
set before [eco_state]
global_route -start_incremental

# One new leaf buffer for each group, a sibling of the original leaf buffer
set count 0
foreach group $groups {
  lassign $group driver members
  set leaf [$driver getInst]
  set parent [[$leaf findITerm A] getNet]
  set sx 0
  set sy 0
  foreach iterm $members {
    set xy [$iterm getAvgXY]
    incr sx [lindex $xy 1]
    incr sy [lindex $xy 2]
  }
  set n [llength $members]
  set buffer [odb::dbInst_create $block [$leaf getMaster] eco_leaf_buf_$count]
  $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco_leaf_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    puts "ECO clock: [[$iterm getInst] getName] from [[$driver getNet] getName] to eco_leaf_net_$count"
    $iterm disconnect
    $iterm connect $net
  }
  incr count
}
global_connect
puts "ECO clock: $count new leaf buffers"

# Only new cells move
set relock {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend relock $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $relock { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net on a new or moved cell go, and those nets are routed again
set after [eco_state]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO clock: [dict size $touched] nets to route again"
global_route -end_incremental

set drt_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Figures on a fresh extraction of the written database
exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit \
  [file join [file dirname [info script]] eco_extract_after.tcl] >@ stdout 2>@ stderr
read_spef $::env(RESULTS_DIR)/6_eco_after.spef
eco_clock_report after
