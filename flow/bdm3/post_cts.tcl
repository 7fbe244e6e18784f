# SCAN ORDER AND REPAIR AFTER THE TREE
# Release 1.1's hook orders SCAN_CHAINS_DSP + 1 chains, the ring chain last.
# Here two ring chains follow the 24 dsp_clk ones, so the hook runs with the
# count raised by one, which takes in the last chain, and it is put back after.
set dsp_chains $::env(SCAN_CHAINS_DSP)
set ::env(SCAN_CHAINS_DSP) [expr {$dsp_chains + $::env(SCAN_CHAINS_RING) - 1}]
source [file join [file dirname [info script]] .. post_cts.tcl]
set ::env(SCAN_CHAINS_DSP) $dsp_chains
