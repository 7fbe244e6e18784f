source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
set report $::env(STAGE_REPORT)
set stream [open $report w]
puts $stream "stage $::env(STAGE), parasitics from $parasitics"

# TIMING
foreach corner {slow fast} {
  puts $stream [format "setup %s worst %.1f tns %.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  puts $stream [format "hold %s worst %.1f tns %.1f" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach group {acs nco} {
  set path [lindex [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1] 0]
  puts $stream [format "group %s slack %.1f" $group [get_property $path slack]]
}

# HOLD BUFFERS
# A buffer counts as a hold buffer by the repair's name for it. Each scan
# input is traced back through buffers to the flop or port that drives it.
set block [ord::get_db_block]
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
}
set on_scan 0
set links_buffered 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set found 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    if {[string match hold* [$driver getName]]} { incr found }
    set net [[$driver findITerm A] getNet]
  }
  incr on_scan $found
  if {$found} { incr links_buffered }
}
puts $stream "hold buffers $hold, on scan links $on_scan, scan links with one or more $links_buffered"

# CELLS
set placed 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *TAP* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr placed
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $stream [format "placed cells %d, SLVT %d (%.1f%%)" $placed $slvt [expr {100.0 * $slvt / $placed}]]
close $stream
report_design_area >> $report
