read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Taps and fill have no logic.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# EQUIVALENCE COPY
# The RTL ties scan_out low and the layout drives it from the chains, so the
# copy for the equivalence check has no scan outputs.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST_FILE)
