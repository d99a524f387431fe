# ECO 2
ifeq ($(GRADE),)
# The patch goes on top of the patched copy of ECO 1 into a copy of its own;
# the frozen files and the copy of ECO 1 stay as they are.
ECO2        := $(DESIGN_ROOT)/build/eco2
ECO2_SRC    := $(ECO2)/src
ECO2_RTL    := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

$(STAMPS)/eco2_src.sum: $(ECO1_SRC)/patched FORCE
	$(call checksum,$@,eco/eco2.patch eco/eco1.patch $(ECO1_FROZEN),)

$(ECO2_SRC)/patched: $(STAMPS)/eco2_src.sum
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cd $(ECO1_SRC) && cp -r rtl model tb $(ECO2_SRC)/
	mkdir -p $(ECO2_SRC)/tests && cp $(ECO1_SRC)/tests/gen_cases.py $(ECO2_SRC)/tests/
	patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco2.patch
	touch $@

$(ECO2_SRC)/design.json: $(ECO2_SRC)/patched eco/design_json.py
	$(PYTHON) $(ECO2_SRC)/tests/gen_cases.py > $(ECO2_SRC)/gen_cases.log 2>&1 || { tail -5 $(ECO2_SRC)/gen_cases.log; exit 1; }
	$(PYTHON) $(ECO2_SRC)/model/test_model.py > $(ECO2_SRC)/model_checks.log 2>&1 || { tail -5 $(ECO2_SRC)/model_checks.log; exit 1; }
	$(PYTHON) eco/design_json.py design.json build/eco2/src > $@.tmp && mv $@.tmp $@

eco2-src: $(ECO2_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The script and settings of the grade's own synthesis, at 833 ps. Its netlist
# is the reference of the ECO's equivalence and gate-level checks.
$(STAMPS)/eco2_synth.sum: $(ECO2_SRC)/patched FORCE
	$(call checksum,$@,$(ECO2_RTL) tools/synth.tcl tools/tools.mk constraints/func_1200.sdc,$(NUM_ENTRIES) $(SYNTH_SETUP_MARGIN) $(SLOW_CELLS) $(SRAM_LIBS) $(SYNTH_EXE))

$(ECO2)/synth/grasse_prs.v: $(STAMPS)/eco2_synth.sum
	rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth
	SYNTH_THREADS=$(THREADS) SYNTH_CELL_LIBS='$(SLOW_CELLS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS)' \
	  DESIGN_TOP=grasse_prs NUM_ENTRIES=$(NUM_ENTRIES) SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) SYNTH_SDC=constraints/func_1200.sdc \
	  SYNTH_RTL_FILES='$(ECO2_RTL)' $(call synth_command,$(ECO2)/synth) \
	  || { tail -20 $(ECO2)/synth/synth.log; exit 1; }

eco2-synth: $(ECO2)/synth/grasse_prs.v

# EDIT LIST
# The patched netlist against the grade's routed one, register by register.
# The spare cells of the routed netlist take no part.
$(STAMPS)/eco2_edits.sum: $(ECO2)/synth/grasse_prs.v FORCE | grade1200
	$(call checksum,$@,$(ECO2)/synth/grasse_prs.v $(G1200_FINAL)/grasse_prs.v $(ECO1_SCRIPTS),$(SLOW_CELLS) $(SRAM_LIBS))

$(ECO2)/edits.json: $(STAMPS)/eco2_edits.sum
	$(PYTHON) eco/derive_patch.py --new $(ECO2)/synth/grasse_prs.v --old $(G1200_FINAL)/grasse_prs.v $(ECO1_LIB_ARGS) \
	  --prefix eco2_ --spares spare_ --out $@.tmp --tcl $(ECO2)/edits.tcl | tee $(ECO2)/edits.txt
	mv $@.tmp $@

eco2-edits: $(ECO2)/edits.json

# SPARES
# Each new gate onto the nearest free spare that computes it
$(STAMPS)/eco2_spares.sum: $(ECO2)/edits.json FORCE
	$(call checksum,$@,$(ECO2)/edits.json $(G1200_FINAL)/grasse_prs.def eco/map_spares.py eco/netlist.py,$(SLOW_CELLS) $(SRAM_LIBS))

$(ECO2)/spares.tcl: $(STAMPS)/eco2_spares.sum
	$(PYTHON) eco/map_spares.py --edits $(ECO2)/edits.json --def $(G1200_FINAL)/grasse_prs.def $(ECO1_LIB_ARGS) \
	  --prefix eco2_ --out $(ECO2)/spares.json --tcl $@.tmp | tee $(ECO2)/spares.txt
	mv $@.tmp $@

eco2-spares: $(ECO2)/spares.tcl

