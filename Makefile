DESIGN_ROOT := $(CURDIR)

# GRADES
# The layout of the 1.0625 GHz grade (release 1.0.1, under build/flow) is the
# default. GRADE=1200 takes the 1.2 GHz grade through the same stages in a
# folder of its own (G1200_BUILD), from the RTL of release 1.1 (the patched
# copy of ECO 1), with its own constraints and flow settings (grade1200.mk).
GRADE ?=
ifeq ($(GRADE),1200)
G1200_BUILD ?= build/g1200
BUILD       := $(DESIGN_ROOT)/$(G1200_BUILD)
DESIGN_JSON := build/eco1/src/design.json
FUNC_SDC    := constraints/func_1200.sdc
FLOW_CONFIG := flow/config_1200.mk
GRADE_PLACE_HOOKS := flow/hooks/post_global_place_1200.tcl flow/hooks/spares.tcl
SIGNOFF_NAME  := grasse_prs_1200
XCHECK_DESIGN := build/eco1/src/design.json
else ifeq ($(GRADE),lp)
LP_BUILD    ?= build/lp
BUILD       := $(DESIGN_ROOT)/$(LP_BUILD)
DESIGN_JSON := build/lp/src/design.json
FUNC_SDC    := constraints/func.sdc
FLOW_CONFIG := flow/config_lp.mk
GRADE_PLACE_HOOKS := flow/hooks/post_global_place_lp.tcl flow/hooks/spares.tcl
GRADE_CTS_HOOKS   := flow/hooks/pre_cts_lp.tcl flow/hooks/post_cts_lp.tcl
SIGNOFF_NAME  := grasse_prs_lp
# Clock gates from four bits up: below the break-even of runs/lp.rst
SYNTH_GATE_MIN_BITS := 4
XCHECK_DESIGN := build/lp/src/design.json
else ifeq ($(GRADE),m64)
M64_BUILD   ?= build/m64
BUILD       := $(DESIGN_ROOT)/$(M64_BUILD)
DESIGN_JSON := build/m64/src/design.json
FUNC_SDC    := constraints/func.sdc
FLOW_CONFIG := flow/config_m64.mk
GRADE_CONFIG_FILES := flow/config_lp.mk
GRADE_FLOORPLAN_FILES := flow/m64/macros.tcl
GRADE_PLACE_HOOKS := flow/hooks/post_global_place_lp.tcl flow/hooks/spares.tcl
GRADE_CTS_HOOKS   := flow/hooks/pre_cts_lp.tcl flow/m64/post_cts.tcl
SIGNOFF_NAME  := grasse_prs_m64
SYNTH_GATE_MIN_BITS := 4
XCHECK_DESIGN := build/m64/src/design.json
WIDE_SRAM   := fakeram_256x64
else
BUILD       := $(DESIGN_ROOT)/build/flow
DESIGN_JSON := design.json
FUNC_SDC    := constraints/func.sdc
FLOW_CONFIG := flow/config.mk
GRADE_PLACE_HOOKS :=
endif
# ECO3=1 takes a released layout's grade (lp, 1200 or m64) through its stages
# again from the copy that the intake patch makes (eco/eco3.mk), in
# build/lp_eco3, build/1200_eco3 or build/m64_eco3; ECO3_BUILD puts a trial
# layout in a folder of its own.
ifeq ($(ECO3),1)
ECO3_NAME     := $(GRADE)_eco3
ECO3_BUILD    ?= build/$(ECO3_NAME)
BUILD         := $(DESIGN_ROOT)/$(ECO3_BUILD)
DESIGN_JSON   := build/$(ECO3_NAME)/src/design.json
XCHECK_DESIGN := $(DESIGN_JSON)
SIGNOFF_NAME  := grasse_prs_$(ECO3_NAME)
ifeq ($(GRADE),1200)
FLOW_CONFIG   := flow/config_1200_eco3.mk
endif
endif
FLOW_CONFIG_FILES := $(sort flow/config.mk $(FLOW_CONFIG) $(GRADE_CONFIG_FILES))
STAMPS      := $(BUILD)/stamps
TOOLS_DIR   := $(DESIGN_ROOT)/tools

include tools/tools.mk

NUM_ENTRIES ?= 24
SYNTH_SETUP_MARGIN ?= 120
PYTHON      ?= python3

# SOURCES
# The RTL list is the one of design.json. PLACEHOLDER=1 takes the stand-in top
# under build/flow/placeholder, for exercising the flow before the top exists;
# it has none of the datapath registers that the slice placement looks for.
FLOORPLAN_DIR := $(DESIGN_ROOT)/flow/floorplan
ifeq ($(PLACEHOLDER),1)
RTL_FILES  := $(BUILD)/placeholder/grasse_prs.sv $(foreach unit,clk_div clock_gate passthrough sram_256x32 sram_256x128,rtl/prs_$(unit).sv)
SLICES_TCL :=
else
RTL_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SLICES_TCL := $(FLOORPLAN_DIR)/slices.tcl
endif

# KIT
KIT_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELLS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
                $(KIT_LIBS)/asap7sc7p5t_$(group)))
# The twiddle and accumulator RAMs: one 256 x 128 SRAM each, or two 256 x 64
# in the derivative grasse_prs_m64
WIDE_SRAM  ?= fakeram_256x128
SRAM_LIBS  := $(KIT_LIBS)/fakeram7_256x32.lib $(KIT_LIBS)/$(WIDE_SRAM).lib
FAST_CELLS := $(subst _SS_,_FF_,$(SLOW_CELLS))

# Flops stay DFFHQN, which have a scan twin, and the scan flops may be sized.
# The small-drive logic cells (xp in their names) stay out as in synthesis, but
# the delay cells HB1xp67 to HB4xp67 are free for hold repair: HB4xp67 gives
# about 29 ps at FF for the area of a BUFx4, where a BUFx2 gives 11.
LAYOUT_DONT_USE := *x1p*_ASAP7* $(foreach kind,A2O1A1 AOI INV O2A1O1 OAI HA MAJI NAND NOR XNOR XOR,$(kind)*xp*_ASAP7*) \
  DFFHQx4* DFFLQx4* SDFL* ICGx*DC*

