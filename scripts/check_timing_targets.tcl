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
proc insertion {clock_pin} {
  expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}
}

proc summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]
}

# SKEW BOUNDS
# The port budgets count from the mean clock arrival at the registers, so a
# port register clocked d ps off that mean loses d ps of its setup budget or
# needs d ps more input delay for hold. Within one dsp_clk interface we allow
# a tenth of the tightest share left inside the block, after the largest
# port budget, the setup uncertainty and the late derate. All four are read
# from the constraints as applied.
close [file tempfile applied_path]
write_sdc -digits 6 $applied_path
set stream [open $applied_path]
set applied [split [string map {"\\\n" " "} [read $stream]] \n]
close $stream
file delete $applied_path

set dsp_period [get_property [get_clocks dsp_clk] period]
set dsp_budget ""
set dsp_uncertainty ""
set late_derates {}
foreach line $applied {
  if {[regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock \[get_clocks \{?dsp_clk\}?\]} $line -> direction delay]
      && ![regexp { -min } $line]} {
    if {$dsp_budget eq "" || $delay > $dsp_budget} { set dsp_budget $delay }
  } elseif {[regexp {^set_clock_uncertainty\s+(-setup\s+)?([0-9.]+)\s+(\[get_clocks\s+)?\{?dsp_clk\}?\]?\s*$} $line -> setup value]} {
    set dsp_uncertainty $value
  } elseif {[regexp {^set_timing_derate\s[^\[]*-late\s+([0-9.]+)\s*$} $line -> value] && ![regexp {\-cell_check} $line]} {
    lappend late_derates $value
  }
}
set late_derates [lsort -unique -real $late_derates]

if {$dsp_budget eq "" || $dsp_uncertainty eq "" || [llength $late_derates] != 1
    || $dsp_period - $dsp_budget - $dsp_uncertainty <= 0} {
  verdict skew_bound_$corner 0 "the applied constraints give period {$dsp_period}, budget {$dsp_budget}, setup uncertainty {$dsp_uncertainty}, late derates {$late_derates}"
  set dsp_skew_limit ""
  set dsp_bound_text "no bound"
} else {
  set late_derate [lindex $late_derates 0]
  set dsp_share [expr {($dsp_period - $dsp_budget - $dsp_uncertainty) / $late_derate}]
  set dsp_skew_limit [expr {$dsp_share / 10.0}]
  set dsp_bound_text [format "at most %.1f = (%.0f - %.0f - %.0f) / %.2f / 10" \
    $dsp_skew_limit $dsp_period $dsp_budget $dsp_uncertainty $late_derate]
}

# Hold does not scale with the period, so the ring keeps a fixed 50 ps
# rather than a tenth of its 10 ns share.
set ring_skew_limit 50.0
set ring_bound_text "at most 50, fixed"

# INSERTION REFERENCE
# INSERTION_REFERENCE names a table of the mean insertion per interface and
# clock of another layout, against which every dsp_clk interface and the
# clock as a whole are held. INSERTION_REFERENCE_OUT writes this layout's
# means into such a table, keeping the other corner's rows when they came
# from the same DEF and constraints.
set reference_path [expr {[info exists ::env(INSERTION_REFERENCE)] ? $::env(INSERTION_REFERENCE) : ""}]
set reference_out [expr {[info exists ::env(INSERTION_REFERENCE_OUT)] ? $::env(INSERTION_REFERENCE_OUT) : ""}]
set reference_header "corner,clock,interface,flops,mean_ps"
set insertion_limit 10.0

proc read_reference {path} {
  set rows {}
  set comments {}
  set header_seen 0
  set stream [open $path]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    if {[string index $line 0] eq "#"} {
      lappend comments $line
      continue
    }
    if {!$header_seen} {
      if {$line ne $::reference_header} { error "line $number is not the header $::reference_header: $line" }
      set header_seen 1
      continue
    }
    set fields [split $line ,]
    lassign $fields corner clock interface flops mean
    if {[llength $fields] != 5 || $corner ni {SS TT FF} || $clock eq "" || $interface eq ""
        || ![string is integer -strict $flops] || ![string is double -strict $mean]} {
      error "line $number unparsed: $line"
    }
    if {[dict exists $rows [list $corner $clock $interface]]} { error "line $number repeats $corner $clock $interface" }
    dict set rows [list $corner $clock $interface] [list $flops $mean]
  }
  close $stream
  if {!$header_seen} { error "no header line" }
  list $comments $rows
}