# ECO STAGE
# A stage of its own on the grade's routed database, written as the fill step
# of the layout variant eco2, whose report and GDS steps follow. The grade's
# flow settings hold for those steps.
G1200_ORFS    := $(DESIGN_ROOT)/build/g1200/orfs
G1200_RESULTS := $(G1200_ORFS)/results/asap7/grasse_prs/base
ECO2_RESULTS  := $(G1200_ORFS)/results/asap7/grasse_prs/eco2
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_ROOT)/flow/config_1200.mk WORK_HOME=$(G1200_ORFS) FLOW_VARIANT=eco2 \
  DESIGN_ROOT=$(DESIGN_ROOT) SYNTH_OUT=$(DESIGN_ROOT)/build/g1200/synth FLOORPLAN_DIR=$(FLOORPLAN_DIR) SLICES_TCL=$(SLICES_TCL) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  $(ORFS_TOOL_VARS)

$(STAMPS)/eco2_stage.sum: $(ECO2)/spares.tcl FORCE
	$(call checksum,$@,$(ECO2)/spares.tcl eco/eco2.tcl $(G1200_FINAL)/grasse_prs.def flow/config.mk flow/config_1200.mk \
	  flow/hooks/pre_final_report.tcl,$(OPENROAD_EXE) $(THREADS))

$(ECO2)/final/grasse_prs.def: $(STAMPS)/eco2_stage.sum
	rm -rf $(ECO2_RESULTS) $(G1200_ORFS)/logs/asap7/grasse_prs/eco2 $(G1200_ORFS)/reports/asap7/grasse_prs/eco2 $(ECO2)/final
	mkdir -p $(ECO2_RESULTS) $(ECO2)/final
	cp $(G1200_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_eco_start.odb
	cp $(G1200_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_eco_start.sdc
	$(ORFS_ECO2) run RUN_SCRIPT=$(DESIGN_ROOT)/eco/eco2.tcl RUN_LOG_NAME_STEM=5_eco2 \
	  ECO_SPARES=$(ECO2)/spares.tcl ECO_REPORT=$(ECO2)/stage.rpt > $(ECO2)/stage.log 2>&1 \
	  || { tail -20 $(ECO2)/stage.log; exit 1; }
	test -f $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ORFS_ECO2) do-6_report do-gds > $(ECO2)/final.log 2>&1 || { tail -20 $(ECO2)/final.log; exit 1; }
	STAGE_ODB=$(ECO2_RESULTS)/6_final.odb STAGE_SDC=$(ECO2_RESULTS)/6_final.sdc STAGE_TREE=1 STAGE_TIMED=1 \
	  STAGE_DEF=$(ECO2)/final/grasse_prs.def.tmp STAGE_NETLIST=$(ECO2)/final/grasse_prs.v STAGE_SUMMARY=$(ECO2)/final/summary.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_CONTROLS_FREE=1 INPUT_HOLD_IDEAL=1 CHECK_LIBS='$(CHECK_LIBS)' \
	  $(OPENROAD_EXE) -exit -no_init $(DESIGN_ROOT)/flow/stage_views.tcl > $(ECO2)/final/views.log 2>&1 \
	  || { tail -20 $(ECO2)/final/views.log; exit 1; }
	$(PYTHON) flow/vt_share.py $(ECO2)/final/grasse_prs.v >> $(ECO2)/final/summary.txt
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2)/final/grasse_prs.gds
	mv $@.tmp $@
	@cat $(ECO2)/final/summary.txt

eco2: $(ECO2_SRC)/design.json $(ECO2)/final/grasse_prs.def

# SLACK AT THE PATCHED REGISTERS AND THROUGH THE USED SPARES
# Setup at SS and hold at FF, before (the grade) and after (ECO 2), each on the
# parasitics of its layout's last whole sign-off run
ECO2_SIGNOFF   ?= $(DESIGN_ROOT)/build/g1200/signoff/grasse_prs_1200_eco2
G1200_SIGNOFF_RUN = $(DESIGN_ROOT)/build/g1200/signoff/grasse_prs_1200
ECO2_REGISTERS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2)/edits.json"))["registers"]))')
ECO2_THROUGH   = $(shell $(PYTHON) -c 'import json; print(" ".join(s["instance"] + "/" + [p for p in s["pins"] if p in ("Y",)][0] for i in json.load(open("$(ECO2)/spares.json"))["spares"] for s in i["spares"]))')
eco2-timing: $(ECO2)/final/grasse_prs.def
	mkdir -p $(ECO2)/timing
	@for layout in base eco2; do for corner in SS FF; do \
	  libs='$(SLOW_CELLS) $(SRAM_LIBS)'; [ $$corner = FF ] && libs='$(FAST_CELLS) $(SRAM_LIBS)'; \
	  run=$(G1200_SIGNOFF_RUN); through=; [ $$layout = eco2 ] && { run=$(ECO2_SIGNOFF); through='$(ECO2_THROUGH)'; }; \
	  report=$(ECO2)/timing/$${layout}_$$corner.rpt; \
	  test -s $$run/parasitics/$$corner.spef || { echo "eco2-timing: no sign-off parasitics in $$run"; exit 1; }; \
	  env TIMING_ODB=$(G1200_ORFS)/results/asap7/grasse_prs/$$layout/6_final.odb TIMING_LIBS="$$libs" TIMING_CORNER=$$corner \
	    TIMING_SDC=constraints/func_1200.sdc TIMING_SPEF=$$run/parasitics/$$corner.spef \
	    TIMING_ENDPOINTS='$(ECO2_REGISTERS)' $${through:+"TIMING_THROUGH=$$through"} TIMING_REPORT=$$report \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) eco/endpoint_timing.tcl > $$report.log 2>&1 \
	    || { tail -20 $$report.log; exit 1; }; \
	  sed -n '1,4p' $$report | sed "s/^/$$layout /"; \
	  if [ -n "$$through" ]; then sed "s/^/$$layout /" $$report.through; fi; \
	done; done

