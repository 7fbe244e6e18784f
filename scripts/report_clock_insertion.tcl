set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# LVT first, because the first Liberty sets the time unit (ps). The SRAMs
# have a typical view only, which the SDC derates.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# The SDC picks its reference registers from the built tree, so the
# parasitics come first, and are read again after its set_load.
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PARASITICS
# Unused outputs (adder carries, spare SRAM bits) have no net. Any other
# driver without parasitics means a SPEF of another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  puts "FAULT parasitics: partly annotated drivers, or no annotation report"
  exit 1
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
}
if {$loaded} {
  puts "FAULT parasitics: $loaded drivers with loads have none"
  exit 1
}

# INSERTION DELAY
# The arrival of the rising edge at each clock pin, from the clock port behind
# the SDC's driving cell, midway between the early and late derated values, as
# sign-off counts it. Clock gates are left out of the registers, and the SRAM
# clock pins are counted apart.
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {times} {
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

set found 0
foreach clock {dsp_clk ring_clk} {
  set registers {}
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
    lappend registers [midway $pin]
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set rams {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $clock] >= 0} {
      lappend rams [midway $pin]
    }
  }
  if {![llength $registers]} {
    puts "FAULT $clock reaches no register"
    exit 1
  }
  incr found
  lassign [spread $registers] low mean high
  puts [format "%s %s registers %d: insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, early %.1f, late %.1f" \
    $clock $corner [llength $registers] $low $mean $high [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  if {[llength $rams]} {
    lassign [spread $rams] low mean high
    puts [format "%s %s SRAM clock pins %d: insertion %.1f / %.1f / %.1f ps" $clock $corner [llength $rams] $low $mean $high]
  }
  puts [format "%s %s mean by the constraints' helper: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
puts "CLOCK INSERTION REPORTED: $found clocks at $corner"
