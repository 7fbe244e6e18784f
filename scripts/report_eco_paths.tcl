set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Cell libraries first, for the time unit (ps), then the typical-only SRAMs.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Parasitics before and after the SDC, as in the target check: the SDC's
# port budgets read the built tree, and its loads need the parasitics again.
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# BIT-0 REGISTERS
# The inputs of the six registers whose next state the ECO changes, in either
# layout, and the design's worst slacks beside them.
set ends [get_pins {*u_slicer.out_soft?0?$_DFF_P_/D *u_slicer.out_soft?8?$_DFF_P_/D *u_slicer.out_soft?16?$_DFF_P_/D}]
if {[llength $ends] != 6} {
  error "found [llength $ends] bit-0 register inputs, not 6"
}
# In the shift mode scan_en selects the scan input, so D is not timed there.
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -to $ends -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    puts [format "bit0_%s %s: no timed path" $kind $corner]
    continue
  }
  puts [format "bit0_%s %s %.1f ps, %s to %s" $kind $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# PATHS THROUGH THE ECO GATES
if {[llength [get_cells -quiet eco1_*]] > 0} {
  set gates [get_cells eco1_*]
  if {[llength $gates] != 18} {
    error "found [llength $gates] ECO gates, not 18"
  }
  set outputs [get_pins -of_objects $gates -filter "direction == output"]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $outputs -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      puts [format "eco_%s %s: no timed path" $kind $corner]
      continue
    }
    puts [format "eco_%s %s %.1f ps, %s to %s" $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -through $outputs -path_delay $delay -fields {slew cap} -digits 1
  }
}
puts [format "design_setup %s %.1f ps" $corner [worst_slack -max]]
puts [format "design_hold %s %.1f ps" $corner [worst_slack -min]]
