# RESULT QUEUE PROPERTY
# Every bench run of each RTL (the frozen one and the copies of ECO 1, ECO 2,
# the low-power patch and the derivative grasse_prs_m64) with
# tb/result_queue_space.sv bound into the queue. Sign-off's design check
# refuses a bench that reaches inside the design, so the property stays out
# of design.json and runs here.
QUEUE_WORK    := build/queue
QUEUE_DESIGNS := frozen:design.json eco1:build/eco1/src/design.json eco2:build/eco2/src/design.json lp:build/lp/src/design.json \
  m64:build/m64/src/design.json
QUEUE_RUN      = $(PYTHON) tb/queue_space.py --sim '$(IDLE_SIM)' --threads $(THREADS)

.PHONY: queue-space queue-space-faults queue-space-proof
queue-space: eco1-src eco2-src lp-src m64-src
	@failed=0; for entry in $(QUEUE_DESIGNS); do \
	  name=$${entry%%:*}; design=$${entry#*:}; echo "queue-space: $$name ($$design)"; \
	  $(QUEUE_RUN) --design $$design --work $(QUEUE_WORK)/$$name || failed=1; \
	done; test $$failed = 0

# BAD INPUTS
# Scratch copies of the frozen RTL whose free-word count takes word 1 or
# word 2 as held: the property must fail every run of each.
QUEUE_FAULTS = word1:1 word2:2
queue-space-faults:
	@for entry in $(QUEUE_FAULTS); do \
	  name=$${entry%%:*}; word=$${entry#*:}; copy=$(QUEUE_WORK)/faults/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
	  $(PYTHON) -c 'import sys; path, word = sys.argv[1], sys.argv[2]; text = open(path).read(); \
	    old = "      if (word_valid_q[i]) begin\n        space = space - 3'"'"'d1;"; \
	    assert text.count(old) == 1, "the count of free words was not found"; \
	    open(path, "w").write(text.replace(old, old.replace("word_valid_q[i]", f"word_valid_q[i] || i == {word}")))' \
	    $$copy/rtl/prs_result_queue.sv $$word || exit 1; \
	  $(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + path for path in design["files"]]; json.dump(design, sys.stdout, indent=2)' \
	    $$copy > $$copy/design.json; \
	  echo "queue-space-faults: word $$word counted as held"; \
	  $(QUEUE_RUN) --design $$copy/design.json --work $$copy/run --expect-fail || exit 1; \
	done

# PROOF FOR THE SURVIVOR
# Mutant 9 of sign-off's draw counts word 1 as held. A miter of the queue
# against that copy, by induction, shows that the scheduler's two
# comparisons and the result port never differ; the copy with word 2 held
# must differ, as a bad input.
queue-space-proof:
	$(PYTHON) tb/queue_space_proof.py --word 1 --work $(QUEUE_WORK)/proof/word1
	$(PYTHON) tb/queue_space_proof.py --word 2 --work $(QUEUE_WORK)/proof/word2 --expect-fail
