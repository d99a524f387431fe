# The derivative grasse_prs_m64: the low-power layout's settings, with each
# 256 x 128 RAM built from two 256 x 64 SRAMs stacked where it stood
# (doc/floorplan.rst, Derivative grasse_prs_m64).
include $(DESIGN_ROOT)/flow/config_lp.mk

export SRAM_MACROS         = fakeram7_256x32 fakeram_256x64
export MACRO_PLACEMENT_TCL = $(DESIGN_ROOT)/flow/m64/macros.tcl
