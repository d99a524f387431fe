# ECO 1
# The patch is applied to a copy of the frozen RTL, model and bench, and the
# copy's cases are made by its own generator. Frozen files stay as they are.
ECO1        := $(DESIGN_ROOT)/build/eco1
ECO1_SRC    := $(ECO1)/src
ECO1_FROZEN := $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv) tests/gen_cases.py design.json
ECO1_RTL    := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(STAMPS)/eco1_src.sum: FORCE
	$(call checksum,$@,eco/eco1.patch $(ECO1_FROZEN),)

$(ECO1_SRC)/patched: $(STAMPS)/eco1_src.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch
	touch $@

$(ECO1_SRC)/design.json: $(ECO1_SRC)/patched eco/design_json.py
	$(PYTHON) $(ECO1_SRC)/tests/gen_cases.py > $(ECO1_SRC)/gen_cases.log 2>&1 || { tail -5 $(ECO1_SRC)/gen_cases.log; exit 1; }
	$(PYTHON) $(ECO1_SRC)/model/test_model.py > $(ECO1_SRC)/model_checks.log 2>&1 || { tail -5 $(ECO1_SRC)/model_checks.log; exit 1; }
	$(PYTHON) eco/design_json.py design.json build/eco1/src > $@.tmp && mv $@.tmp $@

eco1-src: $(ECO1_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen synthesis. Its netlist is the
# reference of the ECO's equivalence and gate-level checks.
$(STAMPS)/eco1_synth.sum: $(ECO1_SRC)/patched FORCE
	$(call checksum,$@,$(ECO1_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,$(NUM_ENTRIES) $(SYNTH_SETUP_MARGIN) $(SLOW_CELLS) $(SRAM_LIBS) $(SYNTH_EXE))

$(ECO1)/synth/grasse_prs.v: $(STAMPS)/eco1_synth.sum
	rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth
	SYNTH_THREADS=$(THREADS) SYNTH_CELL_LIBS='$(SLOW_CELLS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS)' \
	  DESIGN_TOP=grasse_prs NUM_ENTRIES=$(NUM_ENTRIES) SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) SYNTH_SDC=constraints/func.sdc \
	  SYNTH_RTL_FILES='$(ECO1_RTL)' $(call synth_command,$(ECO1)/synth) \
	  || { tail -20 $(ECO1)/synth/synth.log; exit 1; }

eco1-synth: $(ECO1)/synth/grasse_prs.v

# EDIT LIST
# The patched netlist against the routed one, register by register
ECO1_LIB_ARGS = $(addprefix --lib ,$(SLOW_CELLS) $(SRAM_LIBS))
ECO1_SCRIPTS  = eco/derive_patch.py eco/compare.py eco/netlist.py

$(STAMPS)/eco1_edits.sum: $(ECO1)/synth/grasse_prs.v $(BUILD)/final/grasse_prs.def FORCE
	$(call checksum,$@,$(ECO1)/synth/grasse_prs.v $(BUILD)/final/grasse_prs.v $(ECO1_SCRIPTS),$(SLOW_CELLS) $(SRAM_LIBS))

$(ECO1)/edits.tcl: $(STAMPS)/eco1_edits.sum
	$(PYTHON) eco/derive_patch.py --new $(ECO1)/synth/grasse_prs.v --old $(BUILD)/final/grasse_prs.v $(ECO1_LIB_ARGS) \
	  --out $(ECO1)/edits.json --tcl $@.tmp | tee $(ECO1)/edits.txt
	mv $@.tmp $@

eco1-edits: $(ECO1)/edits.tcl

# ECO STAGE
# A stage of its own on the routed database of release 1.0.1, written as the
# fill step of the layout variant eco1, whose report and GDS steps follow.
ECO1_RESULTS := $(BUILD)/orfs/results/asap7/grasse_prs/eco1
ORFS_ECO1     = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco1,$(ORFS))

$(STAMPS)/eco1_stage.sum: $(ECO1)/edits.tcl $(BUILD)/final/grasse_prs.def FORCE
	$(call checksum,$@,$(ECO1)/edits.tcl eco/eco1.tcl $(BUILD)/final/grasse_prs.def flow/config.mk flow/hooks/pre_final_report.tcl,$(OPENROAD_EXE))

