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
