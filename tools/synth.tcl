# Run as: gatesyn tools/synth.tcl, with the variables that tools.mk exports.

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# LIBRARIES
# The first file sets the time unit (ps), so the SRAM views, in ns, come last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_128x64.lef

# CELL CHOICE
# Flip-flops are LVT plain DFFHQN, each with a same-polarity scan twin (SDFH)
# for the swap after the floorplan. The platform's bar on the smallest
# (xp) cells is kept so that synthesis and repair pick from the same set.
set_dont_use {
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* ICG*
  DFFHQN*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# REGISTERS
# Every register keeps its name and polarity, so that the layout can be
# proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Modules are optimised across their borders but their cells keep the module
# path in their names, for the lane bands of the floorplan and the counts.
set_keep_hierarchy -all -across

# DESIGN
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $reports/stages

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_module.txt
report_cell_usage -flat > $reports/cells_flat.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
report_memories > $reports/memories.txt
write_register_record -flat $reports/registers.tsv

write_netlist -flat -paths $netlist
