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

export SKIP_REPORT_METRICS = 1

# STAGES
# Each stage's settings stand in a file of their own, so that a stage runs
# again only when its own settings change.
include $(filter-out %/config.mk,$(sort $(wildcard $(DDP_ROOT)/flow/*.mk)))
