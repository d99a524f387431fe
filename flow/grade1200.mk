# THE 1.2 GHZ GRADE
# The RTL of release 1.1 (the patched copy that ECO 1 makes) through the
# stages of the Makefile, run again with GRADE=1200 in build/g1200.
G1200_MAKE = $(MAKE) --no-print-directory GRADE=1200

ifeq ($(GRADE),)
.PHONY: grade1200 g1200-%
grade1200: eco1-src
	$(G1200_MAKE) finish

# g1200-STAGE runs one stage of the grade: g1200-place, g1200-cts, g1200-timing ...
g1200-%: eco1-src
	$(G1200_MAKE) $*
endif

# PICTURES OF THE GRADE
# The routed layout, and the placed cells with the registers coloured by unit
# and the spare cells marked.
G1200_FINAL = $(DESIGN_ROOT)/build/g1200/final
ifeq ($(GRADE),)
doc/images/layout_1200.png: $(G1200_FINAL)/grasse_prs.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=0.4 IMAGE_SIGNALS_ONLY=1 \
	  openroad -exit -no_init flow/save_image.tcl > $(G1200_FINAL)/layout_image.log 2>&1 \
	  || { tail -5 $(G1200_FINAL)/layout_image.log; exit 1; }

doc/images/units_1200.png: $(G1200_FINAL)/grasse_prs.def
	mkdir -p doc/images
	$(PYTHON) flow/unit_image.py --def $< $(addprefix --lef ,$(IMAGE_LEFS)) --out $(abspath $@)
endif
