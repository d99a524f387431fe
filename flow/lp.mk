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
endif
