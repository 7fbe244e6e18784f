set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# The cell libraries come first, because the first Liberty sets the time unit
# (ps). The SRAMs have a typical view only, derated by the SDC.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# The SDC takes the reference register of its port budgets from the built
# tree, so the parasitics are read first. Its set_load then comes after them,
# and a load set after the parasitics is timed wrongly until they are read again.
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set failures 0
proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# PARASITICS
# A SPEF of another layout reads with warnings only, so every driver with a
# load must be annotated. Unused outputs (full-adder carries, SRAM bits) have
# no net to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict parasitics_$corner 0 "the annotation report could not be read"
} elseif {$partial > 0} {
  verdict parasitics_$corner 0 "$unannotated drivers unannotated and $partial partly annotated"
} else {
  set loaded {}
  set unparsed {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$pin eq "" && [get_ports -quiet $name] eq ""} {
      lappend unparsed $name
    } elseif {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  set detail "[expr {$unannotated - [llength $loaded]}] drivers without a load unannotated, $partial partly annotated"
  if {[llength $loaded]} { append detail "; [llength $loaded] drivers with loads unannotated, such as [lindex $loaded 0]" }
  if {[llength $unparsed]} { append detail "; [llength $unparsed] lines unparsed, such as [lindex $unparsed 0]" }
  verdict parasitics_$corner [expr {[llength $loaded] == 0 && [llength $unparsed] == 0}] $detail
}

# LOOP PATHS
# Setup slack of the add-compare-select and NCO groups at the slow corner,
# with the SDC's derates and uncertainty.
if {$corner eq "SS"} {
  set slack_limit 25.0
  foreach group {acs nco} {
    set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      verdict loop_slack_$group 0 "no path in group $group"
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    verdict loop_slack_$group [expr {$slack >= $slack_limit}] [format "%+.1f ps over %d endpoints (at least %+.0f), %s to %s" \
      $slack [llength $ends] $slack_limit [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# PORT REGISTERS
# The flops at the far end of each port's timing paths: those that an input
# reaches and those that drive an output, through whatever logic lies between
# (buffers, load-enable muxes, the ring's write decode). Every one of them
# takes the port budget. The insertion delay of a flop is the arrival of
# the rising clock edge at its clock pin, midway between the early and late
# derated values, counted from the clock port behind the SDC's driving cell.
#
# The port budgets count from the mean clock arrival at the registers, so a
# port register clocked d ps off that mean loses d ps of its setup budget or
# needs d ps more input delay for hold. Within one interface we allow 50 ps,
# a tenth of the tightest inside share (Wi-Fi in: 1176 - 640 - 35 = 501 ps).
# Hold does not scale with the period, so the ring keeps the same bound.
set skew_limit 50.0
proc insertion {clock_pin} {
  expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}
}

proc summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]
}

set port_times {}
foreach {interface clock} {chan_ dsp_clk lc_ dsp_clk wifi_in_ dsp_clk wifi_out_ dsp_clk ring_ ring_clk} {
  set inputs [get_ports -quiet ${interface}* -filter "direction == input"]
  set outputs [get_ports -quiet ${interface}* -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat] }

  set flops {}
  set other_clocks {}
  set skipped 0
  foreach pin $pins {
    set inst [$pin instance]
    if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
      if {![get_property $pin is_port]} { incr skipped }
      continue
    }
    set clock_pin [get_pins [get_full_name $inst]/CLK]
    set clocks [lmap item [get_property $clock_pin clocks] { get_name $item }]
    if {$clocks ne [list $clock]} { lappend other_clocks "[get_full_name $inst] on {$clocks}" }
    dict set flops [get_full_name $inst] [insertion $clock_pin]
  }

  set name port_clock_[string trimright $interface _]_$corner
  if {![dict size $flops]} {
    verdict $name 0 "[llength $inputs] inputs and [llength $outputs] outputs reach no flop"
    continue
  }
  lassign [summary [dict values $flops]] low high mean skew
  dict lappend port_times $clock {*}[dict values $flops]
  set detail [format "%d flops on %s, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (at most %.0f)" \
    [dict size $flops] $clock $low $high $mean $skew $skew_limit]
  if {$skipped} { append detail ", $skipped clock-gate or SRAM pins left out" }
  if {[llength $other_clocks]} { append detail "; [llength $other_clocks] on another clock, such as [lindex $other_clocks 0]" }
  verdict $name [expr {$skew <= $skew_limit && [llength $other_clocks] == 0}] $detail
}

# The chip top balances each clock to the mean arrival at these registers.
dict for {clock times} $port_times {
  lassign [summary $times] low high mean skew
  puts [format "%s port flops at %s: insertion %.1f to %.1f ps, mean %.1f ps" $clock $corner $low $high $mean]
}

puts [expr {$failures ? "TARGET CHECK FAILED: $failures" : "TARGET CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
