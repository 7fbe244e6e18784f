# The derivative's die and core, fixed at its first synthesis (layout D3) and
# taken as given, since the outline never grows. Release 1.4's function,
# synthesized alone, would round to one more block of rows.
export DIE_AREA = 0 0 290.304 181.440
export CORE_AREA = 3.456 2.160 286.848 179.280
