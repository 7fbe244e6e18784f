# CLOCK ROOT DELAY
# The chip balances its tree to release 1.1's port-register clock, and the
# tree builder's latency moves in steps of a level with the placement. One
# buffer between the clock port and the root of the dsp_clk tree delays
# every sink alike, so it moves the port registers onto release 1.1's clock
# without changing any skew inside the block. The cell is chosen in the
# flow settings from the target check of the layout (BDM_ROOT_DELAY_CELL).
set clock_net [get_nets -of_objects [get_ports dsp_clk]]
set root_delay [insert_buffer -net $clock_net -buffer_cell $::env(BDM_ROOT_DELAY_CELL) \
                  -buffer_name clkroot_delay -net_name clkroot_delay_net]
utl::info FLW 845 "dsp_clk root delayed by [get_property $root_delay ref_name]"
detailed_placement

source [file join [file dirname [info script]] post_cts.tcl]
