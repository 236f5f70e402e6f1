FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT   ?= base

WORK    := build/flow
RESULTS := $(WORK)/results/sky130hd/ddp/$(VARIANT)
REPORTS := $(WORK)/reports/sky130hd/ddp/$(VARIANT)
LOGS    := $(WORK)/logs/sky130hd/ddp/$(VARIANT)
STAMPS  := $(WORK)/stamps/$(VARIANT)

CONFIG := $(if $(filter strip,$(VARIANT)),eco/strip.mk,flow/config.mk)
STRIP_CONFIG = $(filter-out flow/config.mk,$(CONFIG)) $(wildcard $(RESULTS)/strip.mk) \
	$(if $(filter strip,$(VARIANT)),eco/strip_floorplan.tcl eco/strip_global_route.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(CURDIR)/$(WORK) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(wildcard $(WORK)/views/*.lib)
MODES = flow func shift

.PHONY: all macros synth floorplan place cts grt route final eco views outline signoff check ci clean FORCE
FORCE:
all: place

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, never for a date.
INPUTS_macros    = flow/setup.tcl
INPUTS_synth     = flow/config.mk flow/synth.mk rtl/*.sv $(WORK)/views/*
INPUTS_floorplan = $(STRIP_CONFIG) flow/config.mk flow/floorplan.mk sdc/ddp.sdc flow/outline.tcl flow/scan.tcl \
	flow/floorplan.tcl flow/ddp.pins flow/utilization.tcl flow/tapcell.tcl flow/pdn.tcl \
	$(RESULTS)/$(if $(filter strip,$(VARIANT)),1_synth.odb,1_2_yosys.v)
INPUTS_floorplan_checks = sdc/ddp.sdc flow/checks.tcl $(RESULTS)/2_floorplan.odb
INPUTS_place     = $(STRIP_CONFIG) flow/config.mk flow/place.mk sdc/ddp.sdc flow/place.tcl \
	flow/macro_pins.tcl flow/chains.tcl $(RESULTS)/2_floorplan.odb
INPUTS_repair    = sdc/ddp.sdc flow/repair.tcl flow/wire_rc.tcl $(RESULTS)/3_5_place_dp.odb
INPUTS_cts       = $(STRIP_CONFIG) flow/config.mk flow/cts.mk sdc/ddp.sdc flow/cts_prepare.tcl flow/wire_rc.tcl flow/clock_balance.tcl flow/cts.tcl $(PLACED)
INPUTS_grt       = $(STRIP_CONFIG) flow/config.mk flow/route.mk flow/global_route.tcl flow/antenna.tcl sdc/ddp.sdc \
	$(RESULTS)/4_cts.odb
INPUTS_grt_repair = sdc/ddp.sdc flow/eco.tcl flow/eco_setup_repair.tcl $(GRT_TCL) $(RESULTS)/5_1_grt_unrepaired.odb
INPUTS_route     = $(STRIP_CONFIG) flow/config.mk flow/route.mk $(RESULTS)/5_1_grt.odb
INPUTS_final     = $(STRIP_CONFIG) flow/config.mk flow/route.mk $(RESULTS)/5_route.odb
INPUTS_place_checks = sdc/ddp.sdc flow/checks.tcl flow/report.tcl flow/utilization.tcl flow/image.tcl \
	$(PLACED)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/synth.sum: $(STAMPS)/macros.done
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/floorplan_checks.sum: $(STAMPS)/floorplan.done
$(STAMPS)/place.sum: $(STAMPS)/floorplan_checks.done
$(STAMPS)/repair.sum: $(STAMPS)/place.done
$(STAMPS)/place_checks.sum: $(STAMPS)/repair.done
$(STAMPS)/cts.sum: $(STAMPS)/repair.done
$(STAMPS)/grt.sum: $(STAMPS)/cts.done
$(STAMPS)/grt_repair.sum: $(STAMPS)/grt.done
$(STAMPS)/route.sum: $(STAMPS)/grt_repair.done
$(STAMPS)/final.sum: $(STAMPS)/route.done

# MACRO VIEWS
# Run-time copies of the SRAMs' Liberty and LEF for the flow.
macros: $(STAMPS)/macros.done
$(STAMPS)/macros.done: $(STAMPS)/macros.sum
	tclsh flow/setup.tcl $(WORK)/views
	touch $@

# SYNTHESIS
# The reduced outline is an ECO on the base's final database. In place of
# synthesis, eco/strip.tcl takes the base's netlist without its clock tree and
# physical cells, its pins and its outline, and the stages from the
# floorplan on run again with eco/strip.mk.
BASE_FINAL ?= $(WORK)/results/sky130hd/ddp/base_eco/6_final.odb

synth: $(STAMPS)/synth.done
ifeq ($(VARIANT),strip)
INPUTS_synth = eco/strip.tcl $(BASE_FINAL)
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	@mkdir -p $(RESULTS) $(LOGS)
	BASE=$(BASE_FINAL) OUT=$(RESULTS) $(OPENROAD) eco/strip.tcl > $(LOGS)/1_strip.log || { tail -20 $(LOGS)/1_strip.log; exit 1; }
	touch $@
else
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@
endif

# FLOORPLAN
# Each SDC mode is read on its own, and the flow stops on a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro or a floating
# supply.
floorplan: $(STAMPS)/floorplan_checks.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	cp sdc/ddp.sdc $(RESULTS)/1_2_yosys.sdc
	cp sdc/ddp.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) $(if $(filter strip,$(VARIANT)),,do-1_synth) do-floorplan
	touch $@

$(STAMPS)/floorplan_checks.done: $(STAMPS)/floorplan_checks.sum
	for mode in $(MODES); do \
		SIGNOFF_MODE=$$mode LIBS="$(SLOW_LIBS)" DB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/checks.tcl \
			> $(REPORTS)/2_checks_$$mode.log || { tail -20 $(REPORTS)/2_checks_$$mode.log; exit 1; }; \
	done
	touch $@

# PLACEMENT
# Global placement, the flow's repair of slew and load, legalization and a
# setup repair on the legal placement; then the same checks, setup timing of
# both modes at the slow corner, utilization and a picture.
PLACED = $(RESULTS)/3_6_place_repaired.odb

place: $(STAMPS)/place_checks.done
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	touch $@

$(STAMPS)/repair.done: $(STAMPS)/repair.sum
	SIGNOFF_MODE=flow LIBS="$(SLOW_LIBS)" DB=$(RESULTS)/3_5_place_dp.odb OUT=$(PLACED) \
		$(OPENROAD) flow/repair.tcl > $(LOGS)/3_6_place_repaired.log || { tail -20 $(LOGS)/3_6_place_repaired.log; exit 1; }
	touch $@

$(STAMPS)/place_checks.done: $(STAMPS)/place_checks.sum
	for mode in $(MODES); do \
		SIGNOFF_MODE=$$mode LIBS="$(SLOW_LIBS)" DB=$(PLACED) $(OPENROAD) flow/checks.tcl \
			> $(REPORTS)/3_checks_$$mode.log || { tail -20 $(REPORTS)/3_checks_$$mode.log; exit 1; }; \
	done
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode LIBS="$(SLOW_LIBS)" DB=$(PLACED) $(OPENROAD) flow/report.tcl \
			> $(REPORTS)/3_timing_$$mode.log || exit 1; \
		grep -E "SUMMARY|SRAM pins" $(REPORTS)/3_timing_$$mode.log; \
	done
	DB=$(PLACED) $(OPENROAD) flow/utilization.tcl | tee $(REPORTS)/3_utilization.log
	DB=$(PLACED) IMAGE=$(WORK)/ddp_$(VARIANT)_placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/image.tcl > $(LOGS)/3_image.log
	touch $@

# CLOCK TREE
# The tree is built, its branches and the two clocks are balanced, and setup
# and hold are repaired at both corners with the tree's SDC.
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	cp $(PLACED) $(RESULTS)/3_place.odb
	cp sdc/ddp.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# ROUTING
# Global routing with antenna diodes, then a repair round on its parasitics
# (flow/eco.tcl as its grt stage: slew, capacitance, clock leaves, the aclk
# match, setup and hold at every corner, global routing of the repaired
# netlist and its diodes), then detailed routing and filler cells. Edges left
# over capacity go on to the detailed router (flow/route.mk).
GRT_TCL = $(if $(filter strip,$(VARIANT)),eco/strip_global_route.tcl,flow/global_route.tcl)
GRT_ECO = build/eco/$(VARIANT)_grt

grt: $(STAMPS)/grt_repair.done
# The flow's stage writes its result over the grt round's 5_1_grt.odb, so the
# round must run again even when the stage's result is unchanged.
$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_unrepaired.odb
	rm -f $(STAMPS)/grt_repair.sum
	touch $@

$(STAMPS)/grt_repair.done: $(STAMPS)/grt_repair.sum
	rm -rf $(GRT_ECO)
	mkdir -p $(GRT_ECO)
	SRAM_LIBS="$(wildcard $(WORK)/views/*.lib)" FLOW_HOME=$(FLOW_HOME) ECO_DIR=$(GRT_ECO) ECO_STAGE=grt \
		GRT_TCL=$(GRT_TCL) DDP_ROOT=$(CURDIR) ALLOW_OVERFLOW=1 \
		DB=$(RESULTS)/5_1_grt_unrepaired.odb ECO_OUT=$(RESULTS)/5_1_grt.odb \
		$(OPENROAD) flow/eco.tcl > $(GRT_ECO)/eco.log 2>&1 || { tail -20 $(GRT_ECO)/eco.log; exit 1; }
	cat $(GRT_ECO)/*.summary.log
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINAL DATABASE
# Extracted parasitics, the final netlist and the GDS with the SRAM layouts.
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	test -s $(RESULTS)/6_final.gds
	touch $@

# ECO ROUND
# One repair round on the final database, measured with parasitics extracted
# at the three corners: antenna diodes, slew and capacitance (at a margin of
# 10%), clock leaves, the aclk match, setup and hold. Only the nets that the
# round changes lose their wires and are routed again, among the wires that
# the repairs were judged on (ECO_ROUTING=changed). Overflow and violations
# that its routing leaves go on, as in the flow's own routing, and the
# sign-off run counts them. The round's result is
# measured again in a session of its own, then the flow's final report and GDS
# steps run as a variant of their own, and that variant's final database is
# the outline's signed-off database.
ECO         := build/eco/$(VARIANT)
ECO_DB      := $(ECO)/ddp_eco.odb
ECO_RESULTS := $(WORK)/results/sky130hd/ddp/$(VARIANT)_eco
ECO_ENV      = SRAM_LIBS="$(wildcard $(WORK)/views/*.lib)" FLOW_HOME=$(FLOW_HOME) ECO_DIR=$(ECO) \
	GRT_TCL=$(GRT_TCL) DDP_ROOT=$(CURDIR)
INPUTS_eco   = sdc/ddp.sdc flow/eco.tcl flow/eco_setup_repair.tcl flow/eco_route.tcl flow/eco_reroute.tcl \
	flow/eco_extract.tcl flow/global_route.tcl flow/route.mk $(GRT_TCL) $(RESULTS)/6_final.odb $(STAMPS)/eco_round

# ECO_ROUND=0 hands the final database on as it is, without the round. The
# round routes every net again (two to three hours on the base), so a layout
# can be judged before its round has run; its run record says which it was.
ECO_ROUND ?= 1

$(STAMPS)/eco_round: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_ROUND) | cmp -s - $@ || echo $(ECO_ROUND) > $@

$(STAMPS)/eco.sum: $(STAMPS)/final.done $(STAMPS)/eco_round

eco: $(STAMPS)/eco.done
ifeq ($(ECO_ROUND),0)
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	rm -rf $(ECO) $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	for file in odb sdc gds v spef; do cp $(RESULTS)/6_final.$$file $(ECO_RESULTS)/6_final.$$file; done
	touch $@
else
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	rm -rf $(ECO) $(ECO_RESULTS)
	mkdir -p $(ECO) $(ECO_RESULTS)
	$(ECO_ENV) ECO_ROUTING=changed ECO_DESIGN_MARGIN=10 ALLOW_OVERFLOW=1 ALLOW_VIOLATIONS=1 \
		DB=$(RESULTS)/6_final.odb ECO_OUT=$(ECO_DB) \
		$(OPENROAD) flow/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	$(ECO_ENV) DB=$(ECO_DB) $(OPENROAD) flow/eco.tcl \
		> $(ECO)/eco_result.log 2>&1 || { tail -20 $(ECO)/eco_result.log; exit 1; }
	cat $(ECO)/6_final.summary.log $(ECO)/ddp_eco.summary.log
	cp $(ECO_DB) $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(VARIANT)_eco do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	touch $@
endif

# HAND-OFF VIEWS
# GDS, abstract LEF, timing views and parasitics at three corners, both
# netlists and the SDC of both modes, from the signed-off database.
views: $(STAMPS)/eco.done
	scripts/views.sh $(ECO_RESULTS) build/handoff/$(VARIANT)

# REDUCED OUTLINE CHECK
# North, east and west pins, the south pin order, the strip depth, the met5
# straps and the starting utilization of both outlines.
OUTLINE_DBS ?= base_eco/6_final strip_eco/6_final
outline:
	BASE=$(WORK)/results/sky130hd/ddp/$(word 1,$(OUTLINE_DBS)).odb \
	REDUCED=$(WORK)/results/sky130hd/ddp/$(word 2,$(OUTLINE_DBS)).odb \
		$(OPENROAD) scripts/check_outline.tcl

# SIGN-OFF
# Both outlines from the flow through the ECO round and their hand-off views,
# then the sign-off command and the project's own scripts on each, with every
# miss listed in signoff/pending.
signoff:
	$(MAKE) --no-print-directory VARIANT=base eco views
	$(MAKE) --no-print-directory VARIANT=strip eco views
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh base; base=$$?; \
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh strip; strip=$$?; \
	test $$base -eq 0 && test $$strip -eq 0

# CI
# CI takes the flow through global placement only, in a variant of its own,
# without timing-driven weighting and without repair, and holds that placement
# to the floorplan and scan targets.
CI_PLACED = $(WORK)/results/sky130hd/ddp/ci/3_3_place_gp.odb
INPUTS_gp = $(STRIP_CONFIG) flow/config.mk flow/place.mk sdc/ddp.sdc flow/place.tcl flow/macro_pins.tcl flow/chains.tcl \
	$(RESULTS)/2_floorplan.odb
INPUTS_gp_checks = sdc/ddp.sdc flow/checks.tcl flow/utilization.tcl scripts/check_floorplan.tcl \
	$(RESULTS)/3_3_place_gp.odb
$(STAMPS)/gp.sum: $(STAMPS)/floorplan_checks.done
$(STAMPS)/gp_checks.sum: $(STAMPS)/gp.done

$(STAMPS)/gp.done: $(STAMPS)/gp.sum
	$(ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/gp_checks.done: $(STAMPS)/gp_checks.sum
	for mode in $(MODES); do \
		SIGNOFF_MODE=$$mode LIBS="$(SLOW_LIBS)" DB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/checks.tcl \
			> $(REPORTS)/3_gp_checks_$$mode.log || { tail -20 $(REPORTS)/3_gp_checks_$$mode.log; exit 1; }; \
	done
	DB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/utilization.tcl | tee $(REPORTS)/3_gp_utilization.log
	DB=$(RESULTS)/3_3_place_gp.odb CONFIG=flow/floorplan.mk $(OPENROAD) scripts/check_floorplan.tcl
	touch $@

check:
	$(MAKE) --no-print-directory VARIANT=ci $(WORK)/stamps/ci/gp_checks.done

# The sign-off function checks run beside the flow, since neither needs the
# other's results. The reduced outline starts from the base's final database,
# which CI does not build, so its early check reads the synthesized netlist.
ci:
	@mkdir -p build/ci
	python3 tests/test_model_background.py
	python3 tests/test_model_labeler.py
	tests/eco/run.sh build/ci/eco
	signoff run signoff/ddp.toml --only lock,design,bench,mutants,coverage --out build/ci/function \
		> build/ci/function.log 2>&1 & \
	function=$$!; \
	$(MAKE) check && \
	DB=$(CI_PLACED) OUT=build/ci/placed.v $(OPENROAD) scripts/write_netlist.tcl && \
	tests/scan/run.sh build/ci/placed.v build/ci/scan && \
	tests/xcheck/run.sh $(WORK)/results/sky130hd/ddp/ci/1_2_yosys.v build/ci/xcheck && \
	signoff run signoff/ddp.toml --early $(CI_PLACED) --out build/ci/early && \
	signoff run signoff/ddp_strip.toml --early $(WORK)/results/sky130hd/ddp/ci/1_2_yosys.v --out build/ci/early-strip; \
	flow=$$?; \
	wait $$function; \
	checks=$$?; \
	cat build/ci/function.log; \
	test $$flow -eq 0 && test $$checks -eq 0

clean:
	rm -rf $(WORK)
