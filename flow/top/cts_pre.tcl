# Before the clock tree of the top

# Clock wire
# The platform estimates clock wire at 51 ohm/um. The tree is routed on M5 and above, at
# about 19, so it is built and timed with M5.
set_wire_rc -clock -layer M5

# Root at the clock port
# The test mux that selects clk_core or clk_shift is the root of the tree. The tree builder
# would move it to the middle of its sinks, about 90 um from the west-edge port, where the
# port's BUFx2 drives that wire with a 130 ps edge. The mux is fixed beside the port instead,
# and a BUFx24 after it drives the long wire to the tree.
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set sinks [[$port getNet] getITerms]
if {[llength $sinks] != 1} {
  utl::error FLW 936 "clk_core feeds [llength $sinks] pins, expected the root mux alone."
}
set mux [[lindex $sinks 0] getInst]
set pin_box [$port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set row_height [[$mux getMaster] getHeight]
set row_y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
$mux setPlacementStatus PLACED
$mux setLocation [$core xMin] $row_y

set output [$mux getFirstOutput]
set root [$output getNet]
set mux_net [odb::dbNet_create $block clk_core_mux]
$mux_net setSigType CLOCK
$output disconnect
$output connect $mux_net
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set root_buffer [odb::dbInst_create $block $master clk_core_root_buffer]
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root
$root_buffer setLocation [expr {[$core xMin] + [[$mux getMaster] getWidth]}] $row_y
$root_buffer setPlacementStatus PLACED
utl::info FLW 937 [format "Root mux %s and clk_core_root_buffer at the core edge beside clk_core, y %.2f um" \
  [$mux getName] [ord::dbu_to_microns $row_y]]

# Static test input
# test_mode reaches the root mux and every partition, whose pin carries 29 fF, and buffer_ports
# leaves it alone because case analysis holds it. The port's BUFx2 would then drive some 250 fF
# over the whole spine with a 2.4 ns edge. A buffer at the port drives the root mux and a chain
# of buffers along the band, one for each column of partitions, each between the two pins that
# it drives.
set port_net [[$block findBTerm test_mode] getNet]
set columns {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "mce_channel"} continue
  set box [$iterm getBBox]
  dict lappend columns [$box xMin] $iterm
}
if {[dict size $columns] != 4} {
  utl::error FLW 939 "test_mode reaches [dict size $columns] columns of partition pins, expected 4."
}
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set pin_box [[$block findBTerm test_mode] getBBox]
set driver [odb::dbInst_create $block $buffer_master test_mode_port_buffer]
set feed [odb::dbNet_create $block test_mode_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $feed
}
[$driver findITerm A] connect $port_net
[$driver findITerm Y] connect $feed
$driver setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$driver setPlacementStatus PLACED
set column 0
foreach x [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $x]
  set y 0
  foreach iterm $pins {
    set y [expr {$y + [[$iterm getBBox] yMin] / [llength $pins]}]
  }
  # A net and a cell share one name space in the Verilog netlist, so the
  # buffer and its output net are named apart.
  set buffer [odb::dbInst_create $block $buffer_master test_mode_column_${column}_buffer]
  set net [odb::dbNet_create $block test_mode_column_$column]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed $net
  incr column
}

# Queue SRAM clocks off the tree
# Each SRAM port clock comes from its own gate on the core clock. The tree builder puts every
# gate with the partitions on its macro tree, which clocks the SRAMs well ahead of the flops
# that write them. The gates are taken off the clock here, and cts_post.tcl hangs each on the
# register tree.
# The gates are also raised from x1 to x4. An ICGx1 takes about 130 ps at SS to drive the
# SRAM's 25 fF clock pin, with an edge too slow for a clock pin, and the x4 about 60.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICGx1_* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 930 "[$inst getName]/$pin is not driven by an ICGx1 clock gate."
    }
    set gate [$driver getInst]
    set stronger [[ord::get_db] findMaster [string map {ICGx1_ ICGx4_} [[$gate getMaster] getName]]]
    if {$stronger eq "NULL"} {
      utl::error FLW 935 "No x4 twin of [[$gate getMaster] getName]."
    }
    $gate swapMaster $stronger
    set clock_pin [$gate findITerm CLK]
    lappend ::sram_gates [list [$gate getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
if {[llength $::sram_gates] != 16} {
  utl::error FLW 931 "Found [llength $::sram_gates] SRAM clock gates, expected 16."
}
utl::info FLW 932 "Took [llength $::sram_gates] SRAM clock gates off the clock for the tree."

# The new buffers and the larger gates are legalized before the tree is built, and the mux is
# then fixed, so that the tree builder leaves it at the port.
detailed_placement
$mux setPlacementStatus FIRM
global_connect
