source [file join [file dirname [info script]] pre_cts.tcl]

# CLOCK GATES
# The gated branches are the deepest in the tree, so the gate's own delay
# sets the latency that every other branch is balanced to. The wrapper
# instantiates the RVT gate; its LVT twin has the same footprint and is the
# tree's flavour, as the plan gives the clock buffers. On one trial netlist
# of release 1.6 the RVT gate put the port registers 16.7 ps later at SS than
# release 1.1's and the LVT gate 2.8 ps earlier.
set lvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $lvt_gate
    incr swapped
  }
}
if {$swapped == 0} {
  utl::error FLW 839 "no RVT clock gate found to swap"
}
utl::info FLW 838 "clock gates swapped to LVT: $swapped"
