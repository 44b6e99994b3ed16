# ------------------------------------------------------------------------------
# settings.tcl   Clock tree settings of the release 2.0 line
# ------------------------------------------------------------------------------

# Inferred gates take the smallest of these sizes that meets the clock slew
# aim at their registers.
set inferred_gate_cells {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
