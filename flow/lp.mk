# THE LOW-POWER LAYOUT
# The RTL of release 1.1 with the power patch (eco/lp.patch), laid out anew at
# 941 ps in the footprint of release 1.1. The copy is made in build/lp/src and
# the layout's stages run with GRADE=lp in build/lp.
LP_MAKE   = $(MAKE) --no-print-directory GRADE=lp
LP_SRC   := $(DESIGN_ROOT)/build/lp/src
LP_STAMPS := $(DESIGN_ROOT)/build/lp/stamps

ifeq ($(GRADE),)
$(LP_STAMPS)/lp_src.sum: $(ECO1_SRC)/patched FORCE
	@mkdir -p $(LP_STAMPS)
	@{ sha256sum eco/lp.patch eco/eco1.patch $(ECO1_FROZEN); } | sha256sum > $@.$$$$ \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "lp_src.sum: inputs changed"; fi

# The bench, model and cases are those of release 1.1, unchanged.
$(LP_SRC)/patched: $(LP_STAMPS)/lp_src.sum $(ECO1_SRC)/design.json
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cd $(ECO1_SRC) && cp -r rtl model tb tests $(LP_SRC)/
	patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < eco/lp.patch
	touch $@

$(LP_SRC)/design.json: $(LP_SRC)/patched eco/design_json.py
	$(PYTHON) eco/design_json.py design.json build/lp/src > $@.tmp && mv $@.tmp $@

.PHONY: lp-src lp lp-%
lp-src: $(LP_SRC)/design.json

lp: lp-src
	$(LP_MAKE) finish

# lp-STAGE runs one stage of the layout: lp-synth, lp-place, lp-timing ...
lp-%: lp-src
	$(LP_MAKE) $*

# RECORDS
# The power table of release 1.1 and of this layout side by side, hold cells
# by class on both, and the SRAM clock gates at SS and FF, each from the last
# whole sign-off run of its layout.
LP_RUN    ?= build/lp/signoff/grasse_prs_lp
REL11_RUN ?= build/flow/signoff/grasse_prs_eco1
LP_RECORDS = $(DESIGN_ROOT)/build/lp/records
runs/lp_power.rst: $(LP_RUN)/report.json $(REL11_RUN)/report.json flow/power_table.py
	$(PYTHON) flow/power_table.py --run $(REL11_RUN) --netlist build/eco1/final/grasse_prs.v --label rel11 \
	  --run $(LP_RUN) --netlist build/lp/final/grasse_prs.v --label lp --rst > $@.tmp && mv $@.tmp $@

lp-records: runs/lp_power.rst
	mkdir -p $(LP_RECORDS)
	$(PYTHON) flow/hold_cells.py build/eco1/final/grasse_prs.v --paths $(LP_RECORDS)/hold_rel11.tsv | tee $(LP_RECORDS)/hold_rel11.txt
	$(PYTHON) flow/hold_cells.py build/lp/final/grasse_prs.v --paths $(LP_RECORDS)/hold_lp.tsv | tee $(LP_RECORDS)/hold_lp.txt
	@for corner in SS FF; do \
	  libs='$(SLOW_CELLS) $(SRAM_LIBS)'; [ $$corner = FF ] && libs='$(FAST_CELLS) $(SRAM_LIBS)'; \
	  test -s $(LP_RUN)/parasitics/$$corner.spef || { echo "lp-records: no sign-off parasitics in $(LP_RUN)"; exit 1; }; \
	  GATES_ODB=build/lp/orfs/results/asap7/grasse_prs/base/6_final.odb GATES_LIBS="$$libs" GATES_SDC=constraints/func.sdc \
	    GATES_SPEF=$(LP_RUN)/parasitics/$$corner.spef GATES_CORNER=$$corner GATES_REPORT=$(LP_RECORDS)/sram_gates_$$corner.txt \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/sram_gates.tcl > $(LP_RECORDS)/sram_gates_$$corner.log 2>&1 \
	    || { tail -20 $(LP_RECORDS)/sram_gates_$$corner.log; exit 1; }; \
	  cat $(LP_RECORDS)/sram_gates_$$corner.txt; \
	done

# PICTURE
# The routed layout with the SRAM clock gates and the spare clusters marked
LP_SPARES = $(DESIGN_ROOT)/build/lp/orfs/reports/asap7/grasse_prs/base/spares.txt
doc/images/layout_lp.png: $(DESIGN_ROOT)/build/lp/final/grasse_prs.def $(LP_SPARES) flow/lp_image.py
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/lp_image.py --def $< --spares $(LP_SPARES) \
	  $(addprefix --lef ,$(IMAGE_LEFS)) $(abspath $@)

include flow/idle_power.mk
include eco/lp_tests.mk
endif
