# ROUTING RESERVE
# M2 and M3 keep the platform's quarter of their tracks for pin access. The
# upper layers carry a third of their tracks at most, and their full reserve
# left single tracks of overflow over the Viterbi detectors, so they keep 15%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
