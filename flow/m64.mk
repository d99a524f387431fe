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
endif
