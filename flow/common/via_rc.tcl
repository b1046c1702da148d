# Via resistance for extraction
# OpenRCX takes each via's resistance from the technology, which the
# platform's LEF leaves at zero, so that extraction on the routed partition
# of run r07 read no slew over Liberty's limit where extraction with via
# resistance read 71 pins over. The platform's setRC.tcl gives each via's
# resistance (in kOhm) for the flow's estimates; the same figures are set on
# the technology's cut layers here, in ohms. The database written after this
# keeps them.
set via_rc_count 0
set via_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $via_rc_file via_rc_line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $via_rc_line -> via_rc_name via_rc_kohm]} {
    set via_rc_layer [[ord::get_db_tech] findLayer $via_rc_name]
    if {$via_rc_layer eq "NULL"} {
      utl::error FLW 970 "setRC.tcl names via $via_rc_name, which the technology lacks."
    }
    $via_rc_layer setResistance [expr {$via_rc_kohm * 1000.0}]
    incr via_rc_count
  }
}
close $via_rc_file
if {$via_rc_count == 0} {
  utl::error FLW 971 "No via resistance found in $::env(PLATFORM_DIR)/setRC.tcl."
}
utl::info FLW 972 "Via resistance set on $via_rc_count cut layers from setRC.tcl."