# LAYOUT
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/grasse_prs/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base \
  DESIGN_ROOT=$(DESIGN_ROOT) SYNTH_OUT=$(BUILD)/synth FLOORPLAN_DIR=$(FLOORPLAN_DIR) SLICES_TCL=$(SLICES_TCL) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  $(ORFS_TOOL_VARS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# $(1): stage, $(2): odb and sdc of the stage without suffix, $(3): 1 once the tree is built.
# Writes build/flow/STAGE/grasse_prs.{def,v} and summary.txt.
define write_views
	mkdir -p $(BUILD)/$(1)
	STAGE_ODB=$(2).odb STAGE_SDC=$(2).sdc STAGE_TREE=$(3) STAGE_TIMED=$(if $(filter floorplan,$(1)),0,1) STAGE_DEF=$(BUILD)/$(1)/grasse_prs.def \
	  STAGE_NETLIST=$(BUILD)/$(1)/grasse_prs.v STAGE_SUMMARY=$(BUILD)/$(1)/summary.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_CONTROLS_FREE=1 INPUT_HOLD_IDEAL=1 CHECK_LIBS='$(CHECK_LIBS)' \
	  $(OPENROAD_EXE) -exit -no_init $(DESIGN_ROOT)/flow/stage_views.tcl > $(BUILD)/$(1)/views.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/views.log; exit 1; }
	$(PYTHON) flow/vt_share.py $(BUILD)/$(1)/grasse_prs.v >> $(BUILD)/$(1)/summary.txt
	@cat $(BUILD)/$(1)/summary.txt
endef

# A stage runs again when the content of its inputs changes, not their dates:
# its checksum file is rewritten only when the sums of its inputs differ.
# $(1): checksum file, $(2): input files, $(3): settings that count too
define checksum
	@mkdir -p $(STAMPS)
	@for file in $(2); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@{ sha256sum $(2) | sed 's|$(DESIGN_ROOT)/||'; echo '$(3)'; } | sha256sum > $(1).$$$$ \
	  && if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.DELETE_ON_ERROR:

PHONY_EXTRA := profile released-views spares
.PHONY: $(PHONY_EXTRA) eco1-src eco1-synth eco1-edits eco1 eco1-own-checks eco1-timing eco2-src eco2-synth eco2-edits eco2-spares eco2 eco2-own-checks eco2-timing eco2-spares-check eco2-spares-faults all synth floorplan place cts groute route finish views signoff early ci checks check-faults equiv timing outline images power-sources clean input-hold clock-gating own-checks release pin-table drc-windows drc-seeds FORCE
all: finish views

# SYNTHESIS
# SYNTH_SDC_FILE: the constraints that synthesis reads, by default the layout's.
SYNTH_SDC_FILE ?= $(FUNC_SDC)
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC_FILE)
$(STAMPS)/synth.sum: FORCE
	$(call checksum,$@,$(SYNTH_INPUTS),$(NUM_ENTRIES) $(SYNTH_SETUP_MARGIN) $(SLOW_CELLS) $(SRAM_LIBS) $(SYNTH_EXE)$(if $(SYNTH_GATE_MIN_BITS), $(SYNTH_GATE_MIN_BITS)))

$(BUILD)/synth/grasse_prs.v: $(STAMPS)/synth.sum
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	SYNTH_THREADS=$(THREADS) SYNTH_CELL_LIBS='$(SLOW_CELLS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS)' SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
	  DESIGN_TOP=grasse_prs NUM_ENTRIES=$(NUM_ENTRIES) SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) SYNTH_SDC=$(SYNTH_SDC_FILE) \
	  SYNTH_RTL_FILES='$(RTL_FILES)' $(call synth_command,$(BUILD)/synth) \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(PYTHON) flow/vt_share.py $(BUILD)/synth/cells.rpt | tee $(BUILD)/synth/vt_share.txt

