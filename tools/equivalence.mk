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

# Exit statuses of a run that read every input and proved no equivalence:
# 1 is a proven difference and 2 no answer. A netlist whose clock gates the
# tree has copied ends as 2 on any fault, since the copies no longer pair
# once a point differs. A refused input (3 to 5) never counts as detection.
EQUIV_UNPROVEN  = 1 2
