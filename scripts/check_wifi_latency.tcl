set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Liberty gives each cell's logic function, at any corner.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Either the routed DEF or a Verilog netlist.
set design $::env(DESIGN)
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_verilog $design
  link_design bdm_top
}
set block [ord::get_db_block]

# CELL FUNCTIONS
# {kind expression} for an output pin: comb with a Tcl expression over the
# input pins, reg with one over IQ and IQN, or other (macros, clock gates).
proc output_function {master pin} {
  global functions
  if {[info exists functions($master/$pin)]} { return $functions($master/$pin) }
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  set text [expr {$lib_pin eq "" ? "" : [$lib_pin function]}]
  regsub -all {[A-Za-z_]\w*} $text {$in(&)} expression
  set expression [string map {* && + ||} $expression]
  if {$text eq ""} {
    set result [list other {}]
  } elseif {[regexp {\mIQN?\M} $text]} {
    set result [list reg $expression]
  } else {
    set result [list comb $expression]
  }
  set functions($master/$pin) $result
  return $result
}

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [lindex [output_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]] 0] eq "reg"} { return 1 }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# LOGIC CONES
# Leaves of a net's cone are input ports (port:NAME) and register states
# (reg:NAME). wide counts the cells with more than one input.
proc cone {net {depth 0}} {
  if {$depth > 64} { error "cone of [$net getName] deeper than 64 cells" }
  set result {leaves {} wide 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set result leaves port:[$bterm getName] 1
      return $result
    }
  }
  set pin [driver $net]
  if {$pin eq ""} { error "net [$net getName] has no driver" }
  set inst [$pin getInst]
  lassign [output_function [[$inst getMaster] getName] [[$pin getMTerm] getName]] kind expression
  if {$kind eq "reg"} {
    dict set result leaves reg:[$inst getName] 1
    return $result
  }
  if {$kind eq "other"} { error "net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), which has no logic function" }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string first "\$in([[$iterm getMTerm] getName])" $expression] < 0} continue
    incr inputs
    set inner [cone [$iterm getNet] [expr {$depth + 1}]]
    dict for {leaf one} [dict get $inner leaves] { dict set result leaves $leaf 1 }
    dict incr result wide [dict get $inner wide]
  }
  if {$inputs > 1} { dict incr result wide }
  return $result
}

# Value of a net for given leaf values.
proc value {net values} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [dict get $values port:[$bterm getName]] }
  }
  set pin [driver $net]
  set inst [$pin getInst]
  lassign [output_function [[$inst getMaster] getName] [[$pin getMTerm] getName]] kind expression
  if {$kind eq "reg"} {
    set state [dict get $values reg:[$inst getName]]
    array set in [list IQ $state IQN [expr {!$state}]]
  } else {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [string first "\$in($name)" $expression] >= 0} { set in($name) [value [$iterm getNet] $values] }
    }
  }
  return [expr $expression]
}

# Registers whose D input lies in the fan-out of the nets, through logic only.
proc registers_loaded {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return [dict values $found]
}

# Empty if the register's D equals source whenever enable is 1, whatever the
# other leaves hold; else the reason.
proc loads {register source enable} {
  set net [[$register findITerm D] getNet]
  set leaves [dict keys [dict get [cone $net] leaves]]
  set allowed [list $source reg:[$register getName]]
  if {$enable ne ""} { lappend allowed $enable }
  foreach leaf $leaves {
    if {$leaf ni $allowed} { return "D of [$register getName] also depends on $leaf" }
  }
  if {$source ni $leaves} { return "D of [$register getName] does not depend on $source" }
  set free {}
  foreach leaf $leaves {
    if {$leaf ne $enable} { lappend free $leaf }
  }
  for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
    set values {}
    set position 0
    foreach leaf $free {
      dict set values $leaf [expr {($pattern >> $position) & 1}]
      incr position
    }
    if {$enable ne ""} { dict set values $enable 1 }
    if {[value $net $values] != [dict get $values $source]} { return "D of [$register getName] differs from $source" }
  }
  return ""
}

# The one register among the candidates that loads source, or a reason.
proc stage {candidates source enable exclude} {
  set passed {}
  set reasons {}
  foreach register $candidates {
    if {[$register getName] eq $exclude} continue
    set reason [loads $register $source $enable]
    if {$reason eq ""} { lappend passed $register } else { lappend reasons $reason }
  }
  if {[llength $passed] == 1} { return [list [lindex $passed 0] ""] }
  if {[llength $passed] > 1} { return [list "" "[llength $passed] registers load $source"] }
  return [list "" [expr {[llength $reasons] ? [lindex $reasons 0] : "no register loads $source"}]]
}

# WI-FI LATENCY
# Each bit of wifi_in_* reaches its wifi_out_* bit through exactly two
# registers. A stage register's D must equal its source while the load enable
# is set (wifi_in_valid for stage 1, the stage-1 valid register for stage 2),
# whatever else it holds, and depend on nothing else; the output port must
# follow the stage-2 register through buffers and inverters only. Value
# equality covers the polarity. The valid has no enable and goes first,
# because its stage-1 register enables stage 2 of the data bits.
set faults {}
set first {}
set second {}
set valid_stage1 ""
set bits 192
for {set bit 0} {$bit < 192} {incr bit} { lappend bits $bit }
foreach bit $bits {
  set in_name [expr {$bit < 192 ? "wifi_in_data\[$bit\]" : "wifi_in_valid"}]
  set out_name [expr {$bit < 192 ? "wifi_out_data\[$bit\]" : "wifi_out_valid"}]
  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend faults "$in_name or $out_name missing"
    continue
  }
  if {[catch {
    set enable [expr {$bit < 192 ? "port:wifi_in_valid" : ""}]
    lassign [stage [registers_loaded [list [$in_port getNet]]] port:$in_name $enable ""] stage1 reason
    if {$stage1 eq ""} { error "stage 1: $reason" }
    if {$bit == 192} { set valid_stage1 reg:[$stage1 getName] }

    set outputs {}
    foreach iterm [$stage1 getITerms] {
      if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] }
    }
    set enable [expr {$bit < 192 ? $valid_stage1 : ""}]
    lassign [stage [registers_loaded $outputs] reg:[$stage1 getName] $enable [$stage1 getName]] stage2 reason
    if {$stage2 eq ""} { error "stage 2: $reason" }

    set out_cone [cone [$out_port getNet]]
    if {[dict keys [dict get $out_cone leaves]] ne [list reg:[$stage2 getName]] || [dict get $out_cone wide]} {
      error "$out_name is not driven from [$stage2 getName] through buffers and inverters only"
    }
    foreach state {0 1} {
      if {[value [$out_port getNet] [list reg:[$stage2 getName] $state]] != $state} { error "$out_name is inverted from [$stage2 getName]" }
    }
    dict set first [$stage1 getName] $bit
    dict set second [$stage2 getName] $bit
  } message]} {
    lappend faults "bit $bit: $message"
  }
}
set registers [concat [dict keys $first] [dict keys $second]]
if {[llength [lsort -unique $registers]] != [llength $registers]} { lappend faults "a register serves both stages" }
set ok [expr {[llength $faults] == 0 && [dict size $first] == 193 && [dict size $second] == 193}]
set detail [expr {$ok ? "193 bits of [file tail $design] pass through exactly two registers (193 in each stage), output polarity even" : "[llength $faults] faults: [join [lrange $faults 0 2] {; }]"}]
puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] wifi_latency $detail]

puts [expr {$ok ? "TARGET CHECK PASSED" : "TARGET CHECK FAILED"}]
exit [expr {$ok ? 0 : 1}]
