grasse_prs design review
========================

The plan was read against the statement of work by readings that took no
part in writing it: ordinary operation, limits and mode changes, and
budgets. Each finding below was shown with a concrete failing case and the
plan was fixed as stated. A second reading of the plan and the requirements
gave cases R2-1 to R2-4, which were settled in the specification before the
RTL was written. A finding stays open until the test or run named beside it
exists and passes. The status list below the table says where each stands.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A job queue in priority order meets REs in air time: a low-priority
       resource whose symbols come first stalls the stream for good or
       loses its slot.
     - Priority and deadline decide only which occasions survive. The intake
       finds each symbol's context by its tag, so the stream order is free.
     - Bench: priority order against symbol order, and the interleaved pair
       A2 A3 B3 A4 B4 A5, with a watchdog on ``re_ready``.
   * - DR-2
     - serious
     - Pass 5 was budgeted at depth 8 although power, the accumulator read
       and the write follow the tap. Two added butterfly stages break 1,600
       cycles.
     - Pass-5 depth 12, each group's word read while its first tap is in
       flight. Margin 8 cycles; capture and crossbar merge first if timing
       needs a stage.
     - Bench figure ``latency_cycles`` on one 1,024-RE symbol (COMB 6,
       PRB_COUNT 512) at window start 0 and 200 (``latency``), and
       ``symbol_cycles`` on 1,024-RE symbols (``workload``); the spec's
       depth table against the RTL.
   * - DR-3
     - serious
     - A slot freed only at the resource's last symbol leaks when that
       symbol is dropped or never sent; after eight leaks every occasion is
       dropped.
     - A context closes at its last repetition, accepted or dropped. A
       passed deadline closes it as missed. The first accumulated symbol
       writes without reading.
     - Bench: eight resources lose their last repetition, then a ninth is
       reported; a withheld symbol frees its slot at the deadline; a dropped
       first repetition gives the model's sums.
   * - DR-4
     - serious
     - A core reset that clears the pass-through loses the neighbour's beats
       while ``pt_in``, which has no ready, accepts them.
     - The pass-through has no reset and loads every cycle.
     - Bench: ``rst_n`` pulsed while ``pt_in`` streams a counter;
       ``pt_out`` equals ``pt_in`` two cycles later in every cycle.
   * - DR-5
     - serious
     - Countdown counters cleared by ``rst_n`` shift every later occasion,
       and so does a skipped doorbell.
     - Occasions are computed from the doorbell's absolute slot number alone
       by a shared sequential remainder unit.
     - Bench: core reset mid-traffic with a doorbell in the first AXI cycle
       after it; a skipped doorbell.
   * - DR-6
     - serious
     - In-flight occasions that read their fields through the entry break
       when an AXI reset clears it or firmware rewrites it.
     - Each context copies every field it needs at selection; tags match
       contexts, not entries.
     - Bench: AXI reset mid-occasion; entry rewritten after the reset;
       window start of an in-flight entry rewritten; an evaluation of 24
       candidates stopped by an AXI reset in step 1 and in step 3
       (``axi_reset``).
   * - DR-7
     - serious
     - Slice columns between two bank rows had 107 rows for a 128-bit stage
       and too little area for the datapath.
     - Banks in two south-flush column pairs, datapath region D of 46 x 88 um
       (326 rows) beside them, a region budget.
     - Slice placement with check_placement, and the slice-site check in
       CI reporting rows used against rows available.
   * - DR-8
     - moderate
     - Drop counters and interrupt status in the AXI domain miss events on
       core edges that are not AXI edges.
     - Counters and status are core-domain levels that AXI reads sample;
       ``irq`` is an AXI-domain register.
     - Bench: drops on consecutive selection cycles and results in each
       ``aclken`` phase, exact counts and ``irq``; ``IRQ_STATUS`` clears
       aimed at a drop and at a result in each phase; ``ABANDON_COUNT``
       to saturation (``irq_counters``).
   * - DR-9
     - moderate
     - "Same layer and a shared symbol" drops five of six comb-6 resources
       that share no RE.
     - Overlap needs the same layer, a shared symbol and a shared
       subcarrier.
     - Bench: six comb-6 resources at offsets 0 to 5 all reported; two
       layers on the same symbols.
   * - DR-10
     - moderate
     - Choosing ``NUM_ENTRIES`` after sizing the outline moves the starting
       utilization to 50 or 55%.
     - ``NUM_ENTRIES`` from the trial synthesis first, then the outline,
       then freeze.
     - Floorplan check of 53% on the frozen outline.
   * - DR-11
     - moderate
     - ``clk`` at the middle of the north edge sat over the bank row and
       outside the north pin range.
     - North edge over standard cells, ``clk`` near x 94.
     - Pin-side check; port-register skew within 30 ps of the mean at SS
       and FF.
   * - R2-1
     - serious
     - A context freed at its deadline while a symbol is still in the IFFT
       is reallocated, and the old symbol's taps land in the new occasion's
       first sums.
     - A missed or closing context drains: it takes no new symbol, its
       symbols still in flight are discarded (missed) or accumulated
       (closing), and it is freed only when none is left.
     - Bench: a context missed while its symbol is in the IFFT, then a new
       occasion in that slot, whose result equals the model's.
   * - R2-2
     - serious
     - After a core reset in mid-symbol the intake takes a middle beat as a
       symbol's first and stays misaligned.
     - The tag carries a FIRST flag. A symbol starts only on it, other beats
       outside a symbol are discarded, and a new FIRST abandons a short
       symbol.
     - Bench: core reset mid-symbol; beats are discarded until a flagged
       one; abandon counted.
   * - R2-3
     - serious
     - Slot numbers wrap (20,480 at 30 kHz); deadlines never pass and
       occasions move.
     - Slots count modulo 10,240 x 2^mu, which every PRS period divides;
       differences and deadlines are modular.
     - Bench: period 20 and a deadline across the wrap; model self-check.
   * - R2-4
     - moderate
     - A context opened part-way through an occasion either waits for
       repetitions that never come or reports half the power as complete.
     - A context closes at repetition ``R - 1`` by index, and the result is
       partial whenever a repetition or symbol is missing.
     - Bench: first repetition dropped; partial result at the last
       repetition.
   * - ECO1-1
     - minor
     - A context missed in step 1 puts a MISSED word in the result queue,
       which sets ``IRQ_STATUS.RESULT``, so the result handler wakes for a
       word with no measurement. Firmware cannot tell revisions apart.
     - ECO 1 (release 1.1): only a word with MISSED clear sets ``RESULT``;
       ``INFO[15:12]`` is REVISION, 1 from this ECO on.
     - Bench of the patched copy: ``irq_counters`` reads ``IRQ_STATUS``
       after MISSED and normal words, and INFO in full.
   * - ECO2-1
     - minor
     - Under result backpressure the queue fills, contexts stay closing and
       new occasions are dropped once all eight are busy. Firmware sees
       ``DROP`` and cannot tell it from a collision.
     - ECO 2 (release 1.3, the 1.2 GHz layout): ``STATUS[2]`` is
       RESULT_FULL, 1 while the queue holds four words; ``INFO.REVISION``
       reads 2.
     - Bench of the ECO's copy: ``core_reset`` reads ``STATUS`` with four
       words held, after one leaves, in and after a core reset, and INFO in
       full.
   * - LP-1
     - moderate
     - A gated SRAM clock that misses one access leaves a bank word unwritten
       or a read word stale, and a twiddle word kept across a table load
       feeds the IFFT an old coefficient. Neither shows at the ports until a
       symbol's taps are wrong.
     - Release 1.4 (low-power layout): each SRAM gate is opened by that
       SRAM's ``ce_in`` itself, with a both-edge assertion in the wrapper;
       a table load clears the held twiddle index.
     - Release 1.1's bench on the patched copy (run ``lp_whole``), the
       gate-enable mutants (``make lp-gate-mutants``) and the directed
       twiddle cases (``make lp-twiddle-tests``).
   * - TB-1
     - minor
     - An error in the result queue's free-word count with two words held
       or fewer passes every run. Word 1 counted as held (mutant 9 of
       sign-off's draw, a survivor on every configuration) changes no port,
       and a hand-made count with word 2 held passed every run too. No run
       of the frozen bench offers a result to a full queue.
     - Bench property ``result_queue_space``, bound into
       ``prs_result_queue``: the words held, counted from push, pop and reset
       at the queue's ports, against ``space`` and ``res_valid`` in every
       cycle, and no push into a full queue without a pop.
     - ``make queue-space`` on the RTL of all five configurations, whose
       runs pass; ``make queue-space-faults``, in which copies with word 1
       or word 2 held fail every run. Kept out of ``design.json``, because
       sign-off's design check refuses a bench that reaches inside the
       design.
   * - M64-R1
     - serious
     - The derivative has twelve SRAMs, eight banks and two pairs of
       halves. A floorplan check, gate table or gating share must count
       twelve, and "R0" for all of them misstates the mirrored left bank
       stacks.
     - Twelve SRAMs and twelve SRAM clock gates throughout; the check
       expects eight banks as in release 1.1 and four halves, R0, in two
       stacks with a 0.192 um seam.
     - Floorplan check on the derivative's placed and routed DEF; a copy
       with a half flipped and one with a half moved fail it; the
       clock-gating check lists twelve SRAMs gated.
   * - M64-R2
     - moderate
     - Pass 1 reads twiddle word 0 for all 256 butterflies and pass 2 only
       four words, so a mutant that keeps one half's enable low after the
       first read of such a run returns the right word, and no port
       differs unless a twiddle load lands inside the run.
     - Gate-enable mutants on each half's enable, with directed twiddle
       cases that commit new words during pass 1 and pass 2.
     - ``make m64-gate-mutants`` and ``make m64-twiddle-tests`` on the
       derivative's copy: every mutant that cuts a half's enable short is
       killed.
   * - M64-R3
     - moderate
     - The plan placed the halves in words only, and the released
       section's accumulator figure (y 42.048 um) could not be a foot.
     - The four feet written into the floorplan notes from the frozen
       core; the released figure corrected to the foot at y 40.464 um.
     - Floorplan log and floorplan check of the derivative.
   * - M64-R4
     - minor
     - Each address, enable and write pin register now drives two macros
       42.192 um apart, and each half's hold tap is found from inputs it
       shares with the other half; "no path changes length" did not hold.
     - Stated in the plan; each half's inputs judged on its own tap.
     - SRAM gate table of the sign-off run with setup and hold at the
       inputs of each half; the five worst paths of the sign-off run.
   * - M64-R5
     - minor
     - The IR estimate counted only the stated +2.32 mW and not the second
       clock pin's +1.9 mW of Liberty power, and gave no share of the
       3% limit.
     - Both counted (about 4.2 mW), 1.5 to 1.6% expected, half of the
       limit left to the modem's grid.
     - Sign-off's static IR analysis of the routed derivative.
   * - M64-R6
     - minor
     - The SRAM views are a single typical view used at SS and FF, so the
       SRAM timing, power and IR figures of the plan are estimates and
       were not marked so.
     - Marked in the plan and in the derivative's run record.
     - The derivative's run record and integration notes.
   * - M64-R7
     - minor
     - The specification says ``scan_en`` opens every gate but the AXI
       one in shift, while the SRAM gates take ``test_mode``; in shift
       every SRAM reads and writes at random and its contents are lost,
       which no document said.
     - Plan states the SRAM gates' test enable and the loss of SRAM
       contents across a scan test; firmware reloads the twiddles.
     - Scan shift through all 16 chains on the derivative's netlist with
       ``test_mode`` and ``scan_en`` high.
   * - M64-R8
     - minor
     - The plan named ``TW_INDEX`` as the twiddle commit and called the
       accumulator's fields resource fields; a ``TW_DATA2`` write commits,
       and the fields are eight taps of one context's window, which read
       literally suggests one-half accesses.
     - Names corrected in the plan.
     - Release 1.1's bench on the derivative's copy (``registers`` and the
       twiddle load in ``workload``), unchanged.

   * - E3-R1
     - minor
     - ECO 3's first patch still held an abandon while an evaluation ran.
       With all eight contexts busy and a closing context waiting for its
       only symbol, a stray FIRST beat taken at T+5 after ``DOORBELL`` 11
       abandoned that symbol only after the evaluation, which found no free
       context and dropped entry 1 (``DROP_COUNT[1]`` 1, ``IRQ_STATUS``
       0x1B); the specification has the beat come first and the freed
       context allocated (``IRQ_STATUS`` 0x19).
     - The abandon no longer waits for the evaluation.
     - The fifth first-beat case of ``backpressure`` in the ECO 3 copies,
       which fails on the first patch and on every release before 1.6.
   * - E3-R2
     - minor
     - The specification's ``re_ready`` sentence (RE intake), as first
       rewritten for ECO 3, was false at the cycle level: ``re_ready`` is
       high in the cycle that takes in a symbol's last beat with no bank
       set free, and low in cycles the sentence did not list (while the
       reference sequence loads, while the skid register is full, the cycle
       after an evaluation).
     - Sentence rewritten from the RTL's ready term.
     - The traces of the review's directed cases; the T+5 figure on every
       aimed doorbell of ``backpressure``.

Status
------

Bench runs are those of ``tb/README.rst``; all ten pass under sign-off's
bench check at NUM_ENTRIES 24 (commit of the bench, run ``so_bench``).

- DR-1: closed by the ``priority`` run.
- DR-2: closed by ``latency`` and ``workload``: ``latency_cycles`` 1,587,
  ``symbol_cycles`` 1,316, both against 1,600. With 1,024-RE symbols in
  place of 1,023-RE ones both figures are unchanged (sign-off bench check,
  run ``bench_new``), because both symbols take 256 beats.
- DR-3: closed by ``repetitions`` and ``slot_wrap``.
- DR-4, DR-5, R2-2: closed by ``core_reset``.
- DR-6: closed by ``axi_reset``, which also stops an evaluation with an AXI
  reset.
- DR-7: the slice columns fit (rows used against 339 available for every
  column) and stay on their sites at placement (floorplan check, run P3 in
  ``runs/trial_placement.rst``). The check after routing is still open.
- DR-8: closed by ``irq_counters``.
- DR-9: closed by ``priority``.
- DR-10: NUM_ENTRIES was fixed at 24 before the outline was sized. The
  frozen-outline check of 53% is open until RTL freeze.
- DR-11: the pin-side check passes at placement. The port-register skew at
  SS and FF is open until the clock tree is signed off.
- R2-1, R2-3: closed by ``slot_wrap`` (a context missed while its symbol is
  in the IFFT; slot and deadline across the wrap).
- R2-4: closed by ``repetitions``.
- ECO1-1: closed by ``irq_counters`` on the patched copy (sign-off's bench
  check, run ``eco1_bench``): ``IRQ_STATUS`` reads 0x05 after each MISSED
  word and 0x09 after each normal one, and INFO reads 0x50521818.
- ECO2-1: closed by ``core_reset`` on the ECO's copy (sign-off's bench
  check, run ``eco2_bench``): ``STATUS`` reads 0x00007004 with four words
  held and 0x00007000 after one has left, SLVERR in the core reset and
  0x00000000 with OKAY in the first cycle after it, and INFO reads
  0x50522818.
