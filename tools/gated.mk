# ------------------------------------------------------------------------------
# gated.mk   Tool command lines of the release 2.0 line
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Synthesis with inferred clock gates (gatesyn)
# ------------------------------------------------------------------------------

# Each inferred gate drives its registers without a tree behind it. At 24
# registers an ICGx5 beside them left 750 of 915 gates over the 40 ps slew
# aim at SS (trial tree g2), so a group is at most 16.
SYNTH_GATED_CMD      = gatesyn tools/synth_gated.tcl
SYNTH_GATE_CELL      = ICGx3_ASAP7_75t_L
SYNTH_GATE_MIN_BITS  = 8
SYNTH_GATE_MAX_BITS  = 16
