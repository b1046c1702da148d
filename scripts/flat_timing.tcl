# Flat timing of the block in OpenSTA, one mode and one corner a session
source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set results {}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Worst slack of the paths through the given options, or nothing when none is found
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Whole design
# Setup is judged at the slow corner only, and hold at both.
set scene [sta::cmd_scene]
set judged {}
if {$corner eq "slow"} {
  dict set results setup_wns [ps [sta::worst_slack_scene $scene max]]
  dict set results setup_tns [ps [sta::total_negative_slack_scene_cmd $scene max]]
  lappend judged setup_wns
}
dict set results hold_wns [ps [sta::worst_slack_scene $scene min]]
dict set results hold_tns [ps [sta::total_negative_slack_scene_cmd $scene min]]
lappend judged hold_wns

# Constraint coverage
# The forwarded clock ports carry generated clocks and no data. check_setup lists them
# as unconstrained endpoints, and nothing else may stand there.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set check [sta::redirect_string_end]
set check_file $out/check_setup.txt
set channel [open $check_file w]
puts -nonewline $channel $check
close $channel
set forwarded {}
foreach n {0 1 2 3 4 5 6 7} {
  lappend forwarded col_clk_$n row_clk_$n
}
set unconstrained 0
set other 0
set excepted {}
set category ""
foreach line [split $check \n] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count category]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && $category ne ""} {
    if {[regexp {^unconstrained endpoints?$} $category]} {
      if {$name in $forwarded} continue
      # An endpoint that only a path exception bounds (the reset synchronizer) is timed.
      set endpoint [get_pins -quiet $name]
      if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
      }
      if {[llength $endpoint] == 1 && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
        lappend excepted $name
        continue
      }
      incr unconstrained
    } else {
      incr other
    }
    if {$unconstrained + $other <= 5} {
      flat_fail "$mode $corner: $category: $name"
    }
    continue
  }
  flat_fail "$mode $corner: unparsed check_setup line: $line"
}
dict set results unconstrained $unconstrained
if {[llength $excepted]} {
  puts "timed by an exception only: [join $excepted]"
}
dict set results other_check_setup $other
lappend judged unconstrained other_check_setup
if {$unconstrained + $other > 5} {
  flat_fail "$mode $corner: [expr {$unconstrained + $other}] items from check_setup in all (see $check_file)"
}

# Port groups
set groups {}
if {$mode eq "func"} {
  lappend groups request_inputs [list -from [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]]
  lappend groups ready_outputs [list -to [get_ports {req0_ready req1_ready}]]
  lappend groups column_commands [list -to [get_ports {col_cmd_* col_tag_*}]]
  lappend groups row_commands [list -to [get_ports {row_cmd_*}]]
} else {
  lappend groups scan_inputs [list -from [get_ports {scan_in[*]}]]
  lappend groups scan_outputs [list -to [get_ports {scan_out[*]}]]
  lappend groups command_outputs [list -to [get_ports {row_cmd_* col_cmd_* col_tag_*}]]
}
foreach {group options} $groups {
  foreach {side delay} {setup max hold min} {
    if {$side eq "setup" && $corner ne "slow"} continue
    set slack [worst_slack {*}$options -path_delay $delay]
    if {$slack eq ""} {
      flat_fail "$mode $corner: no $side path for $group"
      set slack none
    }
    dict set results ${group}_$side $slack
    lappend judged ${group}_$side
  }
}

# Scan enable
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] flat_scan_enable.tcl]
}

# Paths for the record
# The paths to the first row and column command bits show their 5.0 and 2.5 ns relations.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $out/hold_paths.txt
if {$mode eq "func"} {
  report_checks -to [get_ports {row_cmd_0[0]}] -path_delay min_max -format full_clock_expanded \
    > $out/row_cmd_0.txt
  report_checks -to [get_ports {col_cmd_0[0]}] -path_delay min_max -format full_clock_expanded \
    > $out/col_cmd_0.txt
}

# Verdict
foreach key $judged {
  set value [dict get $results $key]
  if {$value eq "none"} continue
  if {$value < 0} {
    flat_fail "$mode $corner: $key $value ps"
  }
}
set channel [open $out/results.txt w]
dict for {key value} $results {
  puts $channel "$key $value"
  puts [format "%-24s %10s%s" $key $value [expr {$key in $judged ? "" : "  (not judged)"}]]
}
puts $channel "judged $judged"
close $channel

if {[llength $flat_failures]} {
  flat_stop
}
puts "FLAT PASS: $mode $corner"
exit 0