- LP-1: closed by release 1.1's bench, unchanged, on the patched copy
  (sign-off's bench check of run ``lp_whole``, with the assertion on every
  run), by ``make lp-gate-mutants`` (every mutant that cuts an SRAM enable
  short is killed; two that cut the twiddle read short survive the bench)
  and by ``make lp-twiddle-tests``, whose three directed cases kill those
  two.
- TB-1: the count is checked in every cycle of every run on the RTL of all
  five configurations by ``make queue-space`` (testbench notes, Result
  queue property), which CI runs. Open for sign-off: mutant 9 still
  survives on every configuration, because the mutants check builds the
  bench on a flat copy of the RTL in which the queue has no module and
  ``space`` no net. ``make queue-space-proof`` proves that no port and
  neither of the scheduler's comparisons can show that mutant.
- M64-R1 to M64-R8: the derivative's plan was read against the statement of
  work and its own kit views by a reading that took no part in writing it,
  which worked the eight cases of the table through it. The plan was fixed
  as the rows say before the memory patch was written. Status, from the
  derivative's run record (runs/m64.rst):
- M64-R1: closed. The floorplan check passes 66 of 66 items on the routed
  layout of run ``a1`` with twelve SRAMs and two stacks, and
  ``make m64-floorplan-faults`` sees it fail on a flipped and on a moved
  half; the clock-gating check lists all twelve SRAM clock pins, each
  behind its own gate.