synth: $(BUILD)/synth/grasse_prs.v

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/synth/grasse_prs.v $(FUNC_SDC) $(FLOW_CONFIG_FILES) flow/hooks/post_floorplan.tcl \
  $(wildcard $(FLOORPLAN_DIR)/*.tcl) $(ORFS_TOOL_FILES) $(GRADE_FLOORPLAN_FILES)
$(STAMPS)/floorplan.sum: $(BUILD)/synth/grasse_prs.v FORCE
	$(call checksum,$@,$(FLOORPLAN_INPUTS),$(LAYOUT_DONT_USE) $(OPENROAD_EXE))

$(BUILD)/floorplan/grasse_prs.def: $(STAMPS)/floorplan.sum
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth/grasse_prs.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_views,floorplan,$(ORFS_RESULTS)/2_floorplan,0)

floorplan: $(BUILD)/floorplan/grasse_prs.def

# PLACEMENT
PLACE_INPUTS = $(ORFS_RESULTS)/2_floorplan.odb $(FLOW_CONFIG_FILES) flow/hooks/post_global_place.tcl $(GRADE_PLACE_HOOKS) \
  $(wildcard $(FLOORPLAN_DIR)/*.tcl)
$(STAMPS)/place.sum: $(BUILD)/floorplan/grasse_prs.def FORCE
	$(call checksum,$@,$(PLACE_INPUTS),$(LAYOUT_DONT_USE))

$(BUILD)/place/grasse_prs.def: $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call write_views,place,$(ORFS_RESULTS)/3_place,0)

place: $(BUILD)/place/grasse_prs.def

# CLOCK TREE
CTS_INPUTS = $(ORFS_RESULTS)/3_place.odb $(FLOW_CONFIG_FILES) flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl $(FUNC_SDC) $(GRADE_CTS_HOOKS)
$(STAMPS)/cts.sum: $(BUILD)/place/grasse_prs.def FORCE
	$(call checksum,$@,$(CTS_INPUTS),$(LAYOUT_DONT_USE))

$(BUILD)/cts/grasse_prs.def: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	$(call write_views,cts,$(ORFS_RESULTS)/4_cts,1)

cts: $(BUILD)/cts/grasse_prs.def

# GLOBAL ROUTING
# Judged on its own before detailed routing: the congestion table and the
# stage's slack decide whether detailed routing is worth starting.
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/grasse_prs/base
GROUTE_INPUTS = $(ORFS_RESULTS)/4_cts.odb $(FLOW_CONFIG_FILES)
$(STAMPS)/groute.sum: $(BUILD)/cts/grasse_prs.def FORCE
	$(call checksum,$@,$(GROUTE_INPUTS),$(LAYOUT_DONT_USE))

$(BUILD)/groute/congestion.txt: $(STAMPS)/groute.sum
	mkdir -p $(BUILD)/groute
	$(ORFS) do-5_1_grt || { grep -A12 'Final congestion report' $(ORFS_LOGS)/5_1_grt.log | tail -13; exit 1; }
	grep -A12 'Final congestion report' $(ORFS_LOGS)/5_1_grt.log | tail -13 > $@.tmp && mv $@.tmp $@
	@cat $@

groute: $(BUILD)/groute/congestion.txt

# DETAILED ROUTING
ROUTE_INPUTS = $(ORFS_RESULTS)/5_1_grt.odb $(FLOW_CONFIG_FILES)
$(STAMPS)/route.sum: $(BUILD)/groute/congestion.txt FORCE
	$(call checksum,$@,$(ROUTE_INPUTS),$(LAYOUT_DONT_USE))

$(BUILD)/route/grasse_prs.def: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_views,route,$(ORFS_RESULTS)/5_route,1)

route: $(BUILD)/route/grasse_prs.def

# FINISH
FINISH_INPUTS = $(ORFS_RESULTS)/5_route.odb $(FLOW_CONFIG_FILES) flow/hooks/pre_final_report.tcl
$(STAMPS)/finish.sum: $(BUILD)/route/grasse_prs.def FORCE
	$(call checksum,$@,$(FINISH_INPUTS),$(LAYOUT_DONT_USE))

$(BUILD)/final/grasse_prs.def: $(STAMPS)/finish.sum
	$(ORFS) do-finish do-gds
	$(call write_views,final,$(ORFS_RESULTS)/6_final,1)
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/grasse_prs.gds

finish: $(BUILD)/final/grasse_prs.def

# CHECKS ON THE PLACED DESIGN
CHECK_LIBS = $(SLOW_CELLS) $(SRAM_LIBS)
checks: $(BUILD)/place/grasse_prs.def
	CHECK_SDC=$(FUNC_SDC) bash flow/checks/run_checks.sh $(ORFS_RESULTS)/3_place.odb $(BUILD)/checks/func
	CHECK_SDC=constraints/shift.sdc bash flow/checks/run_checks.sh $(ORFS_RESULTS)/3_place.odb $(BUILD)/checks/shift
CHECK_SDC ?= $(FUNC_SDC)
# The SDC of a mode, func or shift, in a shell loop over $$mode
mode_sdc = $$([ $(1) = func ] && echo $(FUNC_SDC) || echo constraints/$(1).sdc)
export CHECK_LIBS OPENROAD_EXE

# TIMING BY CORNER
# One session a corner on a stage's database: TIMING_STAGE=cts (estimates from
# placement), groute or route (global-route estimates) or final (the flow's SPEF).
TIMING_STAGE ?= cts
TIMING_ODB_place = 3_place
TIMING_ODB_cts   = 4_cts
TIMING_ODB_groute = 5_1_grt
TIMING_ODB_route = 5_route
TIMING_ODB_final = 6_final
# TIMING_STAGE=signoff: the final database with sign-off's parasitics of this layout
TIMING_ODB_signoff = 6_final
TIMING_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
TIMING_MODE ?= func
timing:
	@mkdir -p $(BUILD)/timing/$(TIMING_STAGE)
	@for corner in slow fast; do \
	  libs='$(SLOW_CELLS) $(SRAM_LIBS)'; [ $$corner = fast ] && libs='$(FAST_CELLS) $(SRAM_LIBS)'; \
	  report=$(BUILD)/timing/$(TIMING_STAGE)/$(TIMING_MODE)_$$corner.rpt; \
	  spef=$(TIMING_SIGNOFF)/parasitics/SS.spef; [ $$corner = fast ] && spef=$(TIMING_SIGNOFF)/parasitics/FF.spef; \
	  $(if $(filter signoff,$(TIMING_STAGE)),test -s $$spef || { echo "timing: no sign-off parasitics $$spef"; exit 1; };) \
	  TIMING_ODB=$(ORFS_RESULTS)/$(TIMING_ODB_$(TIMING_STAGE)).odb TIMING_LIBS="$$libs" TIMING_CORNER=$$corner \
	    TIMING_SDC=$(if $(filter func,$(TIMING_MODE)),$(FUNC_SDC),constraints/$(TIMING_MODE).sdc) TIMING_REPORT=$$report PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    TIMING_PARASITICS=$(if $(filter cts,$(TIMING_STAGE)),placement,global_routing) \
	    TIMING_SPEF=$(if $(filter final,$(TIMING_STAGE)),$(ORFS_RESULTS)/6_final.spef)$(if $(filter signoff,$(TIMING_STAGE)),$$spef) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/corner_timing.tcl > $$report.log 2>&1 \
	    || { tail -20 $$report.log; exit 1; }; \
	  head -5 $$report; grep "^clock_mean\|^port_register" $$report; \
	done

# SLACK PROFILE
# Setup at SS by unit, the endpoints within 0 to 100 ps and the 20 worst paths
# of a stage (TIMING_STAGE as for timing), for reading where a clock is missed.
profile:
	@mkdir -p $(BUILD)/timing/$(TIMING_STAGE)
	report=$(BUILD)/timing/$(TIMING_STAGE)/profile_slow.rpt; \
	TIMING_ODB=$(ORFS_RESULTS)/$(TIMING_ODB_$(TIMING_STAGE)).odb TIMING_LIBS='$(SLOW_CELLS) $(SRAM_LIBS)' TIMING_CORNER=slow \
	  TIMING_SDC=$(FUNC_SDC) PROFILE_REPORT=$$report TIMING_IDEAL=$(if $(filter place,$(TIMING_STAGE)),1,0) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TIMING_PARASITICS=$(if $(filter place cts,$(TIMING_STAGE)),placement,global_routing) \
	  TIMING_SPEF=$(if $(filter final,$(TIMING_STAGE)),$(ORFS_RESULTS)/6_final.spef)$(if $(filter signoff,$(TIMING_STAGE)),$(TIMING_SIGNOFF)/parasitics/SS.spef) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/slack_profile.tcl > $$report.log 2>&1 \
	  || { tail -20 $$report.log; exit 1; }; \
	cat $$report

# RISING CLOCK EDGE AT EVERY REGISTER
# In each mode, the register clock pins (SRAM clock pins included) of the
# routed netlist that a rising clock edge reaches, in the OpenSTA that reads
# the written SDC files, on the flow's SPEF at SS. Fails if any pin has none.
REACH_DIR = $(CHECKS_DIR)/clock_reach
.PHONY: clock-reach
clock-reach:
	@mkdir -p $(REACH_DIR)
	@for file in $(FINAL_DIR)/grasse_prs.v $(FINAL_RESULTS)/6_final.spef; do \
	  test -s $$file || { echo "clock-reach: missing $$file"; exit 1; }; \
	done
	@failed=0; for mode in func shift; do \
	  REACH_LIBS='$(SLOW_CELLS) $(SRAM_LIBS)' REACH_NETLIST=$(FINAL_DIR)/grasse_prs.v REACH_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    REACH_SDC=$(call mode_sdc,$$mode) REACH_MODE=$$mode REACH_REPORT=$(REACH_DIR)/$$mode.txt \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/clock_reach.tcl > $(REACH_DIR)/$$mode.log 2>&1 || failed=1; \
	  grep "^clock_reach $$mode: [0-9]" $(REACH_DIR)/$$mode.log || { echo "clock-reach: no result in $(REACH_DIR)/$$mode.log"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock-reach: FAIL"; exit 1; fi; echo "clock-reach: PASS"

# EQUIVALENCE OF THE PLACED NETLIST
# EQUIV_STAGE=cts (or route, final) proves a later netlist the same way.
EQUIV_STAGE ?= place
equiv: $(BUILD)/$(EQUIV_STAGE)/grasse_prs.def
	SYNTH_CELL_LIBS='$(SLOW_CELLS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS)' SYNTH_RTL_FILES='$(abspath $(RTL_FILES))' \
	  NUM_ENTRIES=$(NUM_ENTRIES) STAGES_DIR=$(BUILD)/synth/stages THREADS=$(THREADS) \
	  $(call equiv_command,$(BUILD)/equiv/$(EQUIV_STAGE),$(BUILD)/$(EQUIV_STAGE)/grasse_prs.v)

# HAND-OFF VIEWS
# One session a corner on the final database. The parasitics are sign-off's
# own when its copy of the layout is this one, else the platform's rules.
VIEWS         := $(if $(filter 1200,$(GRADE)),$(if $(ECO3),$(BUILD)/views,$(DESIGN_ROOT)/build/eco2/views),$(BUILD)/views)
VIEWS_CORNERS := SS TT FF
VIEWS_LIBS_SS  = $(SLOW_CELLS) $(SRAM_LIBS)
VIEWS_LIBS_TT  = $(subst _SS_,_TT_,$(SLOW_CELLS)) $(SRAM_LIBS)
VIEWS_LIBS_FF  = $(FAST_CELLS) $(SRAM_LIBS)
# The views are of the released layouts: the low-power layout (release 1.4.1)
# at 1.0625 GHz and ECO 2 on the 1.2 GHz grade (release 1.3). The own checks
# take FINAL_DIR, FINAL_RESULTS, CHECKS_DIR and SIGNOFF_NAME of the layout
# that they judge, by default the 1.0.1 one, and with GRADE=1200 or lp those
# of that layout.
ifeq ($(ECO3),1)
RELEASED_DIR     = $(BUILD)/final
RELEASED_RESULTS = $(ORFS_RESULTS)
RELEASED_CONFIG  = signoff/$(SIGNOFF_NAME).toml
RELEASED_NAME    = $(SIGNOFF_NAME)
else ifeq ($(GRADE),1200)
RELEASED_DIR     = $(DESIGN_ROOT)/build/eco2/final
RELEASED_RESULTS = $(DESIGN_ROOT)/build/g1200/orfs/results/asap7/grasse_prs/eco2
RELEASED_CONFIG  = signoff/grasse_prs_1200_eco2.toml
RELEASED_NAME    = grasse_prs_1200_eco2
else ifeq ($(GRADE),lp)
RELEASED_DIR     = $(BUILD)/final
RELEASED_RESULTS = $(ORFS_RESULTS)
RELEASED_CONFIG  = signoff/grasse_prs_lp.toml
RELEASED_NAME    = grasse_prs_lp
else ifeq ($(GRADE),m64)
RELEASED_DIR     = $(BUILD)/final
RELEASED_RESULTS = $(ORFS_RESULTS)
RELEASED_CONFIG  = signoff/grasse_prs_m64.toml
RELEASED_NAME    = grasse_prs_m64
else
RELEASED_DIR     = $(DESIGN_ROOT)/build/eco1/final
RELEASED_RESULTS = $(BUILD)/orfs/results/asap7/grasse_prs/eco1
RELEASED_CONFIG  = signoff/grasse_prs_eco1.toml
RELEASED_NAME    = grasse_prs_eco1
endif
FINAL_DIR     ?= $(BUILD)/final
FINAL_RESULTS ?= $(ORFS_RESULTS)
CHECKS_DIR    ?= $(BUILD)
SIGNOFF_NAME  ?= grasse_prs
signoff_spef_dir = $(if $(1),$(shell cmp -s $(1)/layout/final.def $(2)/grasse_prs.def && echo $(1)/parasitics))
VIEWS_SIGNOFF ?= $(firstword $(wildcard $(BUILD)/signoff/$(RELEASED_NAME)))
VIEWS_SPEF_DIR = $(call signoff_spef_dir,$(VIEWS_SIGNOFF),$(RELEASED_DIR))
# make views writes the released layouts' views, those of ECO 3 (release
# 1.6): build/lp_eco3/views, build/1200_eco3/views and build/m64_eco3/views.
ifeq ($(GRADE),)
views: eco3
	$(ECO3_MAKE) GRADE=lp released-views
	$(ECO3_MAKE) GRADE=1200 released-views
	$(ECO3_MAKE) GRADE=m64 released-views
endif

released-views: $(RELEASED_DIR)/grasse_prs.def
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/sdc $(VIEWS)/logs
	cp $(RELEASED_DIR)/grasse_prs.gds $(VIEWS)/grasse_prs.gds
	cp $(FUNC_SDC) constraints/shift.sdc $(VIEWS)/sdc/
	grep -v 'set_driving_cell' $(FUNC_SDC) > $(VIEWS)/logs/func_model.sdc
	! grep -n driving_cell $(VIEWS)/logs/func_model.sdc
	@echo "views: parasitics $(or $(VIEWS_SPEF_DIR),extracted with the platform's rules)"
	@layout=1; for corner in $(VIEWS_CORNERS); do \
	  libs='$(VIEWS_LIBS_SS)'; [ $$corner = TT ] && libs='$(VIEWS_LIBS_TT)'; [ $$corner = FF ] && libs='$(VIEWS_LIBS_FF)'; \
	  spef=$(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/$$corner.spef); \
	  if [ -n "$$spef" ] && [ ! -s "$$spef" ]; then echo "views: missing $$spef"; exit 1; fi; \
	  VIEWS_ODB=$(RELEASED_RESULTS)/6_final.odb VIEWS_LIBS="$$libs" VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	    VIEWS_LAYOUT=$$layout VIEWS_PORTS=$(VIEWS)/logs/ports.txt VIEWS_SPEF_IN=$$spef \
	    VIEWS_SDC=$(VIEWS)/logs/func_model.sdc VIEWS_SUMMARY=$(VIEWS)/logs/$$corner.txt \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/write_views.tcl > $(VIEWS)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/$$corner.log; exit 1; }; \
	  layout=0; \
	done
	$(PYTHON) flow/cut_obstructions.py $(VIEWS)/logs/abstract.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(VIEWS)/grasse_prs.lef
	$(PYTHON) flow/check_lef.py $(VIEWS)/grasse_prs.lef $(VIEWS)/logs/ports.txt \
	  --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
	$(PYTHON) scripts/scan_order.py $(VIEWS)/grasse_prs.v $(VIEWS)/grasse_prs_scan.txt
	@for mode in func shift; do \
	  VIEWS_LIBS='$(VIEWS_LIBS_SS)' VIEWS_NETLIST=$(VIEWS)/grasse_prs.v VIEWS_SPEF=$(VIEWS)/grasse_prs_SS.spef \
	    VIEWS_SDC=$(call mode_sdc,$$mode) VIEWS_WRITTEN_SDC=$(VIEWS)/sdc/grasse_prs_$$mode.sdc \
	    sta -no_init -no_splash -exit flow/write_mode_sdc.tcl > $(VIEWS)/logs/sdc_$$mode.log 2>&1; \
	  grep -q "^# generated by" $(VIEWS)/sdc/grasse_prs_$$mode.sdc || { tail -20 $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner VIEWS_PORTS=$(VIEWS)/logs/ports.txt \
	    VIEWS_WRAPPER=$(VIEWS)/logs/wrapper.v VIEWS_ARCS=$(VIEWS)/logs/arcs_by_corner.txt \
	    sta -no_init -no_splash -exit flow/check_views.tcl > $(VIEWS)/logs/check_$$corner.log 2>&1 \
	    || { cat $(VIEWS)/logs/check_$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEWS)/logs/check_$$corner.log; \
	done
	$(PYTHON) flow/view_arcs.py $(VIEWS)/logs/arcs_by_corner.txt \
	  $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS)/grasse_prs_$(corner).lib) \
	  > $(VIEWS)/logs/arcs.txt || { cat $(VIEWS)/logs/arcs.txt; exit 1; }
	@cat $(VIEWS)/logs/arcs.txt
# Flat timing of the hand-off netlist at SS and FF runs beside the read-back
# of each mode SDC, two sessions of each at a time.
	@for corner in SS FF; do \
	  libs='$(VIEWS_LIBS_SS)'; [ $$corner = FF ] && libs='$(VIEWS_LIBS_FF)'; \
	  FLAT_LIBS="$$libs" FLAT_NETLIST=$(VIEWS)/grasse_prs.v FLAT_SPEF=$(VIEWS)/grasse_prs_$$corner.spef \
	    FLAT_SDC=$(VIEWS)/logs/func_model.sdc FLAT_FIGURES=$(VIEWS)/logs/flat_$$corner.txt \
	    sta -no_init -no_splash -exit flow/flat_port_timing.tcl > $(VIEWS)/logs/flat_$$corner.log 2>&1 & \
	  flat="$$flat $$!"; \
	done; \
	for mode in func shift; do for corner in SS FF; do \
	  libs='$(VIEWS_LIBS_SS)'; [ $$corner = FF ] && libs='$(VIEWS_LIBS_FF)'; pair=; \
	  for file in committed handoff; do \
	    sdc=$(call mode_sdc,$$mode); also=$(VIEWS)/sdc/grasse_prs_$$mode.sdc; \
	    [ $$file = handoff ] && sdc=$(VIEWS)/sdc/grasse_prs_$$mode.sdc && also=; \
	    SDC_LIBS="$$libs" SDC_NETLIST=$(VIEWS)/grasse_prs.v SDC_SPEF=$(VIEWS)/grasse_prs_$$corner.spef \
	      SDC_IN=$$sdc SDC_ALSO=$$also SDC_OUT=$(VIEWS)/logs/sdc_$${mode}_$${corner}_$$file.sdc \
	      SDC_REPORT=$(VIEWS)/logs/sdc_$${mode}_$${corner}_$$file.txt \
	      sta -no_init -no_splash -exit flow/sdc_as_read.tcl > $(VIEWS)/logs/sdc_$${mode}_$${corner}_$$file.log 2>&1 & \
	    pair="$$pair $$!"; \
	  done; \
	  wait $$pair; \
	done; done; \
	wait $$flat
	@status=0; for mode in func shift; do \
	  read=$(VIEWS)/logs/sdc_$$mode; \
	  $(PYTHON) flow/compare_sdc.py $$mode $(foreach corner,SS FF,$(corner)=$${read}_$(corner)_committed.sdc=$${read}_$(corner)_committed.txt=$${read}_$(corner)_handoff.sdc=$${read}_$(corner)_handoff.txt) \
	    || status=1; \
	done > $(VIEWS)/logs/sdc_compare.txt; cat $(VIEWS)/logs/sdc_compare.txt; exit $$status
	$(PYTHON) flow/liberty_vs_flat.py $(VIEWS)/logs/func_model.sdc \
	  $(foreach corner,SS FF,$(corner)=$(VIEWS)/grasse_prs_$(corner).lib=$(VIEWS)/logs/flat_$(corner).txt) \
	  > $(VIEWS)/logs/liberty_vs_flat.txt; status=$$?; cat $(VIEWS)/logs/liberty_vs_flat.txt; exit $$status
	@cd $(VIEWS) && ls -l grasse_prs* sdc

# PIN TABLE
# Written into the documents from the abstract of the last make views.
pin-table: $(VIEWS)/grasse_prs.lef
	$(PYTHON) flow/pin_table.py $< doc/pins.rst

# INPUT HOLD
# Hold from every data input, in both modes at SS, TT and FF, with the stated
# BUFx2 driver and with an ideal input transition: one session each, on the
# routed layout with sign-off's parasitics where its copy of the layout is
# this one, else with the flow's. Fails if any path misses.
HOLD_DIR = $(CHECKS_DIR)/input_hold
HOLD_SIGNOFF ?= $(firstword $(wildcard $(BUILD)/signoff/$(SIGNOFF_NAME)))
HOLD_SPEF_DIR = $(call signoff_spef_dir,$(HOLD_SIGNOFF),$(FINAL_DIR))
input-hold: $(FINAL_DIR)/grasse_prs.def
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@echo "input-hold: parasitics $(or $(HOLD_SPEF_DIR),of the flow ($(FINAL_RESULTS)/6_final.spef))"
	@failed=0; for mode in func shift; do for corner in $(VIEWS_CORNERS); do for driver in stated ideal; do \
	  libs='$(VIEWS_LIBS_SS)'; [ $$corner = TT ] && libs='$(VIEWS_LIBS_TT)'; [ $$corner = FF ] && libs='$(VIEWS_LIBS_FF)'; \
	  spef=$(if $(HOLD_SPEF_DIR),$(HOLD_SPEF_DIR)/$$corner.spef,$(FINAL_RESULTS)/6_final.spef); \
	  log=$(HOLD_DIR)/$${mode}_$${corner}_$$driver.log; \
	  HOLD_ODB=$(FINAL_RESULTS)/6_final.odb HOLD_SPEF=$$spef HOLD_LIBS="$$libs" HOLD_SDC=$(call mode_sdc,$$mode) \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_DRIVER=$$driver PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/input_hold.tcl > $$log 2>&1 || failed=1; \
	  grep -q "^input_hold: PASS" $$log || failed=1; \
	  grep "^input_hold: [a-z]* [A-Z]* [a-z]*:" $$log || { echo "input-hold: no result in $$log"; tail -5 $$log; }; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "input-hold: FAIL"; exit 1; fi; echo "input-hold: PASS"

# DRC OF THE WINDOWS THAT SIGN-OFF DID NOT DRAW
# Sign-off runs the deck on a drawn sample of windows, and the seeded runs
# in DRC_RUNS stop reaching new ones. The flow's own deck runs here on a clip
# of each window that none of them drew, with 1 um round it, and a marker
# counts when its middle lies in the window. The latch-up rule ACTIVE.LUP.1
# looks 30 um round every transistor, so where it marks, the window runs
# again with 31 um round it. On the whole GDS the deck did not finish in
# any mode (runs/drc.rst).
# Seeded runs: make -j 4 drc-seeds (sign-off's drc alone, three threads each).
DRC_SEEDS ?= $(shell seq 2 23)
DRC_SEED_DIR = $(DESIGN_ROOT)/build/signoff
drc-seeds: $(foreach seed,$(DRC_SEEDS),drc-seed-$(seed))
drc-seed-%: $(BUILD)/final/grasse_prs.def
	signoff run signoff/grasse_prs.toml --only drc --seed $* -j 3 --out $(DRC_SEED_DIR)/drc_seed$* > /dev/null \
	  || { tail -20 $(DRC_SEED_DIR)/drc_seed$*/drc/*.log; exit 1; }
	@echo "drc seed $*: passed"

DRC_RUNS ?= $(sort $(wildcard $(BUILD)/signoff/grasse_prs $(DRC_SEED_DIR)/drc_seed*))
DRC_JOBS ?= 6
drc-windows: $(BUILD)/final/grasse_prs.def
	rm -rf $(BUILD)/drc && mkdir -p $(BUILD)/drc
	$(PYTHON) scripts/drc_clips.py --gds $(BUILD)/final/grasse_prs.gds --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
	  --def $(BUILD)/final/grasse_prs.def --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef $(WIDE_SRAM).lef) \
	  --runs $(DRC_RUNS) --out $(BUILD)/drc --jobs $(DRC_JOBS) --wide ACTIVE.LUP.1=31 > $(BUILD)/drc/windows.txt \
	  || { cat $(BUILD)/drc/windows.txt; exit 1; }
	@cat $(BUILD)/drc/windows.txt

# SIGN-OFF
# The views and the input-hold check read sign-off's parasitics from its
# folder: build/flow/signoff/NAME for the 1.0625 GHz layouts and
# build/g1200/signoff/grasse_prs_1200 for the 1.2 GHz grade.
# All six layouts: release 1.0.1, ECO 1 on it (release 1.1), the 1.2 GHz
# grade (release 1.2), ECO 2 on the grade (release 1.3), the low-power
# layout (releases 1.4 and 1.4.1), the derivative grasse_prs_m64
# (releases 1.5 and 1.5.1), and ECO 3 on the last three (release 1.6). Each
# whole run takes one to two and a half hours, most of
# it in the gate-level runs, so they go side by side, three threads each.
SIGNOFF_JOBS ?= 3
# A whole run's own process took up to 7 GB, and with six side by side on a
# 47 GB machine the kernel stopped one for memory, so at most
# SIGNOFF_PARALLEL run at once, in the order below (longest first).
SIGNOFF_PARALLEL ?= 4
SIGNOFF_RUNS = signoff/grasse_prs_m64_eco3.toml:$(DESIGN_ROOT)/build/m64_eco3/signoff/grasse_prs_m64_eco3 \
  signoff/grasse_prs_lp_eco3.toml:$(DESIGN_ROOT)/build/lp_eco3/signoff/grasse_prs_lp_eco3 \
  signoff/grasse_prs_1200_eco3.toml:$(DESIGN_ROOT)/build/1200_eco3/signoff/grasse_prs_1200_eco3 \
  signoff/grasse_prs_m64.toml:$(M64_SIGNOFF)/grasse_prs_m64 \
  signoff/grasse_prs_lp.toml:$(LP_SIGNOFF)/grasse_prs_lp \
  signoff/grasse_prs_1200.toml:$(G1200_SIGNOFF)/grasse_prs_1200 \
  signoff/grasse_prs_1200_eco2.toml:$(G1200_SIGNOFF)/grasse_prs_1200_eco2 \
  signoff/grasse_prs.toml:$(BUILD)/signoff/grasse_prs \
  signoff/grasse_prs_eco1.toml:$(BUILD)/signoff/grasse_prs_eco1
G1200_SIGNOFF = $(DESIGN_ROOT)/build/g1200/signoff
LP_SIGNOFF    = $(DESIGN_ROOT)/build/lp/signoff
M64_SIGNOFF   = $(DESIGN_ROOT)/build/m64/signoff
ECO3_SIGNOFF  = $(foreach name,lp 1200 m64,$(DESIGN_ROOT)/build/$(name)_eco3/signoff)
signoff: finish eco1 eco1-src grade1200 eco2 lp m64 eco3
	mkdir -p $(BUILD)/signoff $(G1200_SIGNOFF) $(LP_SIGNOFF) $(M64_SIGNOFF) $(ECO3_SIGNOFF)
	@printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_PARALLEL) -I RUN sh -c \
	  'set -- $$(echo RUN | tr : " "); echo "signoff: $$1 in $$2"; \
	   signoff run $$1 -j $(SIGNOFF_JOBS) --out $$2 > $$2.log 2>&1; status=$$?; tail -1 $$2.log; exit $$status' \
	  || { echo "signoff: a whole run failed"; exit 1; }
	$(MAKE) own-checks
	$(MAKE) eco1-own-checks
	$(G1200_MAKE) own-checks
	$(MAKE) eco2-own-checks
	$(LP_MAKE) own-checks
	$(M64_MAKE) own-checks
	$(ECO3_MAKE) GRADE=lp own-checks
	$(ECO3_MAKE) GRADE=1200 own-checks
	$(ECO3_MAKE) GRADE=m64 own-checks
	$(MAKE) views

# The release bars on the three released layouts of release 1.6, ECO 3 on
# the low-power layout, on the 1.2 GHz grade's ECO 2 and on the derivative,
# after make signoff. Their [frozen] starts are the layouts they replace.
RELEASE_CONFIGS = lp_eco3 1200_eco3 m64_eco3
release: eco3 eco1 lp eco2 m64
	@for name in $(RELEASE_CONFIGS); do mkdir -p $(DESIGN_ROOT)/build/$$name/release; done
	@pids=; for name in $(RELEASE_CONFIGS); do \
	  signoff run signoff/grasse_prs_$$name.toml -j $(SIGNOFF_JOBS) --release --out $(DESIGN_ROOT)/build/$$name/release/grasse_prs_$$name \
	    > $(DESIGN_ROOT)/build/$$name/release/grasse_prs_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(RELEASE_CONFIGS); do tail -n 3 $(DESIGN_ROOT)/build/$$name/release/grasse_prs_$$name.log; done; exit $$status

# RUNS THAT STAND FOR A LATER COMMIT
# The whole and release-bar runs of make signoff and make release, from their
# folders, against the checkout: every file each run digested, its
# configuration and the rows of its name in the open items and the record
# must be those of RELEASE_BASE, the commit the runs were judged on.
RELEASE_BASE ?= release-1.6
RELEASE_RUNS  = $(foreach name,lp_eco3 1200_eco3 m64_eco3,\
  whole=signoff/grasse_prs_$(name).toml=$(DESIGN_ROOT)/build/$(name)/signoff/grasse_prs_$(name) \
  release=signoff/grasse_prs_$(name).toml=$(DESIGN_ROOT)/build/$(name)/release/grasse_prs_$(name))
.PHONY: release-inputs
release-inputs:
	$(PYTHON) flow/inputs_unchanged.py --base $(RELEASE_BASE) $(foreach run,$(RELEASE_RUNS),$(run)/report.json)

EARLY_CONFIG = $(if $(ECO3),signoff/$(SIGNOFF_NAME).toml,$(EARLY_GRADE_CONFIG))
EARLY_GRADE_CONFIG = $(if $(filter 1200,$(GRADE)),signoff/grasse_prs_1200.toml,$(if $(filter lp m64,$(GRADE)),signoff/$(SIGNOFF_NAME).toml,signoff/grasse_prs.toml))
early: place
	signoff run $(EARLY_CONFIG) --early $(BUILD)/place/grasse_prs.def

ci:
	bash .ci/run

# OWN CHECKS
# Scan shift through every chain of a stage's netlist, and the four-state
# reset check of the RTL.
SCAN_STAGE ?= final
SCAN_DIR   ?= $(BUILD)/$(SCAN_STAGE)
scan-shift: $(SCAN_DIR)/grasse_prs.def
	$(PYTHON) scripts/scan_shift.py $(SCAN_DIR)/grasse_prs.v --work $(CHECKS_DIR)/scan_shift/$(SCAN_STAGE) \
	  --threads $(THREADS)

XCHECK_DESIGN ?= design.json
xcheck:
	$(call xcheck_command,$(CHECKS_DIR)/xcheck,$(XCHECK_DESIGN))

# Share of flops behind a clock gate, with the ungated ones by unit and reason
clock-gating: $(FINAL_DIR)/grasse_prs.def
	mkdir -p $(CHECKS_DIR)/clock_gating
	$(PYTHON) scripts/clock_gating.py $(FINAL_DIR)/grasse_prs.v --out $(CHECKS_DIR)/clock_gating/report.txt

own-checks: finish
	$(MAKE) scan-shift SCAN_STAGE=final
	$(MAKE) xcheck
	$(MAKE) input-hold
	$(MAKE) clock-gating
	$(if $(filter 1200 lp m64,$(GRADE)),$(MAKE) spares)
	$(if $(filter m64,$(GRADE)),$(MAKE) floorplan-check)

# Floorplan and scan check of the routed layout (scripts/check_floorplan.py)
floorplan-check: $(FINAL_DIR)/grasse_prs.def
	mkdir -p $(CHECKS_DIR)/floorplan_check
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DIR)/grasse_prs.def --config $(FLOW_CONFIG) \
	  --slices $(BUILD)/orfs/reports/asap7/grasse_prs/base/slices.rpt --stage routed \
	  > $(CHECKS_DIR)/floorplan_check/report.txt; status=$$?; tail -1 $(CHECKS_DIR)/floorplan_check/report.txt; exit $$status

# Where the spare cells of the 1.2 GHz grade are, and that each cluster is
# whole, placed and tied (flow/spare_report.py)
spares: $(BUILD)/final/grasse_prs.def
	mkdir -p $(CHECKS_DIR)/spares
	$(PYTHON) flow/spare_report.py $(BUILD)/final/grasse_prs.def $(BUILD)/orfs/reports/asap7/grasse_prs/base/spares.txt --rst \
	  > $(CHECKS_DIR)/spares/report.txt; status=$$?; cat $(CHECKS_DIR)/spares/report.txt; exit $$status

ECO1_CHECKS = FINAL_DIR=$(DESIGN_ROOT)/build/eco1/final FINAL_RESULTS=$(RELEASED_RESULTS) CHECKS_DIR=$(DESIGN_ROOT)/build/eco1 \
  SIGNOFF_NAME=grasse_prs_eco1
eco1-own-checks: eco1 eco1-src
	$(MAKE) scan-shift SCAN_DIR=$(DESIGN_ROOT)/build/eco1/final $(ECO1_CHECKS)
	$(MAKE) xcheck XCHECK_DESIGN=build/eco1/src/design.json $(ECO1_CHECKS)
	$(MAKE) input-hold $(ECO1_CHECKS)
	$(MAKE) clock-gating $(ECO1_CHECKS)

# OUTLINE
# Synthesis at the ends and middle of the NUM_ENTRIES range, for sizing the outline.
OUTLINE_ENTRIES ?= 8 16 24
# OUTLINE_FOR=24 sizes the outline for the frozen NUM_ENTRIES.
OUTLINE_FOR ?=
outline:
	@for entries in $(OUTLINE_ENTRIES); do \
	  mkdir -p $(BUILD)/outline/$$entries; \
	  SYNTH_THREADS=$(THREADS) SYNTH_CELL_LIBS='$(SLOW_CELLS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS)' \
	    DESIGN_TOP=grasse_prs NUM_ENTRIES=$$entries SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) SYNTH_SDC=constraints/func.sdc \
	    SYNTH_RTL_FILES='$(RTL_FILES)' $(call synth_command,$(BUILD)/outline/$$entries) || exit 1; \
	done
	$(PYTHON) flow/size_outline.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(if $(OUTLINE_FOR),--entries $(OUTLINE_FOR)) \
	  $(foreach entries,$(OUTLINE_ENTRIES),$(entries)=$(BUILD)/outline/$(entries)/cells.rpt) \
	  $(if $(wildcard $(BUILD)/place/grasse_prs.v),--placed $(NUM_ENTRIES)=$(BUILD)/place/grasse_prs.v)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/final \
	  $(BUILD)/timing $(BUILD)/views \
	  $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/checks $(BUILD)/equiv $(BUILD)/outline

# Each placed check must fail once on a bad input.
FAULT_DIR = $(BUILD)/checks_faults
check-faults: $(BUILD)/place/grasse_prs.def
	FAULT_DIR=$(FAULT_DIR) STAGE_ODB=$(ORFS_RESULTS)/3_place.odb CHECK_SDC=$(CHECK_SDC) \
	  $(OPENROAD_EXE) -exit -no_init flow/checks/fault_inputs.tcl > $(FAULT_DIR).log 2>&1
	@for fault in wrong_name.sdc unconstrained.sdc macro_overlap.odb supply_open.odb; do \
	  case $$fault in \
	    *.sdc) odb=$(ORFS_RESULTS)/3_place.odb; sdc=$(FAULT_DIR)/$$fault ;; \
	    *.odb) odb=$(FAULT_DIR)/$$fault; sdc=$(CHECK_SDC) ;; \
	  esac; \
	  if CHECK_SDC=$$sdc bash flow/checks/run_checks.sh $$odb $(FAULT_DIR)/$${fault%.*} > $(FAULT_DIR)/$${fault%.*}.log 2>&1; then \
	    echo "check-faults: $$fault was not caught"; exit 1; \
	  else \
	    echo "check-faults: $$fault caught: $$(grep -m1 'CHECK FAIL' $(FAULT_DIR)/$${fault%.*}.log)"; \
	  fi; \
	done

# PICTURES
# The router draws no pictures, so OpenROAD draws them from each stage's DEF.
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram7_256x32.lef $(PLATFORM_LEF)/$(WIDE_SRAM).lef
images:
	@for stage in floorplan place cts route final; do \
	  if [ -f $(BUILD)/$$stage/grasse_prs.def ]; then \
	    QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$(BUILD)/$$stage/grasse_prs.def \
	      IMAGE_PNG=$(BUILD)/$$stage/grasse_prs.png openroad -exit -no_init flow/save_image.tcl \
	      > $(BUILD)/$$stage/image.log 2>&1 && test -s $(BUILD)/$$stage/grasse_prs.png \
	      || { tail -5 $(BUILD)/$$stage/image.log; exit 1; }; \
	    echo "$(BUILD)/$$stage/grasse_prs.png"; \
	  fi; \
	done

# The routed layout for the documents, small enough to keep in the repository
doc/images/layout.png: $(BUILD)/final/grasse_prs.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.4 IMAGE_SIGNALS_ONLY=1 \
	  openroad -exit -no_init flow/save_image.tcl > $(BUILD)/final/layout_image.log 2>&1 \
	  || { tail -5 $(BUILD)/final/layout_image.log; exit 1; }

# The placed cells of the same layout with the registers coloured by unit. OpenROAD
# has eight highlight colours, too few for the units and slices, so KLayout draws it.
doc/images/units.png: $(BUILD)/final/grasse_prs.def
	mkdir -p doc/images
	$(PYTHON) flow/unit_image.py --def $< $(addprefix --lef ,$(IMAGE_LEFS)) --out $(abspath $@)

# The sign-off feed points follow the mesh of the final layout.
power-sources: $(BUILD)/final/grasse_prs.def $(DESIGN_ROOT)/build/eco1/final/grasse_prs.def grade1200 lp eco3
	$(PYTHON) flow/power_sources.py $(BUILD)/final/grasse_prs.def signoff/grasse_prs.toml
	$(PYTHON) flow/power_sources.py $(DESIGN_ROOT)/build/eco1/final/grasse_prs.def signoff/grasse_prs_eco1.toml
	$(PYTHON) flow/power_sources.py $(DESIGN_ROOT)/build/g1200/final/grasse_prs.def signoff/grasse_prs_1200.toml
	$(PYTHON) flow/power_sources.py $(DESIGN_ROOT)/build/lp/final/grasse_prs.def signoff/grasse_prs_lp.toml
	$(PYTHON) flow/power_sources.py $(DESIGN_ROOT)/build/lp_eco3/final/grasse_prs.def signoff/grasse_prs_lp_eco3.toml
	$(PYTHON) flow/power_sources.py $(DESIGN_ROOT)/build/1200_eco3/final/grasse_prs.def signoff/grasse_prs_1200_eco3.toml
	$(PYTHON) flow/power_sources.py $(DESIGN_ROOT)/build/m64_eco3/final/grasse_prs.def signoff/grasse_prs_m64_eco3.toml

ifeq ($(GRADE),)
include eco/eco1.mk
include eco/eco2.mk
include tb/queue_space.mk
endif
include flow/grade1200.mk
include flow/lp.mk
include flow/m64.mk
include eco/eco3.mk
