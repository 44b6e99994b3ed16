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
