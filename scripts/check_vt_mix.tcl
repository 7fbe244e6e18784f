set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

# VT MIX
# Standard cells by the Vt suffix of their master (_L, _R, _SL). Fillers,
# decaps, taps and the SRAMs are left out; every other master must carry a
# known suffix.
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown $name
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
proc share {vt} {
  expr {$::total ? 100.0 * [dict get $::counts $vt] / $::total : 0.0}
}

set slvt_limit 32.0
set ok [expr {$total > 0 && [llength $unknown] == 0 && [share SL] <= $slvt_limit}]
set detail [format "SLVT %.1f%% (%d of %d cells, at most %.0f%%), LVT %.1f%%, RVT %.1f%%" \
  [share SL] [dict get $counts SL] $total $slvt_limit [share L] [share R]]
if {[llength $unknown]} { append detail "; [llength $unknown] cells of unknown Vt, such as [lindex $unknown 0]" }
puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] slvt_share $detail]

puts [expr {$ok ? "TARGET CHECK PASSED" : "TARGET CHECK FAILED"}]
exit [expr {$ok ? 0 : 1}]