$(ECO1)/final/grasse_prs.def: $(STAMPS)/eco1_stage.sum
	rm -rf $(ECO1_RESULTS) $(BUILD)/orfs/logs/asap7/grasse_prs/eco1 $(BUILD)/orfs/reports/asap7/grasse_prs/eco1 $(ECO1)/final
	mkdir -p $(ECO1_RESULTS) $(ECO1)/final
	cp $(ORFS_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_eco_start.sdc
	$(ORFS_ECO1) run RUN_SCRIPT=$(DESIGN_ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 \
	  ECO_EDITS=$(ECO1)/edits.tcl ECO_REPORT=$(ECO1)/stage.rpt > $(ECO1)/stage.log 2>&1 \
	  || { tail -20 $(ECO1)/stage.log; exit 1; }
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS_ECO1) do-6_report do-gds > $(ECO1)/final.log 2>&1 || { tail -20 $(ECO1)/final.log; exit 1; }
	STAGE_ODB=$(ECO1_RESULTS)/6_final.odb STAGE_SDC=$(ECO1_RESULTS)/6_final.sdc STAGE_TREE=1 STAGE_TIMED=1 \
	  STAGE_DEF=$(ECO1)/final/grasse_prs.def.tmp STAGE_NETLIST=$(ECO1)/final/grasse_prs.v STAGE_SUMMARY=$(ECO1)/final/summary.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_CONTROLS_FREE=1 INPUT_HOLD_IDEAL=1 CHECK_LIBS='$(CHECK_LIBS)' \
	  $(OPENROAD_EXE) -exit -no_init $(DESIGN_ROOT)/flow/stage_views.tcl > $(ECO1)/final/views.log 2>&1 \
	  || { tail -20 $(ECO1)/final/views.log; exit 1; }
	$(PYTHON) flow/vt_share.py $(ECO1)/final/grasse_prs.v >> $(ECO1)/final/summary.txt
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1)/final/grasse_prs.gds
	mv $@.tmp $@
	@cat $(ECO1)/final/summary.txt

eco1: $(ECO1)/final/grasse_prs.def

# SLACK AT THE PATCHED REGISTERS
# Setup at SS and hold at FF on both layouts, on the parasitics of each
# layout's last whole sign-off run
ECO1_REGISTERS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1)/edits.json"))["registers"]))')
eco1-timing: $(ECO1)/final/grasse_prs.def
	mkdir -p $(ECO1)/timing
	@for layout in base eco1; do for corner in SS FF; do \
	  libs='$(SLOW_CELLS) $(SRAM_LIBS)'; [ $$corner = FF ] && libs='$(FAST_CELLS) $(SRAM_LIBS)'; \
	  run=grasse_prs; [ $$layout = eco1 ] && run=grasse_prs_eco1; \
	  report=$(ECO1)/timing/$${layout}_$$corner.rpt; \
	  test -s $(BUILD)/signoff/$$run/parasitics/$$corner.spef || { echo "eco1-timing: no sign-off parasitics of $$run"; exit 1; }; \
	  TIMING_ODB=$(BUILD)/orfs/results/asap7/grasse_prs/$$layout/6_final.odb TIMING_LIBS="$$libs" TIMING_CORNER=$$corner \
	    TIMING_SDC=constraints/func.sdc TIMING_SPEF=$(BUILD)/signoff/$$run/parasitics/$$corner.spef \
	    TIMING_ENDPOINTS='$(ECO1_REGISTERS)' TIMING_REPORT=$$report \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) eco/endpoint_timing.tcl > $$report.log 2>&1 \
	    || { tail -20 $$report.log; exit 1; }; \
	  sed -n '1,3p' $$report | sed "s/^/$$layout /"; \
	done; done

# PICTURE
# The routed layout of ECO 1 with the added and removed cells marked
doc/images/eco1.png: $(ECO1)/final/grasse_prs.def eco/eco1_image.py
	$(PYTHON) eco/eco1_image.py --start $(BUILD)/final/grasse_prs.def --def $< $(addprefix --lef ,$(IMAGE_LEFS)) \
	  --label "eco1_0=OR2, INFO.REVISION" --label "eco1_1=INV, IRQ_STATUS.RESULT" --label "eco1_2=AO221, RESULT" \
	  --label "eco1_3=AO21, RESULT" --out $(abspath $@) --width 1400
