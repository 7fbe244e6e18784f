foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_joint_inputs $::env(JOINT)

set kind $::env(PATH_KIND)
report_worst_slack -$kind -digits 2
report_checks -path_delay $kind -sort_by_slack -group_path_count 1 -fields {slew cap input_pins} -digits 2
