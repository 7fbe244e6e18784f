# Commands of the synthesis, layout, equivalence and simulation tools. The flow's
# make include calls only the variables defined here.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 8

# SYNTHESIS
# Run with SYNTH_TOP, SYNTH_PARAMS, SYNTH_SOURCES, SYNTH_SDC, SYNTH_NETLIST and
# SYNTH_REPORTS exported by the caller.
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
# SYNTH_EFFORT (low, medium, high or max) is the synthesizer's effort; empty
# keeps its default, with which the released layouts were built.
SYNTH_EFFORT ?=
SYNTH_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
            EDA_NO_STAMP=1 gatesyn $(SYNTH_SCRIPT)

# LAYOUT
# The router takes OpenROAD's commands and Tcl, so the OpenROAD-flow-scripts
# make flow runs on it unchanged. Its databases are not readable by OpenROAD:
# layouts pass to the open tools as DEF.
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_RUN = $(LAYOUT_EXE) -threads $(TOOL_THREADS) -exit
# Sourced by the sessions that write the hand-off timing views.
LAYOUT_VIEW_SETTINGS := $(TOOLS_DIR)/view_settings.tcl
# Defines count_switching_delay, for the timing ECO of the 900 MHz grade.
LAYOUT_TIMER_SETTINGS := $(TOOLS_DIR)/timer_settings.tcl
# Sourced by the repair on global routes of release 1.5's layout.
LAYOUT_REPAIR_SETTINGS := $(TOOLS_DIR)/repair_settings.tcl

# EQUIVALENCE
# Run with EQUIV_DIR, EQUIV_NETLIST, EQUIV_TOP, EQUIV_PARAMS, EQUIV_SOURCES,
# EQUIV_LIBS and EQUIV_HINTS exported by the caller; the job is equiv.yaml.
EQUIV_RUN = EQUIV_THREADS=$(TOOL_THREADS) $(TOOLS_DIR)/equiv.sh

# SIMULATION
# Four-state simulation; exits 1 on $error or a failed assertion. FOURSTATE_RUN
# takes the file list and the bench's top module as its two arguments.
SIM_THREADS ?= 2
SIM_RUN = poppy sim
FOURSTATE_RUN = $(SIM_RUN) -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# The top-level bench in the same simulator: file list, top module, run name.
BENCH_SIM_RUN = $(SIM_RUN) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
                --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +test=$(3)
