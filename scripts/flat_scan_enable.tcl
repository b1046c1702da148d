# scan_enable to the SE pin of every scan flop and clock gate, sourced by flat_timing.tcl in shift mode

# SE pins
set enable_pins {}
set enable_cells [get_cells -hierarchical * -filter "ref_name =~ SDFH* || ref_name =~ ICG*"]
foreach pin [get_pins -quiet -of_objects $enable_cells -filter "lib_pin_name == SE"] {
  dict set enable_pins [get_full_name $pin] 1
}
dict set results scan_enable_pins [dict size $enable_pins]
if {![dict size $enable_pins]} {
  flat_fail "$mode $corner: no SE pin of a scan flop or clock gate found"
}

# Worst slack and reach, both sides at every corner
# An SE pin that no path from the port reaches is untimed, as it is when a case analysis
# holds it, so each one must be an endpoint here.
set enable_port [get_ports scan_enable]
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -from $enable_port -path_delay $delay -sort_by_slack \
    -group_path_count [expr {[dict size $enable_pins] + 100}] -endpoint_path_count 1]
  set reached {}
  set others 0
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $enable_pins $endpoint]} {
      dict set reached $endpoint 1
    } else {
      incr others
    }
  }
  if {![llength $ends]} {
    flat_fail "$mode $corner: no $side path from scan_enable"
    dict set results scan_enable_$side none
  } else {
    dict set results scan_enable_$side [format %.1f [get_property [lindex $ends 0] slack]]
  }
  lappend judged scan_enable_$side
  set missing [lmap pin [dict keys $enable_pins] {
    if {[dict exists $reached $pin]} continue
    set pin
  }]
  if {[llength $missing]} {
    flat_fail "$mode $corner: [llength $missing] of [dict size $enable_pins] SE pins have no $side path\
      from scan_enable, first [lindex [lsort -dictionary $missing] 0]"
  }
  if {$others} {
    puts "scan_enable $side: $others endpoints other than SE pins"
  }
}
report_checks -from $enable_port -path_delay min_max -format full_clock_expanded > $out/scan_enable.txt
