# ECO 3
# The intake patch goes on the patched copy of each released layout, and each
# is laid out anew in its grade's flow with ECO3=1 (eco/README.rst, ECO 3):
# the 1.0625 GHz layout from build/lp/src, the 1.2 GHz one from ECO 2's copy
# and the derivative from build/m64/src.
ECO3_MAKE = $(MAKE) --no-print-directory ECO3=1

ifeq ($(GRADE),)
# eco3_copy,NAME,BASE,PATCH,BASE_DESIGN_JSON,BASE_INPUTS
define eco3_copy
$(DESIGN_ROOT)/build/$(1)/stamps/src.sum: $(3) $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(5); } | sha256sum > $$@.$$$$$$$$ \
	  && if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "$(1) src.sum: inputs changed"; fi

$(DESIGN_ROOT)/build/$(1)/src/patched: $(DESIGN_ROOT)/build/$(1)/stamps/src.sum $(4)
	rm -rf build/$(1)/src && mkdir -p build/$(1)/src
	cd $(2) && cp -r rtl model tb tests $(DESIGN_ROOT)/build/$(1)/src/
	patch -d build/$(1)/src -p1 --quiet --no-backup-if-mismatch < $(3)
	$(PYTHON) build/$(1)/src/tests/gen_cases.py > build/$(1)/src/gen_cases.log 2>&1 || { tail -5 build/$(1)/src/gen_cases.log; exit 1; }
	$(PYTHON) build/$(1)/src/model/test_model.py > build/$(1)/src/model_checks.log 2>&1 || { tail -5 build/$(1)/src/model_checks.log; exit 1; }
	touch $$@

$(DESIGN_ROOT)/build/$(1)/src/design.json: $(DESIGN_ROOT)/build/$(1)/src/patched eco/eco3_design_json.py
	$(PYTHON) eco/eco3_design_json.py $(2)/design.json $(patsubst $(DESIGN_ROOT)/%,%,$(2)) build/$(1)/src > $$@.tmp && mv $$@.tmp $$@
endef

$(eval $(call eco3_copy,lp_eco3,$(DESIGN_ROOT)/build/lp/src,eco/lp_eco3.patch,$(LP_SRC)/design.json,eco/lp.patch eco/eco1.patch $(ECO1_FROZEN)))
$(eval $(call eco3_copy,1200_eco3,$(DESIGN_ROOT)/build/eco2/src,eco/1200_eco3.patch,$(ECO2_SRC)/design.json,eco/eco2.patch eco/eco1.patch $(ECO1_FROZEN)))
$(eval $(call eco3_copy,m64_eco3,$(DESIGN_ROOT)/build/m64/src,eco/m64_eco3.patch,$(M64_SRC)/design.json,eco/m64.patch eco/lp.patch eco/eco1.patch $(ECO1_FROZEN)))

.PHONY: eco3-images lp-eco3-src 1200-eco3-src m64-eco3-src lp-eco3 1200-eco3 m64-eco3 eco3 lp-eco3-% 1200-eco3-% m64-eco3-%
lp-eco3-src: $(DESIGN_ROOT)/build/lp_eco3/src/design.json
1200-eco3-src: $(DESIGN_ROOT)/build/1200_eco3/src/design.json
m64-eco3-src: $(DESIGN_ROOT)/build/m64_eco3/src/design.json

lp-eco3: lp-eco3-src
	$(ECO3_MAKE) GRADE=lp finish

1200-eco3: 1200-eco3-src
	$(ECO3_MAKE) GRADE=1200 finish

m64-eco3: m64-eco3-src
	$(ECO3_MAKE) GRADE=m64 finish

eco3: lp-eco3 1200-eco3 m64-eco3

# lp-eco3-STAGE runs one stage of a layout: lp-eco3-place, 1200-eco3-timing ...
lp-eco3-%: lp-eco3-src
	$(ECO3_MAKE) GRADE=lp $*

1200-eco3-%: 1200-eco3-src
	$(ECO3_MAKE) GRADE=1200 $*

m64-eco3-%: m64-eco3-src
	$(ECO3_MAKE) GRADE=m64 $*
endif

