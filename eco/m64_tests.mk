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

# HELD-OPEN HALVES
# The ten wide-wrapper mutants that hold a half's gate open longer, each
# against the true wrapper by induction, and the two units that drive and
# read the wrappers for the assumptions. Cut-short mutants and changed
# captures must show a difference, and a proof given too few steps must
# come out undecided and fail.
M64_HELD_OPEN = $(M64_TESTS)/held_open
M64_HELD_OPEN_BAD = wide.low.enable_and_address_0 wide.high.write_and_address_0 wide.high.gate_address_0 \
  wide.low.enable_reads_only
M64_HELD_OPEN_BAD_UNITS = twiddle.capture_every_read twiddle.enable_without_load accumulator.old_word_capture_early \
  accumulator.peak_capture_early

.PHONY: m64-held-open-proof
m64-held-open-proof: m64-src
	$(PYTHON) tb/m64_held_open_proof.py --work $(M64_HELD_OPEN)/proof --table $(M64_TESTS)/held_open_proof.txt \
	  --mutant held --unit twiddle --unit accumulator
	$(PYTHON) tb/m64_held_open_proof.py --work $(M64_HELD_OPEN)/bad --table $(M64_TESTS)/held_open_bad.txt --expect-fail \
	  $(addprefix --mutant ,$(M64_HELD_OPEN_BAD)) $(addprefix --unit-change ,$(M64_HELD_OPEN_BAD_UNITS))
	@if $(PYTHON) tb/m64_held_open_proof.py --work $(M64_HELD_OPEN)/short --unit twiddle --steps 2 \
	    > $(M64_HELD_OPEN)/short.log 2>&1; then \
	  echo "m64-held-open-proof: a proof with 2 steps passed"; exit 1; \
	fi; grep -q "unit.twiddle: undecided, wanted proved" $(M64_HELD_OPEN)/short.log \
	  || { cat $(M64_HELD_OPEN)/short.log; echo "m64-held-open-proof: the short proof did not come out undecided"; exit 1; }; \
	echo "m64-held-open-proof: the proof given 2 steps is undecided and fails, as it must"
