# VITERBI SPACING
# The add-compare-select cells of the Viterbi detectors have the highest pin
# density of the die, and global routing found single M4 tracks missing over
# them. A site kept free on each side spreads them a little in legalization.
set viterbi [get_cells -quiet *.u_viterbi.*]
if {[llength $viterbi] == 0} {
  utl::error FLW 880 "no Viterbi detector cells found for their spacing"
}
set_placement_padding -instances $viterbi -left 1 -right 1
utl::info FLW 881 "[llength $viterbi] Viterbi detector cells spaced by one site"
