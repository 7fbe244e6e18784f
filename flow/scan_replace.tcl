source [file join [file dirname [info script]] common.tcl]

# SCAN FLIP-FLOPS
# Each DFFHQN becomes the SDFH of its size, which has the same QN polarity
# plus SE and SI. odb swaps only masters with equal pins, so a new instance
# takes the old one's nets and name. Synchronizer and reset-synchronizer
# stages stay plain, so no chain passes through a first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[regexp {\.(sync_meta|sync_hold|rst_delay)} $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 820 "no scan twin for $name"
  }
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 821 "scan flip-flops: $swapped swapped, $kept synchronizer stages kept plain"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![regexp {\.(sync_meta|sync_hold|rst_delay)} [$inst getName]]} {
    utl::error FLW 822 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
