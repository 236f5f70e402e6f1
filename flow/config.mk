# SETUP
export DESIGN_NAME     = ddp
export DESIGN_NICKNAME = ddp
export PLATFORM        = sky130hd

DDP_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/..)
DDP_VIEWS := $(DDP_ROOT)/build/flow/views
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS     := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export DDP_ROOT

export VERILOG_FILES = $(sort $(wildcard $(DDP_ROOT)/rtl/*.sv))
export SDC_FILE      = $(DDP_ROOT)/sdc/ddp.sdc

# Run-time copies written by flow/setup.tcl: Liberty without the 0.04 ns pin
# limit and LEF with antenna gate area on every input.
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(DDP_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(DDP_VIEWS)/$(m)_TT_1p8V_25C.lib)

# The SRAMs have only a typical view, so it serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_HIERARCHICAL     = 1

# FLOORPLAN
export DIE_AREA  = 0 0 2220.24 1391.32
export CORE_AREA = 10.12 19.04 2210.12 1386.16

export PRE_FLOORPLAN_TCL   = $(DDP_ROOT)/flow/scan.tcl
export FOOTPRINT_TCL       = $(DDP_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL         = $(DDP_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(DDP_ROOT)/flow/pdn.tcl
export MACRO_PLACE_HALO    = 30 30

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(DDP_ROOT)/flow/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(DDP_ROOT)/flow/macro_pins.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SKIP_REPORT_METRICS    = 1
