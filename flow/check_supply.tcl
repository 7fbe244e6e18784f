source [file join [file dirname [info script]] common.tcl]

# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on a net of its own kind. Cells
# added since the grid (repair and tree buffers) are joined by the rules first.
global_connect
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName] ($kind)"
    }
  }
}
if {[llength $open]} {
  foreach pin [lrange $open 0 9] { utl::warn FLW 851 "supply pin $pin is not on a net of its kind" }
  utl::error FLW 852 "[llength $open] supply pins unconnected"
}

# GRID
# Each supply net's shapes must join its pins and every instance on it.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
utl::info FLW 850 "supply pins and grid connected"
