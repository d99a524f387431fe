# The derivative grasse_prs_m64: the low-power layout's settings, with each
# 256 x 128 RAM built from two 256 x 64 SRAMs stacked where it stood
# (doc/floorplan.rst, Derivative grasse_prs_m64).
include $(DESIGN_ROOT)/flow/config_lp.mk

export SRAM_MACROS         = fakeram7_256x32 fakeram_256x64
export MACRO_PLACEMENT_TCL = $(DESIGN_ROOT)/flow/m64/macros.tcl

# CLOCK TREE
# The SRAM taps are moved until the SRAM inputs have 8 ps over the hold
# margin on the placement estimate, so that hold repair adds no cell there.
export POST_CTS_TCL      = $(DESIGN_ROOT)/flow/m64/post_cts.tcl
export SRAM_TAP_HEADROOM = 8
