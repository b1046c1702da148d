# Placement summary: setup at the slow corner, hold at the fast one, area and Vt
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc line {text} {
  upvar report report
  puts $report $text
  puts $text
}

# Timing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
line "setup WNS at slow: [ps [sta::worst_slack_scene $slow max]] ps"
line "setup TNS at slow: [ps [sta::total_negative_slack_scene_cmd $slow max]] ps"
line "hold WNS at fast: [ps [sta::worst_slack_scene $fast min]] ps"
line "hold TNS at fast: [ps [sta::total_negative_slack_scene_cmd $fast min]] ps"

# Area and Vt
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
line [format "utilization: %.1f%% (cells and taps over the core)" [expr {100.0 * $cell_area / $core_area}]]
line [format "cells: %d without taps, SLVT: %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report

# Binding paths
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/${stage}_setup_endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -format end \
  > $::env(REPORTS_DIR)/${stage}_hold_endpoints.txt
