# SCAN SHIFT SIMULATION
# The routed netlist in the four-state simulator, with the file list and the
# bench's top module as the two arguments. Each build thread adds about 1.5 GB
# at 113,000 cells: two threads took 14 s and 5.5 GB at the peak, four took
# 11 s and 8.6 GB.
SCAN_SIM_THREADS := 2
SCAN_SIM_RUN = $(SIM_RUN) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
               --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS)
