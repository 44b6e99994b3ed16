# ------------------------------------------------------------------------------
# sim.mk   Simulator command lines of the netlist checks
# ------------------------------------------------------------------------------

SIM_THREADS ?= 4
SIM_VERSION  = poppy --version

# ------------------------------------------------------------------------------
# Gate-level simulation (poppy, four-state)
# ------------------------------------------------------------------------------

# Zero delay: the specify blocks of the cell models are left out, and the
# netlist, which carries no time unit, takes the testbench's.
SIM_GATE_CMD = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps

# $(call sim_run,FILE_LIST,TOP): compile and run at once, exit 1 on $error
sim_run = $(SIM_GATE_CMD) -f $(1) --top $(2)

# $(call sim_include,DIR): line of a file list that adds an include folder
sim_include = +incdir+$(1)

# ------------------------------------------------------------------------------
# Workload run with counting cell models
# ------------------------------------------------------------------------------

# Cell model files are read as libraries, so that a module of the same name
# in the file list (a counting clock gate) replaces the kit's.
sim_library = $(foreach file,$(1),'-v $(file)')

# $(call sim_run_random,FILE_LIST,TOPS,SEED): the cell models' flip-flops
# start from values drawn with SEED
sim_run_random = $(SIM_GATE_CMD) -initreg random:$(3) -f $(1) $(addprefix --top ,$(2))
