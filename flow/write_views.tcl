# LIBRARIES AND LAYOUT
# LIB_FILES holds one corner's libraries, or none for the abstract, netlist and
# parasitics, which need no timing.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ABSTRACT, NETLIST AND PARASITICS
if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

  # Taps, fill and decaps have no logic.
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
  }
  write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_FILE)

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
}

# TIMING VIEW
if {[info exists ::env(LIBERTY_FILE)]} {
  read_spef $::env(SPEF_FILE)
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
    source $::env(VIEW_SETTINGS)
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_FILE)

  # The model writer gives the area of the cells. A top places the block by
  # its outline, so the view takes the die box instead.
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set outline [format %.4f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
  set stream [open $::env(LIBERTY_FILE)]
  set text [read $stream]
  close $stream
  if {![regsub {(cell \("?bdm_top"?\) \{\s*area : )[0-9.]+;} $text "\\1$outline;" text]} {
    error "no area of bdm_top in $::env(LIBERTY_FILE)"
  }
  set stream [open $::env(LIBERTY_FILE) w]
  puts -nonewline $stream $text
  close $stream
  puts "area of bdm_top: $outline um2 (die box)"
}
