# Partitions and queue SRAMs
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]

proc pin_center_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Partitions, upper row R0 and lower row MX
foreach {channel place} $partitions {
  lassign $place x y orient
  place_macro -macro_name u_channel_$channel -location [list $x $y] -orientation $orient
}

# Queue SRAMs
# Each SRAM is found by the partition that its read data feeds, and slid along the row until
# rdata_out[0] lies under that partition's q_rd_data[0], so the read bus runs straight up on M5.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set channel ""
  foreach iterm [[[$inst findITerm {rdata_out[0]}] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mce_channel"} {
      regexp {(\d+)$} [[$iterm getInst] getName] -> channel
    }
  }
  if {$channel eq ""} {
    error "[$inst getName] drives no partition's q_rd_data"
  }
  lassign [dict get $srams $channel] y orient
  set partition [$block findInst u_channel_$channel]
  set x [ord::dbu_to_microns [[$partition getBBox] xMin]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set shift [expr {[pin_center_x $partition {q_rd_data[0]}] - [pin_center_x $inst {rdata_out[0]}]}]
  lassign [$inst getLocation] location_x location_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$location_x + [ord::microns_to_dbu $shift]}] $location_y
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 8} {
  error "placed $placed queue SRAMs, expected 8"
}

# Pin edge check
# Every SRAM pin must lie on the edge that faces the band.
set band_middle [expr {([lindex $band 1] + [lindex $band 3]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set facing [expr {[ord::dbu_to_microns [$box yMin]] > $band_middle ? [$box yMin] : [$box yMax]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] > $facing || [$pin yMax] < $facing} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the edge facing the band"
    }
  }
}
