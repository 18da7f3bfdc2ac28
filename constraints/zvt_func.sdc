# ==============================================================================
# zvt_func.sdc  Functional mode constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 941   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in circuit
set_case_analysis 0 [get_ports test_mode]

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
# clk: cluster, segment and decision ports
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 380 [get_ports {cl_data[*] cl_valid seg_ready}]
set_input_delay  {*}$core_clock -min 0   [get_ports {cl_data[*] cl_valid seg_ready}]
set_output_delay {*}$core_clock -max 380 [get_ports {cl_ready seg_data[*] seg_valid}]
set_output_delay {*}$core_clock -min 0   [get_ports {cl_ready seg_data[*] seg_valid}]
set_output_delay {*}$core_clock -max 470 [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core_clock -min 0   [get_ports {dec_data[*] dec_valid}]

# ------------------------------------------------------------------------------
# ring_clk: configuration ring ports
# ------------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 4500 [get_ports {ring_en ring_update ring_in}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_en ring_update ring_in}]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 6 on clk, chain 7 on ring_clk

# scan_in is held at 0 outside shift, where no flop takes it anyway. A false
# path would leave the ports without a delay and the first flop of each chain
# unconstrained, and the limits give scan ports no budget in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

set_output_delay {*}$core_clock 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_clock 0 [get_ports {scan_out[7]}]

# scan_out carries nothing in functional mode; its budget holds in shift mode only
set_false_path -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# A reset has no budget, and its zero delay only starts the bound below at the pin
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# rst_n is asynchronous to clk and meets only its synchronizer's first stage,
# so it gets a bound instead of a budget, and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.stage1*/D}]
# rst_n: no hold check into the synchronizer, see above
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to ring_clk and meets only its synchronizer's
# first stage, so it gets a bound instead of a budget, and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset.stage1*/D}]
# ring_rst_n: no hold check into the synchronizer, see above
set_false_path -hold -from [get_ports ring_rst_n]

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
