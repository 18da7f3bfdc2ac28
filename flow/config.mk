# ==============================================================================
# config.mk  OpenROAD-flow-scripts settings for zvt
# ==============================================================================

# The Makefile reruns a stage when the Design section or the stage's own
# section below changes, so each setting stands under the stage that reads it
# first.

ZVT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ZVT_FLOW := $(ZVT_ROOT)/flow

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME         = zvt
export DESIGN_NICKNAME     = zvt
export PLATFORM            = asap7

export VERILOG_FILES      ?= $(sort $(wildcard $(ZVT_ROOT)/rtl/*.sv))
export ZVT_CONSTRAINTS      = $(ZVT_ROOT)/constraints
export SDC_FILE           ?= $(ZVT_CONSTRAINTS)/zvt_flow.sdc

# The flow clears SDC_FILE after the floorplan; the tree stage reads this one
export ZVT_SDC             = $(SDC_FILE)

# Flops and clock buffers take the first flavour
export ASAP7_USE_VT        = LVT SLVT

# SRAMs
ZVT_FAKERAM_LEFS           = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ZVT_FAKERAM_LIBS           = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS    += $(ZVT_FAKERAM_LEFS)
export ADDITIONAL_LIBS    += $(ZVT_FAKERAM_LIBS)

# Synthesis maps at the slow corner; repair works on both. The fakeram views
# are typical only, so the same view serves both corners.
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ZVT_FAKERAM_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ZVT_FAKERAM_LIBS)

export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# Arithmetic is left to the flow's ABC script, which maps for delay, without
# the stock FAx1/HAxp5 adder map or the ABC pass inside Yosys's own script.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the synthesized area at 53% and 1.6:1, fixed at RTL freeze
# from the trial synthesis (7,036 um2 of cells, 7,022 um2 of SRAMs)
export ZVT_UTILIZATION        = 53
export ZVT_ASPECT             = 1.6
export ZVT_CORE_MARGIN        = 2.16
export DIE_AREA               = 0.000 0.000 210.276 133.110
export CORE_AREA              = 2.160 2.160 208.116 130.950

export PRE_FLOORPLAN_TCL      = $(ZVT_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(ZVT_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL    = $(ZVT_FLOW)/macros.tcl
export PDN_TCL                = $(ZVT_FLOW)/pdn.tcl

# Keep-out between the SRAMs and the rows, as the plan's 2 um gaps
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

# Routing layers; M8 and M9 carry supply only
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL   = $(ZVT_FLOW)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(ZVT_FLOW)/place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(ZVT_FLOW)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL  = $(ZVT_FLOW)/detail_place_post.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SRAM clock pins come off before the tree and go back on branch buffers
# after it (design review R12); clock wires are estimated on M5.
export PRE_CTS_TCL            = $(ZVT_FLOW)/cts_pre.tcl

# One buffer size for the whole tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Port budgets follow the built tree, so the SDC is read again after CTS
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ZVT_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10

# Repair aims 10 ps past zero: sign-off's extraction read -6.9 ps on a path
# that the repair at global routing left at +0.019 ps (T11)
export SETUP_SLACK_MARGIN     = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Sliced registers stay in their columns through the repairs after global
# routing
export PRE_GLOBAL_ROUTE_TCL   = $(ZVT_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(ZVT_FLOW)/grt_post.tcl

# Global routing derates M2 and M3, the layers that reach the cells' pins,
# more than the platform's 0.25, and the layers above less, so that fewer
# wires are left for the detailed router to fit between pins (T9: nine in
# ten of its violations stood on M2 and M3). Set in grt_pre.tcl, so that the
# placer's routability estimate is unchanged.
export ZVT_GRT_ADJUST         = M2 0.45 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.15

# The router writes its markers after every iteration, so that where the
# violations stand is known from the first one on
export DETAILED_ROUTE_ARGS    = -verbose 1 -drc_report_iter_step 1

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Timing fixes on the routed database (flow/eco.tcl), on parasitics extracted
# as sign-off extracts them; at 0, or with setup and hold met at both
# corners, the stage passes the routed database through unchanged
export ZVT_ECO                = 1

# Margins past zero in ps that a round repairs to: repair at global routing
# aimed 10 ps past zero and detailed routing took setup to +0.3 ps and func
# hold at FF to +1.2 ps (T12)
export ZVT_ECO_SETUP_MARGIN   = 5
export ZVT_ECO_HOLD_MARGIN    = 5

# A round's routing stops after this many iterations, and the stage fails
# if any violation is left
export ZVT_ECO_ROUTE_ITERATIONS = 12

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(ZVT_FLOW)/final_pre.tcl

# The kit's fakeram SRAMs have an abstract and no layout: the GDS holds each
# as an empty cell, which sign-off reads as a black box
export GDS_ALLOW_EMPTY        = fakeram_.*
