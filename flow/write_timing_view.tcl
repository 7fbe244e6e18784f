# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# TIMING VIEW
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_FILE)

# The model writer gives the area of the cells. A top places the block by
# its outline, so the view takes the die box instead. OpenROAD writes the
# area without its semicolon, and the line is written again with one.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set outline [format %.4f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
set stream [open $::env(LIBERTY_FILE)]
set text [read $stream]
close $stream
if {![regsub {(cell \("?bdm_top"?\) \{\s*area : )[0-9.]+ *;?} $text "\\1$outline;" text]} {
  error "no area of bdm_top in $::env(LIBERTY_FILE)"
}
set stream [open $::env(LIBERTY_FILE) w]
puts -nonewline $stream $text
close $stream
puts "area of bdm_top: $outline um2 (die box)"