set reference {}
if {$reference_path ne "" && $reference_out ne ""} {
  verdict insertion_ref_$corner 0 "INSERTION_REFERENCE and INSERTION_REFERENCE_OUT are both set"
  set reference_path ""
  set reference_out ""
} elseif {$reference_path ne ""} {
  if {[catch {read_reference $reference_path} result]} {
    verdict insertion_ref_$corner 0 "$reference_path: $result"
    set reference_path ""
  } else {
    set reference [lindex $result 1]
  }
}

set port_times {}
set measured {}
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

  set label [string trimright $interface _]
  set name port_clock_${label}_$corner
  if {![dict size $flops]} {
    verdict $name 0 "[llength $inputs] inputs and [llength $outputs] outputs reach no flop"
    continue
  }
  lassign [summary [dict values $flops]] low high mean skew
  dict lappend port_times $clock {*}[dict values $flops]
  dict set measured [list $clock $label] [list [dict size $flops] $mean]
  if {$clock eq "ring_clk"} {
    set limit $ring_skew_limit
    set bound_text $ring_bound_text
  } else {
    set limit $dsp_skew_limit
    set bound_text $dsp_bound_text
  }
  set detail [format "%d flops on %s, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (%s)" \
    [dict size $flops] $clock $low $high $mean $skew $bound_text]
  if {$skipped} { append detail ", $skipped clock-gate or SRAM pins left out" }
  if {[llength $other_clocks]} { append detail "; [llength $other_clocks] on another clock, such as [lindex $other_clocks 0]" }
  verdict $name [expr {$limit ne "" && $skew <= $limit && [llength $other_clocks] == 0}] $detail
}

# The chip top balances each clock to the mean arrival at these registers.
dict for {clock times} $port_times {
  lassign [summary $times] low high mean skew
  dict set measured [list $clock all] [list [llength $times] $mean]
  puts [format "%s port flops at %s: insertion %.1f to %.1f ps, mean %.1f ps" $clock $corner $low $high $mean]
}

# INSERTION AGAINST THE REFERENCE
# Every dsp_clk interface and the clock's mean over all its port flops, so a
# missing interface on either side fails. The ring's rows are kept in the
# table but not judged.
if {$reference_path ne ""} {
  foreach label {chan lc wifi_in wifi_out all} {
    set key [list dsp_clk $label]
    set name insertion_${label}_$corner
    if {![dict exists $reference [list $corner dsp_clk $label]]} {
      verdict $name 0 "no $corner row for dsp_clk $label in $reference_path"
      continue
    }
    lassign [dict get $reference [list $corner dsp_clk $label]] reference_flops reference_mean
    if {![dict exists $measured $key]} {
      verdict $name 0 [format "no flops measured, reference mean %.1f ps" $reference_mean]
      continue
    }
    lassign [dict get $measured $key] flops mean
    set difference [expr {$mean - $reference_mean}]
    verdict $name [expr {abs($difference) <= $insertion_limit}] [format \
      "dsp_clk mean %.1f ps over %d flops, reference %.1f ps over %d, difference %+.1f ps (at most %.0f either way)" \
      $mean $flops $reference_mean $reference_flops $difference $insertion_limit]
  }
}

# WRITE THE REFERENCE
# A layout whose own items fail is not written as a reference.
if {$reference_out ne "" && $failures} {
  verdict insertion_write_$corner 0 "$reference_out not written, because $failures items failed"
} elseif {$reference_out ne ""} {
  set generated "# Generated by scripts/check_timing_targets.tcl in make target-check TARGET_INSERTION_WRITE=$reference_out from $::env(DEF) with $::env(SDC)"
  set rows {}
  if {[file exists $reference_out] && ![catch {read_reference $reference_out} result]} {
    lassign $result comments old_rows
    if {[lindex $comments 0] eq $generated} {
      dict for {key value} $old_rows {
        if {[lindex $key 0] ne $corner} { dict set rows $key $value }
      }
    }
  }
  dict for {key value} $measured {
    dict set rows [concat $corner $key] $value
  }
  set lines {}
  foreach key [lsort [dict keys $rows]] {
    lassign [dict get $rows $key] flops mean
    lappend lines [format "%s,%d,%.2f" [join $key ,] $flops $mean]
  }
  set stream [open $reference_out w]
  puts $stream $generated
  puts $stream $reference_header
  puts -nonewline $stream [join $lines \n]\n
  close $stream
  puts "insertion reference at $corner written to $reference_out"
}

puts [expr {$failures ? "TARGET CHECK FAILED: $failures" : "TARGET CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
