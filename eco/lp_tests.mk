# LOW-POWER GATE MUTANTS
# Each mutant of a clock-gate enable runs the bench of release 1.1 on its own
# copy of the patched RTL. A surviving mutant that cuts an enable short fails
# the target, and so does an unchanged copy that does not pass.
LP_TESTS     := build/lp/tests
LP_GATE_SRC  ?= build/lp/src
LP_GATE_JOBS ?= 3
LP_GATE_ONLY ?=

.PHONY: lp-gate-mutants
lp-gate-mutants: $(if $(filter build/lp/src,$(LP_GATE_SRC)),lp-src)
	$(PYTHON) eco/lp_gate_mutants.py --src $(LP_GATE_SRC) --work $(LP_TESTS)/mutants \
	  --table $(LP_TESTS)/gate_mutants.txt --jobs $(LP_GATE_JOBS) --threads $(THREADS) \
	  $(if $(LP_GATE_ONLY),--only $(LP_GATE_ONLY))

# TWIDDLE CASES
# Cases of their own, outside the bench of release 1.1, for the twiddle-read
# mutants that the bench lets through. The unchanged copy must pass every
# case, and each mutant must fail every case aimed at it.
LP_TWIDDLE_CASES := $(LP_TESTS)/cases_extra
LP_TWIDDLE_JOBS  ?= 2

.PHONY: lp-twiddle-tests
lp-twiddle-tests: $(if $(filter build/lp/src,$(LP_GATE_SRC)),lp-src)
	$(PYTHON) eco/lp_cases.py generate --src $(LP_GATE_SRC) --out $(LP_TWIDDLE_CASES)
	$(PYTHON) eco/lp_cases.py judge --src $(LP_GATE_SRC) --cases $(LP_TWIDDLE_CASES) --work $(LP_TESTS) \
	  --table $(LP_TESTS)/twiddle_tests.txt --jobs $(LP_TWIDDLE_JOBS) --threads $(THREADS)
