# Release 1.1's die and core, taken as given, so that the grade drops into
# the same die plan. They are never derived from the grade's synthesis.
export DIE_AREA = 0 0 238.464 149.040
export CORE_AREA = 3.456 2.160 235.008 146.880
