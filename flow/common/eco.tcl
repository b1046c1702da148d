# ECO round on a routed level (POST_DENSITY_FILL_TCL)
#
# The flow repairs slew on global-route estimates. After extraction of the
# routed partition of run r07, 71 data pins read over Liberty's 320 ps at SS
# (worst 349 ps), and three register clock pins on two gated leaf nets read
# over signoff's 60 ps at TT (worst 80.5 ps), each far from its leaf buffer;
# the top of run r08 had 12 data pins over at SS (worst 354 ps). This round
# works on the extracted routed database: a local buffer for clock sinks far
# from their leaf driver, repair_design with a slew margin for the data nets,
# placement of the new and resized cells only, and incremental global and
# detailed routing of the nets that changed. It writes 6_1_fill.odb, which
# the final report then reads.
#
# Sourced by ORFS's density_fill.tcl after 5_route.odb is loaded with the
# slow, typical and fast corners (the Makefile sets CORNERS for this step).
# ECO_SDC names the level's SDC; ECO_GRT_TCL, if set, its global-route
# layer settings. KEEP_VARS = 1 keeps the routing and filler settings that
# the final stage would otherwise clear.

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] clock_wires.tcl]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set ::eco_reports $::env(REPORTS_DIR)
# Clock sinks whose slew at SS exceeds this, and which lie farther than
# eco_clock_distance from their leaf driver, get a local buffer. Signoff's
# clock-pin limit is 60 ps at TT; the partition's three pins over it read
# 70.6 to 95.3 ps at SS in run r07, and their neighbours near the driver 66
# to 68 ps.
set eco_clock_slew_ps 60.0
set eco_clock_distance_um 30.0
set eco_clock_buffer BUFx4f_ASAP7_75t_L
# repair_design aims this percentage below the slew and capacitance limits,
# to cover the difference between this extraction and signoff's.
set eco_slew_margin 12
set eco_cap_margin 10
# Hold is repaired to this slack (ps) after routing, on this extraction,
# which read the routed partition of run r07 within 2 ps of signoff's.
set eco_hold_margin 5

# Extraction annotates the timer only once its SPEF is read back.
proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_$tag.spef
  write_spef $spef
  read_spef $spef
}

proc eco_summary {tag} {
  foreach scene {slow typical fast} {
    set rpt $::eco_reports/6_eco_${tag}_slew_${scene}.rpt
    report_check_types -scenes $scene -max_slew -max_capacitance -violators -digits 2 > $rpt
    set n 0
    set f [open $rpt]
    while {[gets $f line] >= 0} {
      if {[string match "*VIOLATED*" $line]} { incr n }
    }
    close $f
    puts "ECO $tag $scene: $n slew or capacitance violations (report $rpt)"
  }
  puts "ECO $tag worst slack:"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}

proc eco_inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Place only the new and resized cells; the rest stay where they are routed.
proc eco_place {before} {
  set after [eco_inst_state]
  set changed 0
  set relock {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend relock $inst
      }
    } else {
      incr changed
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $relock { $inst setPlacementStatus PLACED }
  check_placement -verbose
  puts "ECO: $changed new or changed cells"
}

# Signal nets of every new, resized or moved cell
proc eco_touched_nets {before} {
  set final [eco_inst_state]
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $final $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

source [file join [file dirname [info script]] via_rc.tcl]
define_process_corner -ext_model_index 0 X
eco_extract before
eco_summary before

# Start from the database without fillers, so that new cells find room.
remove_fillers
set before [eco_inst_state]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[env_var_exists_and_non_empty ECO_GRT_TCL]} {
  source $::env(ECO_GRT_TCL)
}
global_route -start_incremental

# Clock sinks far from their leaf driver
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match "clknet*" [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { continue }
  set dxy [$driver getAvgXY]
  set far {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential]} { continue }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set xy [$iterm getAvgXY]
    set dist [expr {(abs([lindex $xy 1] - [lindex $dxy 1]) + abs([lindex $xy 2] - [lindex $dxy 2])) / double($dbu)}]
    if {$slew > $eco_clock_slew_ps && $dist > $eco_clock_distance_um} {
      lappend far $pin
      set sx [expr {$sx + [lindex $xy 1]}]
      set sy [expr {$sy + [lindex $xy 2]}]
      puts "ECO clock sink [get_full_name $pin] slew [format %.1f $slew] ps at [format %.1f $dist] um from [[$driver getInst] getName]"
    }
  }
  if {[llength $far] == 0} { continue }
  set n [llength $far]
  set x [expr {$sx / $n / double($dbu)}]
  set y [expr {$sy / $n / double($dbu)}]
  insert_buffer -buffer_cell $eco_clock_buffer -load_pins $far -location [list $x $y] \
    -buffer_name eco_clkbuf_$buffered -net_name eco_clknet_$buffered
  incr buffered
}
puts "ECO clock: $buffered local buffers"

# Data slew and capacitance
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose

eco_place $before
set touched [eco_touched_nets $before]
puts "ECO: [dict size $touched] nets touched by new, resized or moved cells"

# Every signal wire is routed again
# global_route -start_incremental on a database read from disk guides every
# net afresh. Detailed routing that kept the old wires beside those guides
# stood at 966,250 violations after its first pass (run r09, first attempt),
# so the old wires go and only the placement of unchanged cells is kept.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: $unrouted signal wires removed"
global_route -end_incremental

set drt_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args

# Hold after routing
# The new routes differ from those that hold was repaired on, and left hold
# at -12.0 ps (run r09, second attempt). This round keeps the session's
# global routes, so only the nets of new and moved cells are routed again.
eco_extract routed
eco_summary routed
set before [eco_inst_state]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose
eco_place $before
set touched [eco_touched_nets $before]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO hold: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route {*}$drt_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_extract after
eco_summary after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
