PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

include $(PROJECT_ROOT)/flow/outline.mk

export DESIGN_NAME = ladysmith_lin
export DESIGN_NICKNAME = ladysmith_lin
export PLATFORM = asap7

# design
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ladysmith_lin.sdc
export LADYSMITH_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 833

# macros
export CAPTURE_RAM = fakeram_256x64
export KERNEL_RAM = fakeram7_128x64
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/$(CAPTURE_RAM).lef $(ASAP7_DIR)/lef/$(KERNEL_RAM).lef \
                         $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RAM_LIBS = $(ASAP7_DIR)/lib/NLDM/$(CAPTURE_RAM).lib $(ASAP7_DIR)/lib/NLDM/$(KERNEL_RAM).lib

# The RTL clock gate and the SDC's port driver are RVT cells, so the RVT buffer and
# sequential views are loaded at both corners although no other RVT cell is used.
RVT_LIBS_SLOW = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_LIBS_FAST = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
export ADDITIONAL_LIBS = $(RAM_LIBS) $(RVT_LIBS_SLOW)

# corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(RVT_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(RVT_LIBS_FAST)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1

# floorplan
export DIE_AREA = 0 0 $(DIE_WIDTH) 0 $(DIE_WIDTH) $(DIE_HEIGHT) \
                  $(NOTCH_WIDTH) $(DIE_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_BOTTOM) 0 $(NOTCH_BOTTOM)
export CORE_AREA = $(shell awk 'BEGIN { m = $(CORE_MARGIN); w = $(DIE_WIDTH) - m; h = $(DIE_HEIGHT) - m; \
                   x = $(NOTCH_WIDTH) + m; y = $(NOTCH_BOTTOM) - m; print m, m, w, m, w, h, x, h, x, y, m, y }')
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export SCAN_EXCLUDE = u_reset_core.* u_reset_apb.*
export SCAN_CHAINS = 8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export MACRO_KEEPOUT = 5.0
export TOP_STRAP_PITCH_X TOP_STRAP_PITCH_Y NOTCH_WIDTH NOTCH_HEIGHT DIE_WIDTH DIE_HEIGHT CORE_MARGIN

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Repair aims at 80% of the slew and load limits, since pins repaired against the
# estimates still came out up to 15% over the slew limit once routed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl

# Settings of the clock tree and routing stages stand in files of their own, which
# the Makefile hashes with those stages, so that a change there reruns no synthesis.
include $(PROJECT_ROOT)/flow/cts.mk
include $(PROJECT_ROOT)/flow/route.mk
