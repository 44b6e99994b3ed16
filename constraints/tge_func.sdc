# ------------------------------------------------------------------------------
# tge_func.sdc   Functional mode constraints of tge
# ------------------------------------------------------------------------------
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set main_period     690
set register_period 4000

create_clock -name clk     -period $main_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and transitions
# ------------------------------------------------------------------------------

set data_inputs [get_ports -quiet {in_valid in_start in_tag* in_data* reg_req reg_write reg_addr* reg_wdata* scan_in* rst_n reg_rst_n test_mode scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_load 2.0 [all_outputs]

set_max_transition 120 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# ------------------------------------------------------------------------------
# Main clock: west sample stream
# ------------------------------------------------------------------------------

set main_reference [at_mean_arrival clk]

set stream_inputs [get_ports {in_valid in_start in_tag* in_data*}]
set_input_delay {*}$main_reference -max 310 $stream_inputs
set_input_delay {*}$main_reference -min 0   $stream_inputs

# The grant leaves on the input edge and shares the output stream's budget.
set_output_delay {*}$main_reference -max 275 [get_ports in_grant]
set_output_delay {*}$main_reference -min 0   [get_ports in_grant]

# ------------------------------------------------------------------------------
# Main clock: east output stream
# ------------------------------------------------------------------------------

set stream_outputs [get_ports {out_valid out_start out_tag* out_data*}]
set_output_delay {*}$main_reference -max 275 $stream_outputs
set_output_delay {*}$main_reference -min 0   $stream_outputs

# ------------------------------------------------------------------------------
# Register clock: north register port
# ------------------------------------------------------------------------------

set register_reference [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_reference -max 2000 $register_inputs
set_input_delay {*}$register_reference -min 0    $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_reference -max 2000 $register_outputs
set_output_delay {*}$register_reference -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chain 15 runs on reg_clk and the others on clk, so each port counts from
# its own chain's clock.
set main_scan_inputs  [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set main_scan_outputs [get_ports -quiet {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$main_reference     -max 310  $main_scan_inputs
set_input_delay  {*}$main_reference     -min 0    $main_scan_inputs
set_output_delay {*}$main_reference     -max 275  $main_scan_outputs
set_output_delay {*}$main_reference     -min 0    $main_scan_outputs
set_input_delay  {*}$register_reference -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$register_reference -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$register_reference -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_reference -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset port feeds a two-stage synchronizer in its own domain (and the
# reset pipeline directly under test_mode). The bound keeps the wire to the
# first stage short, and hold has no meaning for an asynchronous input.
set_max_delay $main_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------

# The register handshake passes toggles through synchronizers and holds its
# address, data and read data stable while they cross. One main clock period
# bounds the skew between the held bits and their toggle, and hold is not
# checked because the clocks are asynchronous.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay $main_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# End-of-life derates
# ------------------------------------------------------------------------------

# Written at build time from the installed kit by constraints/eol_derate.tcl.
source build/constraints/eol_derate.sdc
