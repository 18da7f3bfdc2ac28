# ==============================================================================
# Makefile  Yambio-ZVT build from RTL to layout
# ==============================================================================

# A stage reruns only when the hash of its inputs differs from its stamp,
# because a checkout gives every file a new date.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   := 8
# Detailed routing is most of the run and nothing else runs beside it
ROUTE_CORES := 12
RTL         ?= $(sort $(wildcard rtl/*.sv))

# Scan insertion is left out (ZVT_SCAN=0) only for a trial on a partial netlist
ZVT_SCAN    ?= 1

BUILD       := build/flow
WORK_HOME   := $(CURDIR)/$(BUILD)
RESULTS     := $(BUILD)/results/asap7/zvt/base
STAMPS      := $(BUILD)/stamps

SDC_FUNC    := constraints/zvt_func.sdc
SDC_FLOW    := constraints/zvt_flow.sdc

# ------------------------------------------------------------------------------
# Cells barred from mapping and repair
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQNx* for the swap to SDFH*.
# The platform's config overwrites DONT_USE_CELLS, so it goes on the command line.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# From the clock tree on, hold repair may take the HB delay cells, which the
# xp pattern above bars; one HB cell holds as long as several BUFx2.
DONT_USE_LATE  := *x1p*_ASAP7* DFFHQx4* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*

# Synthesis maps neither scan flops nor clock gates, and LVT alone. Repair may
# then size the swapped scan flops and the clock gates, and take SLVT.
DONT_USE_SYNTH := $(DONT_USE) SDF* ICG* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(abspath $(RTL))" \
       ZVT_SCAN=$(ZVT_SCAN)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

TOOLS_VERSION = yosys -V; openroad -version

SYNTH_INPUTS     = $(RTL)
FLOORPLAN_INPUTS = $(SDC_FLOW) $(SDC_FUNC) flow/floorplan.tcl flow/floorplan_post.tcl flow/pins.tcl \
                   flow/macros.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS     = flow/place_pre.tcl flow/place_post.tcl flow/detail_place_pre.tcl \
                   flow/detail_place_post.tcl flow/slices.tcl \
                   $(wildcard flow/scan_stitch.tcl)
CTS_INPUTS       = flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clock.tcl flow/clock_report.tcl \
                   flow/slices.tcl flow/hold_mend.tcl $(SDC_FLOW) $(SDC_FUNC)
ROUTE_INPUTS     = flow/grt_pre.tcl flow/grt_post.tcl flow/hold_mend.tcl flow/slices.tcl
ECO_INPUTS       = flow/eco.tcl flow/slices.tcl flow/hold_mend.tcl $(SDC_FLOW) $(SDC_FUNC)
FINAL_INPUTS     = flow/final_pre.tcl

# One section of flow/config.mk and the Design section, less comments and spacing
config_section = awk -v want='$(1)' \
  '/^\# ----------+$$/ { rule = 1; next } \
   rule && /^\# [A-Z]/ { section = substr($$0, 3); rule = 0; next } \
   { rule = 0 } \
   /^\#/ || NF == 0 { next } \
   section == "" || section == "Design" || section == want { $$1 = $$1; print }' flow/config.mk

# $(1) stage, $(2) config section, $(3) stage before, $(4) input files, $(5) ORFS targets,
# $(6) database, $(7) cells barred, $(8) commands run ahead of ORFS
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$( { $(TOOLS_VERSION); \
	            $(call config_section,$(2)); \
	            echo 'DONT_USE_CELLS=$(7) ZVT_SCAN=$(ZVT_SCAN)'; \
	            for file in $(4); do echo "== $$file"; cat "$$file"; done; \
	            $(if $(3),cat $(STAMPS)/$(3);) } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(STAMPS)/$(1) ] && [ -f $(RESULTS)/$(6) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(RESULTS)/$(6) kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  $(8) \
	  $(ORFS) DONT_USE_CELLS='$(7)' $(5) > $(BUILD)/$(1).log 2>&1 \
	    || { tail -n 40 $(BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
	  echo "$$hash" > $(STAMPS)/$(1); \
	  echo "$(1) $$minutes min $$(date -u +%FT%TZ)" >> $(BUILD)/times.txt; \
	  echo "$(1): done in $$minutes min, $(RESULTS)/$(6)"; \
	fi
endef

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan gplace place cts route eco final

synth:
	@test -n "$(RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	$(call run_stage,synth,Synthesis,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb,$(DONT_USE_SYNTH),)

# The synthesized database carries the SDC, so the SDC is loaded into it again here
# instead of rerunning Yosys for a constraint change.
floorplan: synth
	$(call run_stage,floorplan,Floorplan,synth,$(FLOORPLAN_INPUTS),do-1_synth do-floorplan,2_floorplan.odb,$(DONT_USE),cp $(SDC_FLOW) $(RESULTS)/1_2_yosys.sdc &&)

place: floorplan
	$(call run_stage,place,Placement,floorplan,$(PLACE_INPUTS),do-place,3_place.odb,$(DONT_USE),)

# CI's placement: the flow through global placement only, as the requirements
# run it, into the same results folder (the place stage runs these steps again)
gplace: floorplan
	$(call run_stage,gplace,Placement,floorplan,$(PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb,$(DONT_USE),)

cts: place
	$(call run_stage,cts,Clock tree,place,$(CTS_INPUTS),do-cts,4_cts.odb,$(DONT_USE_LATE),)

route: cts
	$(call run_stage,route,Routing,cts,$(ROUTE_INPUTS),NUM_CORES=$(ROUTE_CORES) do-route,5_route.odb,$(DONT_USE_LATE),rm -f $(RESULTS)/5_route_preeco.odb &&)

# The ECO starts from the routed database as the route stage wrote it, kept as
# 5_route_preeco.odb, and writes 5_route.odb for the finishing stage.
eco: route
	$(call run_stage,eco,ECO,route,$(ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,5_route.odb,$(DONT_USE_LATE),{ [ -f $(RESULTS)/5_route_preeco.odb ] || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_preeco.odb; } &&)

final: eco
	$(call run_stage,final,Finishing,eco,$(FINAL_INPUTS),do-finish do-gds,6_final.gds,$(DONT_USE_LATE),)

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, from the tools' own reports.
.PHONY: place-check
place-check: gplace
	@mkdir -p $(BUILD)/check
	@slow="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	fast="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"; \
	status=0; \
	for mode in func shift; do \
	  log=$(BUILD)/check/place_check_$$mode.log; \
	  ZVT_ODB=$(RESULTS)/$(CHECK_DB) ZVT_MODE=$$mode ZVT_SDC=constraints/zvt_$$mode.sdc \
	  ZVT_SLOW_LIBS="$$slow" ZVT_FAST_LIBS="$$fast" \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/place_check.tcl > $$log 2>&1 || status=1; \
	  awk '/^FAIL/ { shown = 1; print; next } shown && /^  / { print; next } { shown = 0 } /^place-check/' $$log; \
	  grep -q '^place-check' $$log || { echo "place-check: $$mode did not run, see $$log"; status=1; }; \
	done; \
	exit $$status

# Layout pictures for review: floorplan and placement, or the finished layout
PICTURE_STAGES ?= 2_floorplan 3_3_place_gp 3_place

.PHONY: pictures pictures-final
pictures-final: final
	@$(MAKE) --no-print-directory pictures-only PICTURE_STAGES=6_final

pictures: place
	@$(MAKE) --no-print-directory pictures-only

.PHONY: pictures-only
pictures-only:
	@mkdir -p $(BUILD)/pictures
	@for stage in $(PICTURE_STAGES); do \
	  ( cd $(BUILD)/pictures && \
	    ZVT_DATABASE=$(CURDIR)/$(RESULTS)/$$stage.odb ZVT_PICTURE=$$stage QT_QPA_PLATFORM=offscreen \
	      openroad -no_splash -gui -exit $(CURDIR)/flow/pictures.tcl > $$stage.log 2>&1 ) \
	    || { echo "pictures: $$stage failed, see $(BUILD)/pictures/$$stage.log"; exit 1; }; \
	done; \
	ls $(BUILD)/pictures/*.png

# SRAM clock pins and register arrivals of the final database at each corner
# (design review R12), one corner a session
.PHONY: clock-final
clock-final:
	@mkdir -p $(BUILD)/clock
	@for corner in slow fast; do \
	  libs="$$($(ORFS) print-$${corner^^}_LIB_FILES | sed -n "s/^$${corner^^}_LIB_FILES: //p")"; \
	  ZVT_CORNER=$$corner ZVT_LIBS="$$libs" ZVT_ODB=$(RESULTS)/6_final.odb ZVT_SPEF=$(RESULTS)/6_final.spef \
	  ZVT_CLOCK_REPORT=$(BUILD)/clock/6_final_$$corner.rpt \
	    openroad -no_splash -threads 4 -exit scripts/clock_final.tcl > $(BUILD)/clock/$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/clock/$$corner.log; echo "clock-final: $$corner failed"; exit 1; }; \
	  cat $(BUILD)/clock/6_final_$$corner.rpt; \
	done

# The flow's own timing of the final database, one mode and corner a session,
# on the finishing stage's extraction (runs/closure.rst compares it with
# sign-off's)
FLOW_TIMING_MODES := func shift flow

.PHONY: flow-timing
flow-timing:
	@mkdir -p $(BUILD)/timing
	@status=0; \
	for corner in slow fast; do \
	  libs="$$($(ORFS) print-$${corner^^}_LIB_FILES | sed -n "s/^$${corner^^}_LIB_FILES: //p")"; \
	  for mode in $(FLOW_TIMING_MODES); do \
	    ZVT_MODE=$$mode ZVT_CORNER=$$corner ZVT_LIBS="$$libs" ZVT_ODB=$(RESULTS)/6_final.odb \
	    ZVT_SPEF=$(RESULTS)/6_final.spef ZVT_SDC=constraints/zvt_$$mode.sdc ZVT_CONSTRAINTS=$(CURDIR)/constraints \
	    ZVT_REPORT=$(BUILD)/timing/$${mode}_$$corner.rpt \
	      openroad -no_splash -threads 2 -exit scripts/flow_timing.tcl > $(BUILD)/timing/$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in slow fast; do for mode in $(FLOW_TIMING_MODES); do \
	  head -n 1 $(BUILD)/timing/$${mode}_$$corner.rpt 2>/dev/null | grep '^flow_timing' \
	    || { echo "flow-timing: $$mode $$corner gave no figures, see $(BUILD)/timing/$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

# Cell area and signal pins per 10 um square of a database (ZVT_ODB)
.PHONY: density-map
density-map:
	openroad -no_splash -threads 1 -exit scripts/density_map.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Bench, own checks and continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/zvt.toml
# CI's checks of the floorplan, the constraints and the early sign-off read the
# globally placed database
CHECK_DB       := 3_3_place_gp.odb
SIGNOFF_JOBS   := 4
FLOORPLAN_RUN   = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

.PHONY: cases bench mutants coverage startup-random startup-random-fault check-floorplan \
        check-floorplan-fault early ci

# The committed cases must equal what the model generates now
cases:
	python3 model/zvt_model.py --selftest
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)
	python3 model/gen_cases.py --out $(BUILD)/cases > $(BUILD)/cases.log
	diff -r tests/cases $(BUILD)/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# RTL assertions from random register starts, over ZVT_STARTUP_SEEDS seeds
startup-random:
	ZVT_OWN_DIR=$(OWN) scripts/startup_random.sh guarded

# The same run must fail with the assertions on from time 0, before reset is
# known
startup-random-fault:
	@mkdir -p $(OWN_FAULTS)
	@if ZVT_OWN_DIR=$(OWN) scripts/startup_random.sh unguarded > $(OWN_FAULTS)/startup_random.log 2>&1; then \
	  cat $(OWN_FAULTS)/startup_random.log; \
	  echo "startup-random-fault: the check passed with assertions on from time 0"; exit 1; \
	fi
	@grep -E '^FAIL +startup_random +unguarded, .*, [1-9][0-9]* with a failed assertion' $(OWN_FAULTS)/startup_random.log \
	  || { echo "startup-random-fault: no assertion failure, see $(OWN_FAULTS)/startup_random.log"; exit 1; }

check-floorplan: gplace
	ZVT_ODB=$(CURDIR)/$(RESULTS)/$(CHECK_DB) $(FLOORPLAN_RUN)

# The floorplan check must fail on a copy of the database with one SRAM mirrored
check-floorplan-fault: gplace
	@mkdir -p $(BUILD)/fault
	cp $(RESULTS)/$(CHECK_DB) $(BUILD)/fault/$(CHECK_DB)
	ZVT_ODB=$(BUILD)/fault/$(CHECK_DB) openroad -no_splash -threads $(NUM_CORES) -exit tests/faults/mirror_sram.tcl
	@if ZVT_ODB=$(CURDIR)/$(BUILD)/fault/$(CHECK_DB) $(FLOORPLAN_RUN) > $(BUILD)/fault/check.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a mirrored SRAM"; exit 1; \
	fi
	@grep 'FAIL  macro_orientation' $(BUILD)/fault/check.log \
	  || { echo "check-floorplan-fault: no orientation failure, see $(BUILD)/fault/check.log"; exit 1; }

early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/$(CHECK_DB) -j $(SIGNOFF_JOBS) --out build/signoff/early

ci: cases bench eco-peak-bench mutants coverage startup-random startup-random-fault place-check check-floorplan \
    check-floorplan-fault early

# ------------------------------------------------------------------------------
# Own checks on a flow database (ZVT_ODB, default the placed one)
# ------------------------------------------------------------------------------

.PHONY: check-slvt check-slices check-scan check-reset check-spare

check-slvt:
	openroad -no_splash -threads 4 -exit scripts/slvt_share.tcl

check-slices:
	openroad -no_splash -threads 4 -exit scripts/slice_displacement.tcl

check-scan:
	scripts/scan_shift.sh

check-reset:
	scripts/reset_xcheck.sh

# Release 1.2's database unless ZVT_ODB names another
check-spare:
	$(OWN_TCL) scripts/spare_coverage.tcl

# ------------------------------------------------------------------------------
# Own checks on the final database, and sign-off
# ------------------------------------------------------------------------------

# The own checks judge ZVT_ODB, the final database unless one is given, and
# starting utilization on the floorplan. Work, logs and results go to OWN.
# OWN_SPARE=1 adds the spare coverage check, for release 1.2's database.
OWN           ?= build/own
OWN_ODB        = $(or $(ZVT_ODB),$(RESULTS)/6_final.odb)
OWN_FLOORPLAN  = $(or $(ZVT_FLOORPLAN_ODB),$(RESULTS)/2_floorplan.odb)
OWN_TCL        = openroad -no_splash -threads 4 -exit
OWN_FAULTS     = $(OWN)/fault
OWN_SPARE_ODB  = $(or $(ZVT_SPARE_ODB),build/spare/flow/results/asap7/zvt/base/6_final.odb)
SIGNOFF_OUT   := build/signoff/zvt
SIGNOFF_FLAGS ?=

.PHONY: check-utilization check-reset-rtl own-checks own-checks-faults signoff release-signoff

check-utilization:
	$(OWN_TCL) scripts/utilization.tcl

check-reset-rtl:
	scripts/reset_xcheck.sh rtl

# $(1) item, $(2) folder, $(3) command. Prints the check's last verdict line as
# one line of the summary; a check without a verdict or with a failing exit
# fails. OPEN is a miss that signoff/pending lists at its figure.
define own_check
	log=$(2)/$(1).log; \
	$(3) > $$log 2>&1; \
	code=$$?; \
	line="$$(grep -E '^(PASS|FAIL|OPEN) +$(1) ' $$log | tail -n 1)"; \
	status="$${line:0:4}"; \
	figure="$$(sed -E 's/^(PASS|FAIL|OPEN) +$(1) +//' <<< "$$line")"; \
	if [ -z "$$line" ]; then status=FAIL; figure="no verdict, exit $$code, see $$log"; fi; \
	if [ $$code -ne 0 ]; then status=FAIL; fi; \
	if [ $$status = FAIL ]; then failed=1; fi; \
	printf '%-4s  %-18s  %s\n' $$status $(1) "$$figure" | tee -a $(2)/own_checks.txt
endef

own-checks:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/own_checks.txt
	@failed=0; \
	$(call own_check,utilization,$(OWN),ZVT_FLOORPLAN_ODB=$(OWN_FLOORPLAN) $(OWN_TCL) scripts/utilization.tcl); \
	$(call own_check,slvt_share,$(OWN),ZVT_ODB=$(OWN_ODB) $(OWN_TCL) scripts/slvt_share.tcl); \
	$(call own_check,slice_displacement,$(OWN),ZVT_ODB=$(OWN_ODB) $(OWN_TCL) scripts/slice_displacement.tcl); \
	$(call own_check,scan_shift,$(OWN),ZVT_ODB=$(OWN_ODB) ZVT_OWN_DIR=$(OWN) scripts/scan_shift.sh); \
	$(call own_check,reset_xcheck,$(OWN),ZVT_ODB=$(OWN_ODB) ZVT_OWN_DIR=$(OWN) scripts/reset_xcheck.sh netlist); \
	$(if $(OWN_SPARE),$(call own_check,spare_coverage,$(OWN),ZVT_ODB=$(OWN_ODB) $(OWN_TCL) scripts/spare_coverage.tcl);) \
	exit $$failed

# Each own check must fail on its bad input: a copy of the database with an
# SLVT excess, one sliced register 3 um off its site, one scan input open and
# the cl_ready register's input open, a floorplan with a narrower core, and a
# copy of release 1.2's database less the spare group that alone covers the
# most cells.
# $(1) item, $(2) failure that must be reported
define own_fault
	if grep -q -E '$(2)' $(OWN_FAULTS)/$(1).log; then \
	  echo "own-checks-faults: $(1) fails on its bad input"; \
	else \
	  echo "own-checks-faults: $(1) did not report '$(2)', see $(OWN_FAULTS)/$(1).log"; missed=1; \
	fi
endef

own-checks-faults:
	@mkdir -p $(OWN_FAULTS)
	@rm -f $(OWN_FAULTS)/own_checks.txt
	ZVT_ODB=$(OWN_ODB) ZVT_FAULT_ODB=$(OWN_FAULTS)/faulted.odb $(OWN_TCL) tests/faults/own_checks.tcl
	ZVT_ODB=$(OWN_FLOORPLAN) ZVT_FAULT_ODB=$(OWN_FAULTS)/2_floorplan.odb $(OWN_TCL) tests/faults/narrow_core.tcl
	-rm -f $(OWN_FAULTS)/spare_group.odb
	-ZVT_ODB=$(OWN_SPARE_ODB) ZVT_FAULT_ODB=$(OWN_FAULTS)/spare_group.odb $(OWN_TCL) tests/faults/spare_group.tcl
	@failed=0; \
	$(call own_check,utilization,$(OWN_FAULTS),ZVT_FLOORPLAN_ODB=$(OWN_FAULTS)/2_floorplan.odb $(OWN_TCL) scripts/utilization.tcl); \
	$(call own_check,slvt_share,$(OWN_FAULTS),ZVT_ODB=$(OWN_FAULTS)/faulted.odb $(OWN_TCL) scripts/slvt_share.tcl); \
	$(call own_check,slice_displacement,$(OWN_FAULTS),ZVT_ODB=$(OWN_FAULTS)/faulted.odb $(OWN_TCL) scripts/slice_displacement.tcl); \
	$(call own_check,scan_shift,$(OWN_FAULTS),ZVT_ODB=$(OWN_FAULTS)/faulted.odb ZVT_OWN_DIR=$(OWN_FAULTS) scripts/scan_shift.sh); \
	$(call own_check,reset_xcheck,$(OWN_FAULTS),ZVT_ODB=$(OWN_FAULTS)/faulted.odb ZVT_OWN_DIR=$(OWN_FAULTS) scripts/reset_xcheck.sh netlist); \
	$(call own_check,spare_coverage,$(OWN_FAULTS),ZVT_ODB=$(OWN_FAULTS)/spare_group.odb $(OWN_TCL) scripts/spare_coverage.tcl); \
	missed=0; \
	$(call own_fault,utilization,^FAIL +utilization); \
	$(call own_fault,slvt_share,^FAIL +slvt_share); \
	$(call own_fault,slice_displacement,^FAIL +slice_displacement .* 1 beyond); \
	$(call own_fault,scan_shift,^FAIL +scan_shift +7 of 8 chains); \
	$(call own_fault,reset_xcheck,^FAIL +xcheck_cl_ready); \
	$(call own_fault,spare_coverage,^FAIL +spare_coverage +coverage: [1-9][0-9]* of [0-9]+ cells beyond 20.0 um); \
	exit $$missed

# The whole flow to GDS, the hand-off views, then signoff run and the own
# checks, outside CI, for release 1.0, the ECO of release 1.1 and the spare
# cells of release 1.2. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a
# change that moves the figures. The own checks run whatever the verdict, and
# a non-zero exit of signoff or a failed own check fails the target at the
# end, while an own check's miss listed in signoff/pending is reported as open.
# Sign-off holds the committed views equal to the built ones.
signoff:
	@release=0; \
	$(MAKE) --no-print-directory release-signoff || release=1; \
	eco=0; \
	$(MAKE) --no-print-directory eco-peak-signoff || eco=1; \
	spare=0; \
	$(MAKE) --no-print-directory spare-signoff || spare=1; \
	outcome() { if [ $$1 -ne 0 ]; then echo failed; \
	            elif grep -q '^OPEN' build/signoff/summary_$$2.txt; then echo "open (listed misses)"; \
	            else echo passed; fi; }; \
	echo "signoff: release 1.0 $$(outcome $$release zvt)," \
	     "release 1.1 (eco_peak) $$(outcome $$eco eco_peak)," \
	     "release 1.2 (spare) $$(outcome $$spare spare)"; \
	[ $$release -eq 0 ] && [ $$eco -eq 0 ] && [ $$spare -eq 0 ]

# Views, sign-off and own checks of one release. $(1) name of its logs, $(2)
# configuration, $(3) sign-off folder, $(4) views target, $(5) own check
# folder, $(6) database, $(7) own check options, $(8) own checks to pass.
define release_signoff
	@mkdir -p build/signoff
	@rm -f build/signoff/$(1).exit
	@$(MAKE) --no-print-directory $(4)
	@status=0; \
	signoff run $(2) -j $(SIGNOFF_JOBS) --out $(3) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$(1).log \
	  || status=$$?; \
	echo $$status > build/signoff/$(1).exit
	-@$(MAKE) --no-print-directory own-checks OWN=$(5) ZVT_ODB=$(6) $(7)
	@status=$$(cat build/signoff/$(1).exit); \
	verdict="$$(grep -E '^SIGNOFF ' build/signoff/$(1).log | tail -n 1)"; \
	{ echo "signoff  exit $$status  $${verdict:-no verdict line}"; cat $(5)/own_checks.txt; } \
	  > build/signoff/summary_$(1).txt; \
	cat build/signoff/summary_$(1).txt; \
	[ $$status -eq 0 ] && [ "$$(grep -c -E '^(PASS|OPEN)' $(5)/own_checks.txt)" -eq $(8) ]
endef

# Release 1.0 alone
release-signoff: final
	$(call release_signoff,zvt,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),views,$(OWN),$(RESULTS)/6_final.odb,,5)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views read the final database as it stands. VIEWS_AFTER names a target
# to run first (final, to rebuild the database when its inputs change).
VIEWS          := build/views
VIEWS_DB       ?= $(RESULTS)/6_final.odb
VIEWS_GDS      ?= $(RESULTS)/6_final.gds
VIEWS_AFTER    ?=
VIEWS_MODES    := func shift
VIEWS_CORNERS  := SS TT FF
VIEWS_KIT_SS   := WC
VIEWS_KIT_TT   := TC
VIEWS_KIT_FF   := BC
# One thread a session, four sessions at a time
VIEWS_JOBS     := 4
VIEWS_TCL       = openroad -no_splash -threads 1 -exit
# Each mode and corner has a late model (setup) and an early one (hold)
VIEWS_MODELS    = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                    $(VIEWS)/zvt_$(mode)_$(corner).lib $(VIEWS)/zvt_$(mode)_$(corner)_early.lib))
VIEWS_FILES     = $(VIEWS)/layout.done $(VIEWS)/zvt.gds $(VIEWS_MODELS) \
                  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/zvt_$(mode).sdc)
# Committed views, renewed by views-update
VIEWS_KEPT      = zvt.lef zvt_pins.tsv $(notdir $(VIEWS_MODELS))

# The view check: modes and corners timed, and the largest difference allowed
# between a port's slack through the models and the block's nominal slack.
VIEWS_CHECKED  := SS FF
VIEWS_BOUND_PS := 10
VIEWS_CHECKS   = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECKED),$(mode)_$(corner)))

.PHONY: views views-files views-update views-check views-check-fault

# The routed pins must equal the committed pin table
views_pins = diff -u views/zvt_pins.tsv $(1) || { echo "views: the routed pins differ from views/zvt_pins.tsv"; exit 1; }

views: $(VIEWS_AFTER)
	@test -f $(VIEWS_DB) || { echo "views: no routed database $(VIEWS_DB)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files || exit 1; \
	echo "views: built in $$(( $$(date +%s) - start )) s, in $(VIEWS)"
	@$(call views_pins,$(VIEWS)/zvt_pins.tsv)

views-files: $(VIEWS_FILES)

# Copies the built LEF, pin table and timing models into views/ for a commit
VIEWS_UPDATE_DIR ?= views

views-update:
	@for file in $(VIEWS_KEPT); do \
	  test -f $(VIEWS)/$$file || { echo "views-update: no $(VIEWS)/$$file, run make views"; exit 1; }; \
	done
	mkdir -p $(VIEWS_UPDATE_DIR)
	cp $(addprefix $(VIEWS)/,$(VIEWS_KEPT)) $(VIEWS_UPDATE_DIR)/

# Liberty files of a corner, from the platform and the flow's SRAM views. The
# list keeps its date while its content stands, so that the models are not
# rewritten when flow/config.mk only gets a new date.
$(VIEWS)/libs_%.txt: flow/config.mk
	@mkdir -p $(@D)
	@$(ORFS) print-$(VIEWS_KIT_$*)_NLDM_LIB_FILES print-ZVT_FAKERAM_LIBS \
	  | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | sed '/^$$/d' > $@.tmp
	@test $$(wc -l < $@.tmp) -gt 2 || { echo "$@: no Liberty files for corner $*"; exit 1; }
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Netlists, LEF, pin table and parasitics
$(VIEWS)/layout.done: $(VIEWS_DB) scripts/views_layout.tcl scripts/views_pins.tcl
	@mkdir -p $(@D)
	@rules="$$($(ORFS) print-RCX_RULES | sed -n 's/^RCX_RULES: //p')"; \
	ZVT_ODB=$(VIEWS_DB) ZVT_VIEWS=$(VIEWS) ZVT_RCX_RULES="$$rules" ZVT_CORNERS="$(VIEWS_CORNERS)" \
	  $(VIEWS_TCL) scripts/views_layout.tcl > $(VIEWS)/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/layout.log; echo "views: layout views failed"; exit 1; }
	@touch $@

$(VIEWS)/zvt.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/zvt_%.sdc: constraints/zvt_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The models' constraints: the mode's, with scan_en held at the scan flops,
# less the ports' driving cells and loads
$(VIEWS)/model_%.sdc: constraints/zvt_%.sdc scripts/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_sdc.tcl $< $@ model

.SECONDEXPANSION:

views_mode   = $(word 1,$(subst _, ,$*))
views_corner = $(word 2,$(subst _, ,$*))

# One mode and corner a session
$(VIEWS)/zvt_%.lib: $(VIEWS)/layout.done scripts/views_model.tcl \
                    $$(VIEWS)/model_$$(views_mode).sdc $$(VIEWS)/libs_$$(views_corner).txt
	@ZVT_ODB=$(VIEWS_DB) ZVT_SPEF=$(VIEWS)/zvt_$(views_corner).spef ZVT_SDC=$(VIEWS)/model_$(views_mode).sdc \
	ZVT_MODE=$(views_mode) ZVT_CORNER=$(views_corner) ZVT_LIBS="$$(cat $(VIEWS)/libs_$(views_corner).txt)" \
	ZVT_MODEL=$@ $(VIEWS_TCL) scripts/views_model.tcl > $(VIEWS)/model_$*.log 2>&1 \
	  || { rm -f $@ $(@:.lib=_early.lib); tail -n 20 $(VIEWS)/model_$*.log; echo "views: model $* failed"; exit 1; }
	@echo "views: $@"

# The early model is written in the late model's session
$(VIEWS)/zvt_%_early.lib: $(VIEWS)/zvt_%.lib
	@test -f $@ || { rm -f $<; echo "views: $< was written without $@, run make views again"; exit 1; }

# ------------------------------------------------------------------------------
# View check
# ------------------------------------------------------------------------------

VIEWS_CHECK := $(VIEWS)/check

# The block's constraints, with scan_en held at the scan flops as for the models
$(VIEWS_CHECK)/block_%.sdc: constraints/zvt_%.sdc scripts/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_sdc.tcl $< $@

# The routed block's port slacks and the one-instance top, one mode and
# corner a session
$(VIEWS_CHECK)/flat_%.tsv: $(VIEWS)/layout.done scripts/views_check_flat.tcl \
                           $$(VIEWS_CHECK)/block_$$(views_mode).sdc $$(VIEWS)/libs_$$(views_corner).txt
	@mkdir -p $(@D)
	@ZVT_ODB=$(VIEWS_DB) ZVT_SPEF=$(VIEWS)/zvt_$(views_corner).spef ZVT_SDC=$(VIEWS_CHECK)/block_$(views_mode).sdc \
	ZVT_LIBS="$$(cat $(VIEWS)/libs_$(views_corner).txt)" \
	ZVT_FLAT=$@.tmp ZVT_TOP_V=$(VIEWS_CHECK)/top_$*.v ZVT_TOP_SDC=$(VIEWS_CHECK)/top_$*.sdc \
	ZVT_TOP_NOMINAL_SDC=$(VIEWS_CHECK)/top_nominal_$*.sdc \
	  $(VIEWS_TCL) scripts/views_check_flat.tcl > $(VIEWS_CHECK)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_CHECK)/flat_$*.log; echo "views-check: flat timing $* failed"; exit 1; }
	@mv $@.tmp $@

# $(1) mode, $(2) corner, $(3) model, $(4) folder of the results. The top is
# timed in one session without derates and in one with them.
views_top   = ZVT_LIBS="$$(cat $(VIEWS)/libs_$(2).txt)" ZVT_MODEL=$(3) ZVT_TOP_V=$(VIEWS_CHECK)/top_$(1)_$(2).v \
  ZVT_TOP_SDC=$(VIEWS_CHECK)/top_$(5)$(1)_$(2).sdc ZVT_SLACKS=$(4)/model_$(5)$(1)_$(2).tsv \
  sta -no_splash -threads 1 -exit scripts/views_check_top.tcl
views_check = $(call views_top,$(1),$(2),$(3),$(4),nominal_) && $(call views_top,$(1),$(2),$(3),$(4),) && \
  ZVT_BOUND_PS=$(VIEWS_BOUND_PS) \
  tclsh scripts/views_check.tcl $(1) $(2) $(VIEWS_CHECK)/flat_$(1)_$(2).tsv $(4)/model_nominal_$(1)_$(2).tsv \
    $(4)/model_$(1)_$(2).tsv $(4)/ports_$(1)_$(2).tsv

views-check: views
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(foreach check,$(VIEWS_CHECKS),$(VIEWS_CHECK)/flat_$(check).tsv)
	@failed=0; \
	for check in $(VIEWS_CHECKS); do \
	  mode=$${check%_*}; corner=$${check#*_}; log=$(VIEWS_CHECK)/check_$$check.log; \
	  ( $(call views_check,$${mode},$${corner},$(VIEWS)/zvt_$$check.lib,$(VIEWS_CHECK)) ) > $$log 2>&1 \
	    || failed=1; \
	  grep -E '^(PASS|FAIL) +views_check|^views_check|^  ' $$log || { echo "views-check: $$check gave no verdict, see $$log"; failed=1; }; \
	done; \
	exit $$failed

# The view check must fail on three faulty models: a func model at SS written
# with the ports' driving cells left in its constraints, a func model at FF
# written with the SS corner loaded too, and the shift models at SS with the
# late model in place of the early one, so that the top reads the late
# clock-to-output arcs for hold. The pin order check must fail on a table with
# two north pins swapped.
VIEWS_FAULT := $(VIEWS)/fault

# $(1) mode, $(2) corner, $(3) what is wrong with the model
define views_fault
	@if ( $(call views_check,$(1),$(2),$(VIEWS_FAULT)/zvt_$(1)_$(2).lib,$(VIEWS_FAULT)) ) \
	     > $(VIEWS_FAULT)/check_$(1)_$(2).log 2>&1; then \
	  echo "views-check-fault: the check passed the faulty $(1) $(2) model ($(3))"; exit 1; \
	fi
	@grep -E '^FAIL +views_check' $(VIEWS_FAULT)/check_$(1)_$(2).log \
	  || { echo "views-check-fault: no verdict, see $(VIEWS_FAULT)/check_$(1)_$(2).log"; exit 1; }
endef

views-check-fault: views
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_CHECK)/flat_func_SS.tsv $(VIEWS_CHECK)/flat_func_FF.tsv \
	  $(VIEWS_CHECK)/flat_shift_SS.tsv
	@mkdir -p $(VIEWS_FAULT)
	@awk '!/^set_load /' constraints/zvt_func.sdc > $(VIEWS_FAULT)/model_func.sdc
	@ZVT_ODB=$(VIEWS_DB) ZVT_SPEF=$(VIEWS)/zvt_SS.spef ZVT_SDC=$(VIEWS_FAULT)/model_func.sdc \
	ZVT_MODE=func ZVT_CORNER=SS ZVT_LIBS="$$(cat $(VIEWS)/libs_SS.txt)" ZVT_MODEL=$(VIEWS_FAULT)/zvt_func_SS.lib \
	  $(VIEWS_TCL) scripts/views_model.tcl > $(VIEWS_FAULT)/model_SS.log 2>&1 & \
	slow=$$!; \
	ZVT_ODB=$(VIEWS_DB) ZVT_SPEF=$(VIEWS)/zvt_FF.spef ZVT_SDC=$(VIEWS)/model_func.sdc \
	ZVT_MODE=func ZVT_CORNER=FF ZVT_LIBS="$$(cat $(VIEWS)/libs_FF.txt)" ZVT_SLOW_LIBS="$$(cat $(VIEWS)/libs_SS.txt)" \
	ZVT_MODEL=$(VIEWS_FAULT)/zvt_func_FF.lib \
	  $(VIEWS_TCL) tests/faults/views_two_corners.tcl > $(VIEWS_FAULT)/model_FF.log 2>&1 & \
	fast=$$!; \
	failed=0; \
	wait $$slow || failed=1; \
	wait $$fast || failed=1; \
	[ $$failed -eq 0 ] || { tail -n 5 $(VIEWS_FAULT)/model_*.log; echo "views-check-fault: a faulty model was not written"; exit 1; }
	$(call views_fault,func,SS,written with driving cells)
	$(call views_fault,func,FF,written with two corners loaded)
	@cp $(VIEWS)/zvt_shift_SS.lib $(VIEWS_FAULT)/zvt_shift_SS.lib
	@cp $(VIEWS)/zvt_shift_SS.lib $(VIEWS_FAULT)/zvt_shift_SS_early.lib
	$(call views_fault,shift,SS,late arcs read for hold)
	@ZVT_ODB=$(VIEWS_DB) ZVT_PINS=$(VIEWS_FAULT)/zvt_pins.tsv $(VIEWS_TCL) tests/faults/views_swapped_pins.tcl \
	  > $(VIEWS_FAULT)/pins.log 2>&1 \
	  || { tail -n 5 $(VIEWS_FAULT)/pins.log; echo "views-check-fault: the swapped pin table was not written"; exit 1; }
	@if ( $(call views_pins,$(VIEWS_FAULT)/zvt_pins.tsv) ) > $(VIEWS_FAULT)/pins_check.log 2>&1; then \
	  echo "views-check-fault: the pin order check passed two swapped pins"; exit 1; \
	fi
	@grep -E '^views: the routed pins differ' $(VIEWS_FAULT)/pins_check.log \
	  || { echo "views-check-fault: no pin order verdict, see $(VIEWS_FAULT)/pins_check.log"; exit 1; }

# ------------------------------------------------------------------------------
# Release 1.1: a peak needs two votes, as an ECO on release 1.0's layout
# ------------------------------------------------------------------------------

# Release 1.0's RTL, bench and scripts stay as they are. The patches in eco/
# are applied to a copy of rtl/, tb/ and model/, whose model then writes the
# bench cases, and the ECO script edits release 1.0's 6_final.odb into a build
# folder of its own, which the flow's finishing stage takes to GDS.
ECO_PEAK          := build/eco_peak
ECO_PEAK_SRC      := $(ECO_PEAK)/src
ECO_PEAK_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_PEAK_FLOW     := $(ECO_PEAK)/flow
ECO_PEAK_RESULTS  := $(ECO_PEAK_FLOW)/results/asap7/zvt/base
ECO_PEAK_VIEWS    := $(ECO_PEAK)/views
ECO_PEAK_OWN      := $(ECO_PEAK)/own
ECO_PEAK_CONFIG   := signoff/zvt_eco_peak.toml
ECO_PEAK_OUT      := build/signoff/zvt_eco_peak
# Release 1.0's build, whatever BUILD a sub-make is given
RELEASE_RESULTS   := build/flow/results/asap7/zvt/base
RELEASE_STAMPS    := build/flow/stamps
ECO_PEAK_INPUTS    = eco/eco_peak.tcl $(SDC_FLOW) $(SDC_FUNC)

.PHONY: eco-peak-src eco-peak-synth eco-peak eco-peak-stage eco-peak-bench eco-peak-views \
        eco-peak-pictures eco-peak-views-update eco-peak-signoff

eco-peak-src:
	@test -n "$(ECO_PEAK_PATCHES)" || { echo "eco-peak-src: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_PEAK_SRC)
	@mkdir -p $(ECO_PEAK_SRC)
	@cp -r rtl tb model $(ECO_PEAK_SRC)/
	@for patch in $(ECO_PEAK_PATCHES); do \
	  patch -d $(ECO_PEAK_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    > $(ECO_PEAK)/patch.log 2>&1 \
	    || { cat $(ECO_PEAK)/patch.log; echo "eco-peak-src: $$patch does not apply"; exit 1; }; \
	  echo "eco-peak-src: $$patch applied"; \
	done
	python3 $(ECO_PEAK_SRC)/model/zvt_model.py --selftest
	python3 $(ECO_PEAK_SRC)/model/gen_cases.py --out $(ECO_PEAK_SRC)/tests/cases > $(ECO_PEAK)/cases.log

# The patched RTL synthesized as release 1.0's was, for the equivalence proof
eco-peak-synth: eco-peak-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_PEAK)/synth RTL="$$(ls $(ECO_PEAK_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')"

eco-peak-bench: eco-peak-src
	signoff run $(ECO_PEAK_CONFIG) --only lock,design,bench --out build/signoff/eco_peak_bench

# The ECO starts from release 1.0's final stage; its stamp stands for all of
# release 1.0's inputs
eco-peak: final
	@mkdir -p $(ECO_PEAK_FLOW)/stamps $(ECO_PEAK_RESULTS)
	@cp $(RELEASE_STAMPS)/final $(ECO_PEAK_FLOW)/stamps/release
	@$(MAKE) --no-print-directory eco-peak-stage BUILD=$(ECO_PEAK_FLOW)

# Run with BUILD set to the ECO's flow folder
eco-peak-stage:
	$(call run_stage,eco_peak,ECO,release,$(ECO_PEAK_INPUTS),run RUN_SCRIPT=$(CURDIR)/eco/eco_peak.tcl RUN_LOG_NAME_STEM=5_eco_peak,5_route.odb,$(DONT_USE_LATE),cp $(RELEASE_RESULTS)/6_final.odb $(RESULTS)/5_eco_start.odb && cp $(RELEASE_RESULTS)/6_final.sdc $(RESULTS)/5_eco_start.sdc &&)
	$(call run_stage,eco_peak_final,Finishing,eco_peak,$(FINAL_INPUTS),do-finish do-gds,6_final.gds,$(DONT_USE_LATE),)

eco-peak-views: eco-peak
	@$(MAKE) --no-print-directory views VIEWS=$(ECO_PEAK_VIEWS) VIEWS_DB=$(ECO_PEAK_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(ECO_PEAK_RESULTS)/6_final.gds

# The finished layout, and the ECO's gates highlighted in the area around them
eco-peak-pictures: eco-peak
	@ZVT_PICTURE_INSTANCES='eco_peak_*' $(MAKE) --no-print-directory pictures-only BUILD=$(ECO_PEAK_FLOW) \
	  PICTURE_STAGES=6_final

# Copies the ECO's timing models into views/eco_peak/ for a commit; its LEF
# and pin table are release 1.0's
eco-peak-views-update:
	@$(MAKE) --no-print-directory views-update VIEWS=$(ECO_PEAK_VIEWS) VIEWS_KEPT="$(notdir $(VIEWS_MODELS))" \
	  VIEWS_UPDATE_DIR=views/eco_peak

# Sign-off of the ECO's database and the own checks on it. The floorplan and
# the scan chains are release 1.0's.
eco-peak-signoff: eco-peak eco-peak-synth
	$(call release_signoff,eco_peak,$(ECO_PEAK_CONFIG),$(ECO_PEAK_OUT),eco-peak-views,$(ECO_PEAK_OWN),$(ECO_PEAK_RESULTS)/6_final.odb,ZVT_FLOORPLAN_ODB=$(RELEASE_RESULTS)/2_floorplan.odb,5)

# ------------------------------------------------------------------------------
# Release 1.2: spare cells in the free sites of release 1.1's layout
# ------------------------------------------------------------------------------

# The function is release 1.1's. The spare script adds groups of tied-off
# cells to release 1.1's final database, in a build folder of its own, and the
# flow's finishing stage takes it to GDS.
SPARE          := build/spare
SPARE_FLOW     := $(SPARE)/flow
SPARE_RESULTS  := $(SPARE_FLOW)/results/asap7/zvt/base
SPARE_VIEWS    := $(SPARE)/views
SPARE_OWN      := $(SPARE)/own
SPARE_CONFIG   := signoff/zvt_spare.toml
SPARE_OUT      := build/signoff/zvt_spare
SPARE_INPUTS    = eco/spare.tcl eco/eco_lib.tcl flow/plan.tcl $(RELEASE_RESULTS)/slice_sites.tsv \
                  $(SDC_FLOW) $(SDC_FUNC)

.PHONY: spare spare-stage spare-views spare-pictures spare-views-update spare-signoff

# The spare stage starts from release 1.1's final stage; its stamp stands for
# all of release 1.0's and 1.1's inputs
spare: eco-peak
	@mkdir -p $(SPARE_FLOW)/stamps $(SPARE_RESULTS)
	@cp $(ECO_PEAK_FLOW)/stamps/eco_peak_final $(SPARE_FLOW)/stamps/eco_peak
	@$(MAKE) --no-print-directory spare-stage BUILD=$(SPARE_FLOW)

# Run with BUILD set to the spare flow folder
spare-stage:
	$(call run_stage,spare,ECO,eco_peak,$(SPARE_INPUTS),run RUN_SCRIPT=$(CURDIR)/eco/spare.tcl RUN_LOG_NAME_STEM=5_spare ZVT_SLICE_SITES=$(CURDIR)/$(RELEASE_RESULTS)/slice_sites.tsv,5_route.odb,$(DONT_USE_LATE),cp $(ECO_PEAK_RESULTS)/6_final.odb $(RESULTS)/5_eco_start.odb && cp $(ECO_PEAK_RESULTS)/6_final.sdc $(RESULTS)/5_eco_start.sdc &&)
	$(call run_stage,spare_final,Finishing,spare,$(FINAL_INPUTS),do-finish do-gds,6_final.gds,$(DONT_USE_LATE),)

spare-views: spare
	@$(MAKE) --no-print-directory views VIEWS=$(SPARE_VIEWS) VIEWS_DB=$(SPARE_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(SPARE_RESULTS)/6_final.gds

# The finished layout with the spare groups highlighted over the whole block
spare-pictures: spare
	@ZVT_PICTURE_INSTANCES='spare_*' ZVT_PICTURE_RESOLUTION=0.1 $(MAKE) --no-print-directory pictures-only \
	  BUILD=$(SPARE_FLOW) PICTURE_STAGES=6_final

# Copies the timing models into views/spare/ for a commit, if sign-off finds
# them apart from release 1.1's
spare-views-update:
	@$(MAKE) --no-print-directory views-update VIEWS=$(SPARE_VIEWS) VIEWS_KEPT="$(notdir $(VIEWS_MODELS))" \
	  VIEWS_UPDATE_DIR=views/spare

# Sign-off of the spare database and the own checks on it, the spare
# coverage among them. The floorplan and the scan chains are release 1.0's.
spare-signoff: spare eco-peak-synth
	$(call release_signoff,spare,$(SPARE_CONFIG),$(SPARE_OUT),spare-views,$(SPARE_OWN),$(SPARE_RESULTS)/6_final.odb,ZVT_FLOORPLAN_ODB=$(RELEASE_RESULTS)/2_floorplan.odb OWN_SPARE=1,6)
