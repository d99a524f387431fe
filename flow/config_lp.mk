# The low-power layout (grasse_prs_lp): the settings of the 1.0625 GHz grade,
# with the changes below, each with its reason (runs/lp.rst).
include $(DESIGN_ROOT)/flow/config.mk

# SPARE CELLS
# As on the 1.2 GHz grade, with a cluster in the register file's bins too.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_ROOT)/flow/hooks/post_global_place_lp.tcl

# CLOCK TREE
# The SRAM clock gates are hung on the tree after it is built, each fed
# early enough for the SRAM's hold, as the SRAM clock pins were.
export PRE_CTS_TCL  = $(DESIGN_ROOT)/flow/hooks/pre_cts_lp.tcl
export POST_CTS_TCL = $(DESIGN_ROOT)/flow/hooks/post_cts_lp.tcl