# OWN CHECKS
# Those of the grade, on the layout of ECO 2, and the spare check with the used
# spares apart
ECO2_CHECKS = FINAL_DIR=$(ECO2)/final FINAL_RESULTS=$(ECO2_RESULTS) CHECKS_DIR=$(ECO2) SIGNOFF_NAME=grasse_prs_1200_eco2
G1200_SPARES = $(G1200_ORFS)/reports/asap7/grasse_prs/base/spares.txt
eco2-own-checks: eco2
	$(G1200_MAKE) scan-shift SCAN_DIR=$(ECO2)/final $(ECO2_CHECKS)
	$(G1200_MAKE) xcheck XCHECK_DESIGN=build/eco2/src/design.json $(ECO2_CHECKS)
	$(G1200_MAKE) input-hold $(ECO2_CHECKS)
	$(G1200_MAKE) clock-gating $(ECO2_CHECKS)
	$(MAKE) eco2-spares-check

eco2-spares-check: $(ECO2)/final/grasse_prs.def
	mkdir -p $(ECO2)/spares
	$(PYTHON) flow/spare_report.py $< $(G1200_SPARES) --used $(ECO2)/spares.json --rst \
	  > $(ECO2)/spares/report.txt; status=$$?; cat $(ECO2)/spares/report.txt; exit $$status

# The spare check on two bad inputs: a used spare that the mapping wires
# otherwise, and an unused spare with an input off its tie
ECO2_FAULTS = $(ECO2)/spares_faults
eco2-spares-faults: $(ECO2)/final/grasse_prs.def
	rm -rf $(ECO2_FAULTS) && mkdir -p $(ECO2_FAULTS)
	$(PYTHON) -c 'import json, sys; m = json.load(open(sys.argv[1])); s = m["spares"][0]["spares"][0]; \
	  pin = sorted(p for p in s["pins"] if p != "Y")[0]; s["pins"][pin] = "not_this_net"; \
	  json.dump(m, open(sys.argv[2], "w"))' $(ECO2)/spares.json $(ECO2_FAULTS)/wrong_mapping.json
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); pin = "( spare_00_nand2_0 A ) "; \
	  text = text.replace(pin, "", 1); net = re.compile(r"\n    - _\d+_ ").search(text, text.index("\nNETS")).end(); \
	  open(sys.argv[2], "w").write(text[:net] + pin + text[net:])' $< $(ECO2_FAULTS)/input_off_tie.def
	@for fault in wrong_mapping input_off_tie; do \
	  def=$<; used=$(ECO2)/spares.json; \
	  [ $$fault = wrong_mapping ] && used=$(ECO2_FAULTS)/wrong_mapping.json; \
	  [ $$fault = input_off_tie ] && def=$(ECO2_FAULTS)/input_off_tie.def; \
	  if $(PYTHON) flow/spare_report.py $$def $(G1200_SPARES) --used $$used > $(ECO2_FAULTS)/$$fault.log 2>&1; then \
	    echo "eco2-spares-faults: $$fault was not caught"; exit 1; \
	  else \
	    echo "eco2-spares-faults: $$fault caught: $$(grep -m1 'FAIL' $(ECO2_FAULTS)/$$fault.log)"; \
	  fi; \
	done

# PICTURE
# The routed layout of ECO 2 with the used spares and the rewired nets marked
doc/images/eco2.png: $(ECO2)/final/grasse_prs.def eco/eco2_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) eco/eco2_image.py --def $< --spares $(ECO2)/spares.json --nets $(ECO2)/stage.rpt \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --label "eco2_inv_0=RESULT_FULL, INV" --label "eco2_0=RESULT_FULL, AND" \
	  --label "eco2_1=RESULT_FULL, OR" --label "eco2_2=REVISION bit 12" --label "eco2_3=REVISION bit 13" \
	  --out $(abspath $@) --width 1400
endif
