# ==============================================================================
# zvt_flow.sdc  Implementation constraints: both modes' paths under one file
# ==============================================================================

# The flow builds and repairs the design under this file; sign-off judges it
# under zvt_func.sdc and zvt_shift.sdc. Every path that either mode times is
# timed here with the tighter budget of the two, so that the repairs of
# placement, clock tree and routing cover both modes.
#
# What differs between the two mode files, and how each item is covered here
# (func is read first and is the base):
#
#   item                 func                      shift                      here
#   -------------------  ------------------------  -------------------------  ---------------------------
#   clk period           941 ps                    10,000 ps                  func (tighter setup; hold
#                                                                             does not depend on period)
#   scan_en              case 0                    case 1                     free; static in each mode,
#                                                                             timed in neither
#   test_mode            case 0: synchronizer      case 1: reset pins pass    free: both inputs of each
#                        outputs reach the logic   straight to the logic      reset mux timed; static
#   rst_n, ring_rst_n    0 ps; 941 ps bound to     -max 4500, -min 0, to      func's 0 ps and bound; hold
#                        stage1 only; no hold      stage1 and, past the       restored (shift's -min 0);
#                                                  synchronizer, every reset  bypass setup at 941 ps from
#                                                  load                       0 ps, tighter than shift
#   scan_in[*]           case 0                    -max 4500, -min 0          -max 0, -min 0: shift's hold,
#                                                                             setup tighter
#   scan_out[*]          false path                -max 4500, -min 0          func's 0 ps, false path
#                                                                             removed: shift's hold, setup
#                                                                             tighter
#   stream, decision     -max 380/470, -min 0      -max 4500, -min 0          func (tighter max, same min)
#   ring ports           -max 4500, -min 0         -max 4500, -min 0          same in both
#   clk <-> ring_clk     941 ps bounds, no hold    941 ps bounds, no hold     same in both
#
# Clock gates are held open in shift (scan_en on their SE pins); with scan_en
# free here they pass the clock in both of its states, so every register
# behind them is timed.
source [file join $::env(ZVT_CONSTRAINTS) zvt_func.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en is held at 0 by case analysis in func, and repair leaves a constant
# net alone: its 10,900 loads then had no buffer tree at all (slew 92 ns at
# the clock tree stage). Freed here, the net gets its tree from repair, and
# the shift paths from one scan flop to the next get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en is static in each mode (case analysis in both mode files), so
# neither mode times paths from it; nor does the flow against the 941 ps clock.
set_false_path -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Test mode and the reset pins
# ------------------------------------------------------------------------------

# test_mode selects, in each reset synchronizer, between its last stage (func)
# and the reset pin itself (shift). Freed here, both inputs of the select are
# timed, so the repairs see the shift-mode paths from rst_n and ring_rst_n to
# every register that they reset, beside the func paths from the
# synchronizers.
unset_case_analysis [get_ports test_mode]

# test_mode is static in each mode (case analysis in both mode files), so
# neither mode times paths from it; nor does the flow.
set_false_path -from [get_ports test_mode]

# func leaves the reset pins without a hold check (asynchronous to the clock);
# shift times them as inputs with -min 0 (func's 0 ps input delay here). The
# hold check is restored, so that hold repair covers the pins' paths to the
# synchronizers' first stages and, past them, to every reset load (T12 missed
# hold in shift by 17.6 ps at SS on the first stages, whose paths the flow
# had never timed for hold).
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# scan_in is held at 0 by case analysis in func. Freed here with shift's hold
# budget (-min 0) and a setup budget of 0 ps against the 941 ps clock, tighter
# than shift's 4,500 ps of 10,000 (shift missed hold here by 52 ps at SS in
# T11, when the flow held the ports constant).
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_clock -max 0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]

# scan_out carries nothing in func, which false-paths it. Timed here with
# func's output delay of 0 ps: shift's hold budget (-min 0), and a setup
# budget tighter than shift's 4,500 ps of 10,000.
unset_path_exceptions -to [get_ports {scan_out[*]}]
