# Scan flop swap
# Every DFFHQNxN becomes the SDFHxN of the same Vt under the same name. Both
# have only QN, so D and QN keep their nets. SI stays open until the chains
# are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 910 "Port scan_enable drives nothing."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin here."
    }
    continue
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan_flop setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

utl::info FLW 912 "Scan swap: $swapped flops now SDFH."
