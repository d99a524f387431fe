# OWN CHECKS OF THE DERIVATIVE'S RTL
M64_TESTS  := build/m64/tests
M64_CONFIG := signoff/grasse_prs_m64.toml

# FOUR-STATE RESET CHECK
.PHONY: m64-xcheck
m64-xcheck: m64-src
	$(call xcheck_command,$(DESIGN_ROOT)/build/m64/xcheck,build/m64/src/design.json)

# GATE MUTANTS
# The power patch's mutants on the derivative's copy, with the wide
# wrapper's changed on one half at a time. A surviving mutant that cuts an
# enable short fails the target, and so does an unchanged copy that does not
# pass.
M64_GATE_JOBS ?= 3
M64_GATE_ONLY ?=

.PHONY: m64-gate-mutants
m64-gate-mutants: m64-src
	$(PYTHON) eco/lp_gate_mutants.py --src build/m64/src --work $(M64_TESTS)/mutants \
	  --table $(M64_TESTS)/gate_mutants.txt --config $(M64_CONFIG) --target m64-gate-mutants \
	  --jobs $(M64_GATE_JOBS) --threads $(THREADS) $(if $(M64_GATE_ONLY),--only $(M64_GATE_ONLY))

# TWIDDLE CASES
# The low-power layout's directed twiddle cases, generated from the
# derivative's copy and judged on it.
M64_TWIDDLE_JOBS ?= 2

.PHONY: m64-twiddle-tests
m64-twiddle-tests: m64-src
	$(PYTHON) eco/lp_cases.py generate --src build/m64/src --out $(M64_TESTS)/cases_extra
	$(PYTHON) eco/lp_cases.py judge --src build/m64/src --cases $(M64_TESTS)/cases_extra --work $(M64_TESTS) \
	  --table $(M64_TESTS)/twiddle_tests.txt --config $(M64_CONFIG) --target m64-twiddle-tests \
	  --jobs $(M64_TWIDDLE_JOBS) --threads $(THREADS)
