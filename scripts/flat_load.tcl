# Flat block for OpenSTA: mce_top and its partition copies, one mode and one corner
# scripts/flat_timing.py sets the FLAT_* variables.

set flat_failures {}

proc flat_fail {text} {
  lappend ::flat_failures $text
  puts "FAIL $text"
}

proc flat_stop {} {
  puts "FLAT FAIL: [llength $::flat_failures] failed"
  exit 1
}

foreach name {FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_CHANNEL_NETLIST FLAT_TOP_SPEF FLAT_CHANNEL_SPEF
              FLAT_SDC FLAT_CLOCK_TREE FLAT_OUT FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "setting $name is missing"
  }
}
if {[llength $flat_failures]} { flat_stop }

set inputs [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_CHANNEL_SPEF) $::env(FLAT_SDC)]
foreach path $inputs {
  if {![file readable $path]} {
    flat_fail "input $path not found"
  }
}
if {[llength $flat_failures]} { flat_stop }
file mkdir $::env(FLAT_OUT)

# Liberty
# The kit's SIMPLE libraries carry timing groups on output ports, which OpenSTA skips with
# message 1212 a few hundred times.
suppress_msg 1212
foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}

# Netlists
# Taps, fill and decap have no Liberty and link as empty black boxes. Any other missing
# module fails the run.
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
sta::redirect_string_begin
set link_error [catch {link_design mce_top} message]
set link_output [sta::redirect_string_end]
if {$link_error} {
  flat_fail "link: $message"
}
set black_boxes {}
foreach line [split $link_output \n] {
  if {$line eq ""} continue
  if {[regexp {module (\S+) not found} $line -> module]} {
    dict set black_boxes $module 1
    continue
  }
  flat_fail "link: $line"
}
foreach module [dict keys $black_boxes] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$} $module]} {
    flat_fail "link: no cell or module $module"
  }
}
if {[llength $flat_failures]} { flat_stop }
puts "link: mce_top, physical cells without Liberty: [lsort [dict keys $black_boxes]]"

set partitions {}
foreach cell [get_cells * -filter "ref_name == mce_channel"] {
  if {[get_property $cell is_hierarchical] != 1} {
    flat_fail "[get_full_name $cell] is not linked to the partition netlist"
    continue
  }
  lappend partitions [get_full_name $cell]
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_channel_0 u_channel_1 u_channel_2 u_channel_3 u_channel_4 u_channel_5 u_channel_6 u_channel_7}} {
  flat_fail "partition instances [join $partitions], u_channel_0 to u_channel_7 expected"
  flat_stop
}

# Parasitics
# Each copy of the partition takes the same SPEF under its own path.
# A SPEF that names a pin or net the netlist does not have fails the run.
proc read_parasitics {partitions} {
  sta::redirect_string_begin
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
  }
  set output [sta::redirect_string_end]
  set lines [split [string trimright $output \n] \n]
  foreach line [lrange $lines 0 4] {
    flat_fail "SPEF: $line"
  }
  if {[llength $lines] > 5} {
    flat_fail "SPEF: [llength $lines] messages in all"
  }
  if {[llength $::flat_failures]} { flat_stop }
}
read_parasitics $partitions

# Constraints
# Anything the SDC prints (an unmatched name, a clock it cannot make) fails the run. The SPEF
# is read again afterwards because set_load on a port net already reduced stays unseen
# until then.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
sta::redirect_string_begin
set sdc_error [catch {source $::env(FLAT_SDC)} message]
set sdc_output [sta::redirect_string_end]
puts -nonewline $sdc_output
if {$sdc_error} {
  flat_fail "SDC $::env(FLAT_SDC): $message"
}
foreach line [split $sdc_output \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    flat_fail "SDC $::env(FLAT_SDC): $line"
  }
}
if {[llength $flat_failures]} { flat_stop }
read_parasitics $partitions

# Annotation
# Every driver with a load must be annotated, fully, from the SPEF files. A driver without a
# load (a clock tree's dummy load, an unused request bit) has no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file $::env(FLAT_OUT)/parasitic_annotation.txt
set channel [open $annotation_file w]
puts -nonewline $channel $annotation
close $channel
set kind ""
set counts {}
set missing {}
set unparsed {}
set unloaded 0
foreach line [split $annotation \n] {
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    continue
  }
  # A partially annotated driver is followed by its loads without parasitics.
  if {$kind eq "partially unannotated" && [regexp {^  \S+$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name] || $kind eq ""} {
    lappend unparsed $line
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    flat_fail "report_parasitic_annotation names $name, which is not one pin or port"
    continue
  }
  if {$kind eq "unannotated" && [llength [get_fanout -from $driver -flat -pin_levels 1]] == 1} {
    incr unloaded
    continue
  }
  lappend missing "$kind $name"
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    flat_fail "report_parasitic_annotation gave no count of $kind drivers (see $annotation_file)"
  }
}
if {[llength $unparsed]} {
  flat_fail "report_parasitic_annotation: [llength $unparsed] unparsed lines, first: [lindex $unparsed 0]"
}
if {[llength $missing]} {
  flat_fail "[llength $missing] drivers with loads lack parasitics, first [lindex $missing 0] (see $annotation_file)"
}
if {[llength $flat_failures]} { flat_stop }
puts "parasitics: every driver with a load annotated, $unloaded without a load"
