FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT   ?= base

WORK    := build/flow
RESULTS := $(WORK)/results/sky130hd/ddp/$(VARIANT)
REPORTS := $(WORK)/reports/sky130hd/ddp/$(VARIANT)
LOGS    := $(WORK)/logs/sky130hd/ddp/$(VARIANT)
STAMPS  := $(WORK)/stamps/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all views synth floorplan place check clean FORCE
all: place

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, never for a date.
INPUTS_views     = flow/setup.tcl
INPUTS_synth     = flow/config.mk sdc/ddp.sdc rtl/*.sv $(WORK)/views/*
INPUTS_floorplan = flow/config.mk sdc/ddp.sdc flow/floorplan.tcl flow/scan.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/checks.tcl $(RESULTS)/1_2_yosys.v
INPUTS_place     = flow/config.mk sdc/ddp.sdc flow/place.tcl flow/macro_pins.tcl flow/report.tcl \
	flow/checks.tcl flow/utilization.tcl flow/image.tcl $(RESULTS)/2_floorplan.odb

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/synth.sum: $(STAMPS)/views.done
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/place.sum: $(STAMPS)/floorplan.done

# VIEWS
views: $(STAMPS)/views.done
$(STAMPS)/views.done: $(STAMPS)/views.sum
	tclsh flow/setup.tcl $(WORK)/views
	touch $@

# SYNTHESIS
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# FLOORPLAN
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	DB=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/checks.tcl | tee $(REPORTS)/2_checks.log
	touch $@

# PLACEMENT
# Global placement only; the report times both modes at the slow corner.
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/checks.tcl | tee $(REPORTS)/3_checks.log
	DB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) flow/report.tcl | tee $(REPORTS)/3_timing.log
	DB=$(RESULTS)/3_3_place_gp.odb NETLIST=$(RESULTS)/2_1_floorplan.odb $(OPENROAD) flow/utilization.tcl \
		| tee $(REPORTS)/3_utilization.log
	DB=$(RESULTS)/3_3_place_gp.odb IMAGE=$(WORK)/ddp_$(VARIANT)_placed.png \
		openroad -no_init -no_splash -threads $(NUM_CORES) -gui -no_gui -exit flow/image.tcl
	touch $@

# CI CHECK
check: $(STAMPS)/place.done
	DB=$(RESULTS)/3_3_place_gp.odb NETLIST=$(RESULTS)/2_1_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK)