- M64-R2: closed by ``make m64-gate-mutants``: every mutant that cuts a
  half's enable, gate or write short is killed by all twelve bench runs,
  and ``make m64-twiddle-tests`` kills the two twiddle-control mutants that
  the bench lets through. ``make m64-held-open-proof`` proves that the ten
  held-open half mutants change no read data a unit takes (release 1.5.1).
- M64-R3: closed by the floorplan log and check of run ``a1`` (feet as
  written in the floorplan notes).
- M64-R4: closed by the SRAM gate table of run ``a1`` (setup and hold at
  the inputs of each half) and the five worst paths of its whole run.
- M64-R5: closed by sign-off's ir check in release 1.5.1 (``m151_whole``):
  1.49% on VDD and 1.48% on VSS against 3%, with release 1.4.1 at 1.47%.
- M64-R6, M64-R7, M64-R8: closed in the plan and the run record; scan shift
  passes through all 16 chains of the derivative's netlist.
- E3-R1, E3-R2: the intake mend of ECO 3 was read against the statement of
  the fault, the specification and the patch by a reading that took no part
  in writing it, which worked the intake's hazards through the mended RTL
  cycle by cycle and in directed bench cases (skid and input both holding
  first beats across an evaluation, an abandon at T+4 and T+5, a core reset
  with a looked-up beat held, the in-flight count, a context moved, closed,
  missed or freed between lookup and start, a missed beat held, the order
  rule, a stray beat, the evaluation time, throughput and latency). Both
  rows are closed: E3-R1 by the RTL change and its bench case, E3-R2 in the
  specification. The in-flight count reached at most 3 of its 7 over every
  run, and no other fault was shown.
