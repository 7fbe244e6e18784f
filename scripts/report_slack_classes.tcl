set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 100.0}]

proc give_up {message} {
  puts "Error: $message"
  puts "SLACK CLASSES FAILED"
  exit 1
}

proc must {description script} {
  if {[catch {uplevel 1 $script} message]} {
    give_up "$description: $message"
  }
}

foreach name {DEF SPEF SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    give_up "$name is not set to a readable file"
  }
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
must "technology and cell LEF" {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
}

# The first Liberty read sets the time unit, so the cell libraries (ps) go
# ahead of the SRAM views.
set lib_dir $platform/lib/NLDM
must "SS Liberty" {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
}

# LAYOUT AND CONSTRAINTS
# The port budgets take their reference register from the built tree, so the
# SDC needs the parasitics before it. The SDC's set_load then overrides the
# port loads of the SPEF, so the SPEF is read once more after it.
must "DEF $::env(DEF)" { read_def $::env(DEF) }
if {[get_cells -quiet *] eq ""} {
  give_up "DEF $::env(DEF) holds no instance"
}
must "SPEF $::env(SPEF)" { read_spef $::env(SPEF) }
set ::clock_tree_built 1
must "SDC $::env(SDC)" { read_sdc $::env(SDC) }
if {[get_clocks -quiet dsp_clk] eq ""} {
  give_up "SDC $::env(SDC) defines no dsp_clk"
}
set_propagated_clock [all_clocks]
must "SPEF $::env(SPEF), second read" { read_spef $::env(SPEF) }

# ANNOTATION
# A SPEF of another layout or design reads with warnings only. Every driver
# that has a load must carry parasitics. Drivers without a net (unused
# full-adder carries, SRAM data bits) are the only ones allowed to lack them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "the parasitic annotation report could not be read"
}
set loaded 0
set unparsed 0
set example ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    incr unparsed
    set example $name
    continue
  }
  if {$net in {"" NULL}} continue
  set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr sinks [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$sinks} {
    incr loaded
    set example $name
  }
}
puts [format "annotation: %d drivers unannotated, %d of them with loads, %d partly annotated, %d lines unparsed" \
  $unannotated $loaded $partial $unparsed]
if {$loaded || $partial || $unparsed} {
  give_up "parasitics incomplete for this layout, for example $example"
}

# ENDPOINTS
# The timer frees the paths of one search when the next one starts, so each
# path is copied into a record at once.
proc is_sram {pin} {
  if {[get_property $pin is_port]} { return 0 }
  string match fakeram* [get_property [$pin instance] ref_name]
}

proc record {path} {
  if {[catch {get_name [get_property $path endpoint_clock]} clock]} { set clock "" }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  dict create \
    clock $clock \
    slack [get_property $path slack] \
    start [get_full_name $start] \
    end [get_full_name $end] \
    start_port [get_property $start is_port] \
    end_port [get_property $end is_port] \
    start_sram [is_sram $start] \
    end_sram [is_sram $end]
}

proc setup_paths {args} {
  lmap path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    record $path
  }
}

set loop_group {}
set loop_worst {}
foreach group {acs nco} {
  foreach item [setup_paths -path_group $group] {
    dict set loop_group [dict get $item end] $group
    if {![dict exists $loop_worst $group] || [dict get $item slack] < [dict get $loop_worst $group]} {
      dict set loop_worst $group [dict get $item slack]
    }
  }
  if {![dict exists $loop_worst $group]} {
    give_up "path group $group holds no setup path"
  }
}

# The whole search shows that the SDC constrains dsp_clk at all, so that an
# empty list below means slack and not a missing clock.
set dsp_ends {}
set dsp_worst ""
foreach item [setup_paths] {
  if {[dict get $item clock] ne "dsp_clk"} continue
  dict set dsp_ends [dict get $item end] 1
  set slack [dict get $item slack]
  if {$dsp_worst eq "" || $slack < $dsp_worst} { set dsp_worst $slack }
}
set dsp_count [dict size $dsp_ends]
if {!$dsp_count} {
  give_up "no setup path is captured by dsp_clk"
}

# An endpoint comes once from each path group that holds it, and its worst
# path is kept.
set worst_at {}
foreach item [setup_paths -slack_max $slack_limit] {
  if {[dict get $item clock] ne "dsp_clk"} continue
  set slack [dict get $item slack]
  if {$slack >= $slack_limit} continue
  set end [dict get $item end]
  if {![dict exists $worst_at $end] || $slack < [dict get $worst_at $end slack]} {
    dict set worst_at $end $item
  }
}

# CLASSES
# A path takes the first class that fits, in this order: its loop path group,
# an SRAM at either end, the Wi-Fi bus, another port, then the unit of its
# endpoint. The sequencer is that unit for u_lane_seq.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} { return u_lane }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  return top
}

proc path_class {item} {
  dict with item {}
  if {[dict exists $::loop_group $end]} { return [dict get $::loop_group $end] }
  if {$start_sram} { return "SRAM read" }
  if {$end_sram} { return "SRAM write or address" }

  set wifi_port [expr {($start_port && [string match wifi_* $start]) || ($end_port && [string match wifi_* $end])}]
  if {$wifi_port || [unit_of $start] eq "u_wifi_pipe" || [unit_of $end] eq "u_wifi_pipe"} {
    return Wi-Fi
  }
  if {$start_port || $end_port} { return ports }

  set unit [unit_of $end]
  if {$unit eq "u_lane_seq"} { return sequencer }
  return $unit
}

set classes {}
set counts {}
dict for {end item} $worst_at {
  set class [path_class $item]
  dict incr counts $class
  if {![dict exists $classes $class] || [dict get $item slack] < [dict get $classes $class slack]} {
    dict set classes $class $item
  }
}

# REPORT
foreach item [lsort -real -index 1 [lmap {end item} $worst_at { list $end [dict get $item slack] }]] {
  lassign $item end slack
  set item [dict get $worst_at $end]
  puts [format "endpoint %+9.1f  %-22s %s -> %s" $slack [path_class $item] [dict get $item start] $end]
}
puts [format "dsp_clk setup endpoints: %d, worst %+.1f ps, %d under %+.1f ps (SDC %s)" \
  $dsp_count $dsp_worst [dict size $worst_at] $slack_limit $::env(SDC)]
puts [format "loop groups: acs worst %+.1f ps, nco worst %+.1f ps" [dict get $loop_worst acs] [dict get $loop_worst nco]]
puts [format "%-22s %6s %9s  %s" class count worst "worst path"]
set ranked [lsort -real -index 1 [lmap {class item} $classes { list $class [dict get $item slack] }]]
foreach entry $ranked {
  lassign $entry class slack
  set item [dict get $classes $class]
  puts [format "%-22s %6d %+9.1f  %s -> %s" $class [dict get $counts $class] $slack \
    [dict get $item start] [dict get $item end]]
}
puts "SLACK CLASSES DONE"
exit 0
