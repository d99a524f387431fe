# The 1.2 GHz grade (grasse_prs_1200): the settings of the 1.0625 GHz grade,
# with the changes below, each with its reason (runs/grade1200.rst).
include $(DESIGN_ROOT)/flow/config.mk

export SDC_FILE = $(DESIGN_ROOT)/constraints/func_1200.sdc

# SPARE CELLS
# About 1% of the cells, in clusters among the placed logic, for later
# metal-only ECOs (flow/hooks/spares.tcl).
export POST_GLOBAL_PLACE_TCL = $(DESIGN_ROOT)/flow/hooks/post_global_place_1200.tcl
