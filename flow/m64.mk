# THE DERIVATIVE grasse_prs_m64
# The low-power layout's patched RTL with the memory patch (eco/m64.patch):
# each 256 x 128 RAM is two fakeram_256x64. Laid out at 941 ps in the
# footprint of release 1.1; the copy is made in build/m64/src and the stages
# run with GRADE=m64 in build/m64.
M64_MAKE   = $(MAKE) --no-print-directory GRADE=m64
M64_SRC   := $(DESIGN_ROOT)/build/m64/src
M64_STAMPS := $(DESIGN_ROOT)/build/m64/stamps

ifeq ($(GRADE),)
$(M64_STAMPS)/m64_src.sum: $(LP_SRC)/patched FORCE
	@mkdir -p $(M64_STAMPS)
	@{ sha256sum eco/m64.patch eco/lp.patch eco/eco1.patch $(ECO1_FROZEN); } | sha256sum > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "m64_src.sum: inputs changed"; fi

# The bench, model and cases are the low-power layout's, unchanged.
$(M64_SRC)/patched: $(M64_STAMPS)/m64_src.sum $(LP_SRC)/design.json
	rm -rf $(M64_SRC) && mkdir -p $(M64_SRC)
	cd $(LP_SRC) && cp -r rtl model tb tests $(M64_SRC)/
	patch -d $(M64_SRC) -p1 --quiet --no-backup-if-mismatch < eco/m64.patch
	touch $@

$(M64_SRC)/design.json: $(M64_SRC)/patched eco/m64_design_json.py
	$(PYTHON) eco/m64_design_json.py build/lp/src/design.json build/lp/src build/m64/src > $@.tmp && mv $@.tmp $@

.PHONY: m64-src m64 m64-%
m64-src: $(M64_SRC)/design.json

m64: m64-src
	$(M64_MAKE) finish

# m64-STAGE runs one stage of the layout: m64-synth, m64-place, m64-timing ...
m64-%: m64-src
	$(M64_MAKE) $*

# RECORDS
# The power table of release 1.4.1 and of the derivative side by side (SRAMs
# by Liberty and stated power), hold cells by class on both, and the twelve
# SRAM clock gates at SS and FF, each from the last whole sign-off run of its
# layout.
M64_RUN     ?= build/m64/signoff/grasse_prs_m64
M64_LP_RUN  ?= build/lp/signoff/grasse_prs_lp
M64_RECORDS  = $(DESIGN_ROOT)/build/m64/records
M64_SRAM_LIBS = $(KIT_LIBS)/fakeram7_256x32.lib $(KIT_LIBS)/fakeram_256x64.lib
runs/m64_power.rst: $(M64_RUN)/report.json $(M64_LP_RUN)/report.json flow/power_table.py
	$(PYTHON) flow/power_table.py --run $(M64_LP_RUN) --netlist build/lp/final/grasse_prs.v --label lp \
	  --limits signoff/grasse_prs_lp.limits.toml \
	  --run $(M64_RUN) --netlist build/m64/final/grasse_prs.v --label m64 \
	  --limits signoff/grasse_prs_m64.limits.toml --rst > $@.tmp && mv $@.tmp $@

.PHONY: m64-records
m64-records: runs/m64_power.rst
	mkdir -p $(M64_RECORDS)
	$(PYTHON) flow/hold_cells.py build/lp/final/grasse_prs.v --paths $(M64_RECORDS)/hold_lp.tsv | tee $(M64_RECORDS)/hold_lp.txt
	$(PYTHON) flow/hold_cells.py build/m64/final/grasse_prs.v --paths $(M64_RECORDS)/hold_m64.tsv | tee $(M64_RECORDS)/hold_m64.txt
	@for corner in SS FF; do \
	  libs='$(SLOW_CELLS) $(M64_SRAM_LIBS)'; [ $$corner = FF ] && libs='$(FAST_CELLS) $(M64_SRAM_LIBS)'; \
	  test -s $(M64_RUN)/parasitics/$$corner.spef || { echo "m64-records: no sign-off parasitics in $(M64_RUN)"; exit 1; }; \
	  GATES_SRAMS=12 GATES_ODB=build/m64/orfs/results/asap7/grasse_prs/base/6_final.odb GATES_LIBS="$$libs" GATES_SDC=constraints/func.sdc \
	    GATES_SPEF=$(M64_RUN)/parasitics/$$corner.spef GATES_CORNER=$$corner GATES_REPORT=$(M64_RECORDS)/sram_gates_$$corner.txt \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/sram_gates.tcl > $(M64_RECORDS)/sram_gates_$$corner.log 2>&1 \
	    || { tail -20 $(M64_RECORDS)/sram_gates_$$corner.log; exit 1; }; \
	  cat $(M64_RECORDS)/sram_gates_$$corner.txt; \
	done

# FLOORPLAN CHECK ON BAD COPIES
# The routed DEF with the twiddle's high half flipped (MY), and with the
# accumulator's low half moved 0.048 um (one M4 track) down: the floorplan
# check must fail each on its half-stack items.
M64_FP_FAULTS = $(DESIGN_ROOT)/build/m64/floorplan_faults
.PHONY: m64-floorplan-faults
m64-floorplan-faults: $(DESIGN_ROOT)/build/m64/final/grasse_prs.def
	rm -rf $(M64_FP_FAULTS) && mkdir -p $(M64_FP_FAULTS)
	sed 's/^\(    - u_twiddle.u_macro_high fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' $< > $(M64_FP_FAULTS)/flipped.def
	sed 's/^\(    - u_acc.u_macro_low fakeram_256x64 + FIXED ( [0-9]*\) 40272 ) N ;/\1 40224 ) N ;/' $< > $(M64_FP_FAULTS)/moved.def
	@for fault in flipped moved; do \
	  ! cmp -s $< $(M64_FP_FAULTS)/$$fault.def || { echo "m64-floorplan-faults: $$fault.def equals the layout"; exit 1; }; \
	  if $(PYTHON) scripts/check_floorplan.py --def $(M64_FP_FAULTS)/$$fault.def --config flow/config_m64.mk \
	      --slices build/m64/orfs/reports/asap7/grasse_prs/base/slices.rpt --stage routed > $(M64_FP_FAULTS)/$$fault.txt; then \
	    echo "m64-floorplan-faults: $$fault.def was not caught"; exit 1; \
	  fi; \
	  echo "m64-floorplan-faults: $$fault.def caught: $$(grep '^FAIL' $(M64_FP_FAULTS)/$$fault.txt | tr '\n' ' ')"; \
	done

include eco/m64_tests.mk
include flow/m64_image.mk
endif