# OWN CHECKS OF THE COPIES
# The power patch's gate mutants and twiddle cases on the two copies that
# carry it, judged by each copy's configuration, and the result queue
# property (tb/queue_space.mk) on all three. Tables in build/NAME/tests.
ECO3_GATE_JOBS    ?= 3
ECO3_TWIDDLE_JOBS ?= 2

# eco3_tests,TARGET_PREFIX,NAME
define eco3_tests
.PHONY: $(1)-gate-mutants $(1)-twiddle-tests
$(1)-gate-mutants: $(1)-src
	$(PYTHON) eco/lp_gate_mutants.py --src build/$(2)/src --work build/$(2)/tests/mutants \
	  --table build/$(2)/tests/gate_mutants.txt --config signoff/grasse_prs_$(2).toml --target $(1)-gate-mutants \
	  --jobs $(ECO3_GATE_JOBS) --threads $(THREADS)

$(1)-twiddle-tests: $(1)-src
	$(PYTHON) eco/lp_cases.py generate --src build/$(2)/src --out build/$(2)/tests/cases_extra
	$(PYTHON) eco/lp_cases.py judge --src build/$(2)/src --cases build/$(2)/tests/cases_extra --work build/$(2)/tests \
	  --table build/$(2)/tests/twiddle_tests.txt --config signoff/grasse_prs_$(2).toml --target $(1)-twiddle-tests \
	  --jobs $(ECO3_TWIDDLE_JOBS) --threads $(THREADS)
endef

ifeq ($(GRADE),)
$(eval $(call eco3_tests,lp-eco3,lp_eco3))
$(eval $(call eco3_tests,m64-eco3,m64_eco3))

.PHONY: queue-space-eco3
queue-space-eco3: lp-eco3-src 1200-eco3-src m64-eco3-src
	@failed=0; for name in lp_eco3 1200_eco3 m64_eco3; do \
	  echo "queue-space-eco3: $$name (build/$$name/src/design.json)"; \
	  $(QUEUE_RUN) --design build/$$name/src/design.json --work $(QUEUE_WORK)/$$name || failed=1; \
	done; test $$failed = 0
endif

# PICTURES
# Each routed layout of ECO 3, at 1.0625 GHz with its SRAM clock gates and
# spare clusters, at 1.2 GHz as the grade's own picture
ifeq ($(GRADE),)
eco3_spares = $(DESIGN_ROOT)/build/$(1)/orfs/reports/asap7/grasse_prs/base/spares.txt

doc/images/layout_lp_eco3.png: $(DESIGN_ROOT)/build/lp_eco3/final/grasse_prs.def flow/lp_image.py
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/lp_image.py --def $< --spares $(call eco3_spares,lp_eco3) \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --title 'Routed layout of ECO 3 at 1.0625 GHz (grasse_prs_lp_eco3)' \
	  --layout 'ECO 3 layout grasse_prs_lp_eco3' $(abspath $@)

doc/images/layout_1200_eco3.png: $(DESIGN_ROOT)/build/1200_eco3/final/grasse_prs.def flow/save_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.4 IMAGE_SIGNALS_ONLY=1 \
	  openroad -exit -no_init flow/save_image.tcl > $(DESIGN_ROOT)/build/1200_eco3/final/layout_image.log 2>&1 \
	  || { tail -5 $(DESIGN_ROOT)/build/1200_eco3/final/layout_image.log; exit 1; }

doc/images/layout_m64_eco3.png: $(DESIGN_ROOT)/build/m64_eco3/final/grasse_prs.def flow/lp_image.py
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/lp_image.py --def $< --spares $(call eco3_spares,m64_eco3) \
	  $(addprefix --lef ,$(M64_IMAGE_LEFS)) --sram-gates 12 --gate-pattern $(M64_GATES) --label-srams \
	  --title 'Routed layout of ECO 3 on the derivative (grasse_prs_m64_eco3)' \
	  --layout 'ECO 3 layout grasse_prs_m64_eco3' $(abspath $@)

eco3-images: doc/images/layout_lp_eco3.png doc/images/layout_1200_eco3.png doc/images/layout_m64_eco3.png
endif
