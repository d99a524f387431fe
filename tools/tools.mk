SYNTH_EXE    ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)

THREADS ?= 4

# SYNTHESIS
# $(1): output folder. A constraint that synthesis cannot apply is only a
# warning there (SDC-002), so the step fails on it.
synth_command = $(SYNTH_EXE) --run-record $(1)/run.record $(TOOLS_DIR)/synth.tcl $(1) > $(1)/synth.log 2>&1 \
  && ! grep -n "SDC-0" $(1)/synth.log

# LAYOUT
# The router's own settings, sourced once after the floorplan and kept in the database.
ORFS_TOOL_FILES = $(TOOLS_DIR)/laypnr_setup.tcl
ORFS_TOOL_VARS  = TOOL_SETUP_TCL=$(TOOLS_DIR)/laypnr_setup.tcl

# EQUIVALENCE
# $(1): work folder, $(2): netlist to prove against the RTL
equiv_command = bash $(TOOLS_DIR)/eqcheck/run.sh $(1) $(2)

# FOUR-STATE RESET CHECK
# $(1): work folder, $(2): design.json of the RTL, from the project's root
xcheck_command = sh $(TOOLS_DIR)/poppy/xcheck.sh --out $(1) $(if $(2),--design $(2))

# WINDOW SIMULATION FOR THE IDLE POWER
# --work DIR --files LIST.f [--main HARNESS.cpp] [--trace] [--threads N] [+plusargs]
IDLE_SIM = bash $(TOOLS_DIR)/poppy/idle_sim.sh
