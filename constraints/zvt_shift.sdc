# ==============================================================================
# zvt_shift.sdc  Scan shift mode constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every scan flop takes its chain input, clock gates held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the pins, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates and port electrical
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views exist only at the typical corner, so their arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 20 [get_ports {dec_data[*] dec_valid}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: streams, core reset and chains 0 to 6
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set core_inputs  [get_ports {cl_data[*] cl_valid seg_ready rst_n scan_in[0] scan_in[1] scan_in[2]
                             scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cl_ready seg_data[*] seg_valid dec_data[*] dec_valid scan_out[0]
                             scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max 4500 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4500 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ------------------------------------------------------------------------------
# ring_clk: ring ports, ring reset and chain 7
# ------------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_en ring_update ring_in ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out scan_out[7]}]

set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The only paths between the clocks are the request and acknowledge levels,
# each into a two-flop synchronizer, and the shadow register, which is stable
# whenever the core copies it. The bound keeps each wire within one core cycle.
# It names the clocks, not the flops, because the flow rebuilds every flop for
# scan, and an exception that names a rebuilt flop loses that end.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledge level, into a two-flop synchronizer
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
