set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

# The technology LEF gives the cut layers no resistance, so vias would count
# as shorts. Each cut takes the platform's per-via value (setRC.tcl, in kohm).
set stream [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $stream] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $stream
if {$vias == 0} {
  puts "Error: no via resistance found in $platform/setRC.tcl"
  exit 1
}

# ASAP7 has one set of RC rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
