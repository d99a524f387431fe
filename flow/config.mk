# DESIGN_ROOT, SYNTH_OUT, FLOORPLAN_DIR and SLICES_TCL come from the top Makefile.
# DONT_USE_CELLS is given on make's command line, because the platform overwrites it.

export DESIGN_NAME     = grasse_prs
export DESIGN_NICKNAME = grasse_prs
export PLATFORM        = asap7

# LIBRARIES
# LVT first: the flops, clock buffers, ties and fill come from the first Vt.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export KIT_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
export KIT_LEF_DIR  = $(PLATFORM_DIR)/lef

export SRAM_MACROS     = fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Both corners are repaired. The SRAMs have one view, used at both.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(SYNTH_OUT)/grasse_prs.v
export VERILOG_FILES       = $(SYNTH_OUT)/grasse_prs.v
export SDC_FILE            = $(DESIGN_ROOT)/constraints/func.sdc
export FLOW_SDC            = $(SDC_FILE)

# Scan controls stay free in the flow, so that shift paths get hold repair.
export SCAN_CONTROLS_FREE  = 1
# Input hold is repaired with an ideal input transition, which is harder than
# the stated BUFx2 driver, so that it holds with either (see the SDC).
export INPUT_HOLD_IDEAL    = 1

# FLOORPLAN
# The outline frozen with the RTL: the die, which the integrator places, is
# 1.6 times as wide as high, and the core starts at 53% utilization by the
# synthesized cells and the SRAMs. `make outline OUTLINE_FOR=24` prints these
# two lines from the synthesis at NUM_ENTRIES 8, 16 and 24 (flow/size_outline.py).
export DIE_AREA  = 0 0 206.064 128.790
export CORE_AREA = 4.32 4.32 201.744 124.470

export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL             = $(FLOORPLAN_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 4 4

export POST_FLOORPLAN_TCL  = $(DESIGN_ROOT)/flow/hooks/post_floorplan.tcl

# PLACEMENT
# The datapath registers are placed in columns and fixed ahead of global placement.
export PLACE_DENSITY       ?= 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICES_TCL)
export POST_GLOBAL_PLACE_TCL = $(DESIGN_ROOT)/flow/hooks/post_global_place.tcl

# CLOCK TREE
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_ROOT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL           = $(DESIGN_ROOT)/flow/hooks/post_cts.tcl

# The SRAM inputs need 50 ps of hold at every corner, which their Liberty
# already states. The margin is for the cells' own ends on top of that.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Signals on M2 to M7. M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(DESIGN_ROOT)/flow/hooks/pre_final_report.tcl
export SKIP_REPORT_METRICS  = 1
