# ==============================================================================
# zvt_flow.sdc  Implementation constraints: func with scan_en free
# ==============================================================================

# The flow builds and repairs the design under this file; sign-off judges it
# under zvt_func.sdc and zvt_shift.sdc.
source [file join $::env(ZVT_CONSTRAINTS) zvt_func.sdc]

# scan_en is held at 0 by case analysis in func, and repair leaves a constant
# net alone: its 10,900 loads then had no buffer tree at all (slew 92 ns at
# the clock tree stage). Freed here, the net gets its tree from repair, and
# the shift paths from one scan flop to the next get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en is static in each mode. Its timing to the scan flops and clock gates
# is judged in shift mode by sign-off (zvt_shift.sdc), so the flow times none
# of it against the 941 ps clock.
set_false_path -from [get_ports scan_en]

# scan_in is held at 0 by case analysis in func, so the flow gave its paths to
# the first flop of each chain no hold repair (shift mode missed hold there by
# 52 ps at SS). Freed here with the shift mode's hold budget.
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
