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
