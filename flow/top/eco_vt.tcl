# Slew and clock-balance ECO on the routed top (POST_DENSITY_FILL_TCL)
#
# Run r13 routed with one pin over Liberty's 320 ps after extraction
# (place3456/Y, 323 ps at SS, a BUFx3 on the configuration bus across the
# die), though global routing had repaired slew 15% inside the limit. Each
# driver whose output reads within 5% of the limit on this extraction takes
# the SLVT cell of the same size, which has the same footprint and pins, so
# placement and wires stay as they are.

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] .. common clock_wires.tcl]

# Extraction runs in a session of its own (eco_extract.tcl), because it rewrites the routed
# wires of the database it works on. Written from the extracting session, the r13 top lost
# its router's small patches and failed sign-off's routing rules at 11,000 places.
exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -exit [file join [file dirname [info script]] eco_extract.tcl] \
  >@ stdout 2>@ stderr
read_spef $::env(RESULTS_DIR)/6_eco_vt.spef

set slew_limit_ps 320.0
set slew_threshold_ps [expr {0.95 * $slew_limit_ps}]
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> base flavor]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_threshold_ps} {
    continue
  }
  set faster [$db findMaster ${base}SL]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    utl::warn FLW 950 "[$inst getName]/Y at [format %.1f $slew] ps has no SLVT cell of the same size."
    continue
  }
  $inst swapMaster $faster
  incr swapped
  utl::info FLW 951 "[$inst getName]: [$master getName] to [$faster getName], Y at [format %.1f $slew] ps."
}
utl::info FLW 952 "$swapped drivers swapped to SLVT."

# The partitions' clock against the top's, on the same extraction
source [file join [file dirname [info script]] eco_clock_balance.tcl]

# Figures after the swap, on the same parasitics
foreach scene {slow fast} {
  report_check_types -scenes $scene -max_slew -violators -digits 3
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
