# ------------------------------------------------------------------------------
# equivalence.mk   Equivalence check command lines
# ------------------------------------------------------------------------------

EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 1800

# ------------------------------------------------------------------------------
# Reference (gatesyn)
# ------------------------------------------------------------------------------

# The reference is the RTL as synthesis reads it, so clock gates stand as
# the kit's ICG cells and the macros as boxes from their Liberty views. Ports
# that the netlist drives differently are left out with --remove-port.
EQUIV_REF_CMD   = gatesyn ref --top $(DESIGN_TOP) --threads $(EQUIV_THREADS) \
                  $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
                  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

# ------------------------------------------------------------------------------
# Proof (eqcheck)
# ------------------------------------------------------------------------------

EQUIV_VERSION   = eqcheck --version
EQUIV_JOB_CMD   = tclsh tools/eqcheck_job.tcl -top $(DESIGN_TOP) \
                  -liberty "$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
                  -clocks "$(EQUIV_CLOCKS)" -constants "$(EQUIV_CONSTANTS)" \
                  -remove_ports "$(EQUIV_REMOVED_PORTS)" \
                  -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET_S)
EQUIV_CMD       = eqcheck --config job.yaml

# The layout step reads the kit's clock gates as enables of their flip-flops.
EQUIV_ENABLES_JOB_CMD = $(EQUIV_JOB_CMD) -clock_gates as_enables

# Exit status of a proven difference, the only one that catches a bad case.
# No answer (2) and a refused input (3 to 5) never count as detection.
EQUIV_DIFFERENT       = 1
