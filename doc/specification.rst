grasse_prs specification
========================

grasse_prs is the PRS measurement scheduler and delay-profile engine of a 5G NR
handset modem. Firmware loads up to ``NUM_ENTRIES`` PRS resources over
AXI4-Lite and rings a doorbell at every slot. The block picks the occasions
that fall in the slot, correlates the received resource elements (REs) against
the Gold-sequence QPSK reference, takes a 1,024-point IFFT of every symbol and
accumulates tap power into a 256-tap window for each occasion. When an
occasion is complete it reports peak tap, peak power and first-path tap on a
64-bit stream. A 256-bit neighbour bus passes through the macro in exactly two
cycles.

The block is one flat hard macro in ASAP7, closed at 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, with hold also at FF. This document is the plan that the
RTL, the reference model (``model/``) and the testbench implement. Ports and
registers are tabled in ``doc/interface.rst``, the unit boundaries in
``doc/microarchitecture.rst`` and the physical plan in ``doc/floorplan.rst``.

Normal operation
----------------

Firmware writes the twiddle table once after power-up, then enables resource
entries. At the start of every slot it writes the absolute slot number to
``DOORBELL``. The scheduler evaluates every valid entry for that slot, drops
the occasions that collide with a higher-ranked one, and gives every
surviving new occasion one of eight occasion contexts. The demodulator then
streams the REs of each scheduled resource, one symbol after another, each
symbol's first beat flagged in its tag. The intake finds the context by tag,
correlates four REs a cycle and writes them into one set of IFFT banks. The
IFFT runs five passes, the last of which streams 256 window taps into the
accumulator. After the context's last symbol the peak detector scans the
accumulated window and the result word leaves on the result port.

Slots, symbols and numerology
-----------------------------

- ``CONTROL.NUMEROLOGY`` holds mu (0 to 3). A slot number counts modulo
  ``SLOTS = 10,240 x 2^mu``, so it is 17 bits wide. Every PRS periodicity
  (4, 5, 8, 10, 16, 20, 32, 40, 64, 80, 160, 320, 640, 1,280, 2,560, 5,120 or
  10,240 slots, times 2^mu) divides ``SLOTS``, so occasions stay in place when
  the number wraps. Other periods are accepted but then move at the wrap.
- The slot within its frame is ``ns = n mod (10 x 2^mu)``.
- Symbols in a slot are numbered 0 to 13.
- Differences of slot numbers are taken modulo ``SLOTS``. A slot ``a`` is
  later than a slot ``b`` when ``(a - b) mod SLOTS`` lies in
  ``[1, SLOTS/2)``.

Resource entries
----------------

Each entry holds the fields below (bit positions in ``doc/interface.rst``).

===========================  ======================================================
Field                        Meaning
===========================  ======================================================
VALID                        entry takes part in scheduling
LAYER                        frequency layer, 0 to 3
PRIORITY                     0 is the highest, 15 the lowest
REPETITIONS                  R, 1 to 32, in consecutive slots
START_SYMBOL, NUM_SYMBOLS    first symbol l0 and count L of each repetition
COMB, COMB_OFFSET            comb size 2, 4, 6 or 12, and offset below it
PERIOD, SLOT_OFFSET          periodicity P and offset O in slots
DEADLINE                     D, slots from the occasion's first slot
PRB_COUNT                    PRBs of the resource
SEQUENCE_ID                  n_ID, 0 to 4,095
WINDOW_START                 first tap of the 256-tap window, 0 to 1,023
FP_SHIFT                     first-path threshold shift, 0 to 15
===========================  ======================================================

The RE count of one symbol is ``N_RE = PRB_COUNT x 12 / COMB``.

Firmware enables an entry by writing word 0 with VALID set. That write is
refused with SLVERR, and nothing is written, unless all of these hold:
COMB is 2, 4, 6 or 12; COMB_OFFSET < COMB; NUM_SYMBOLS >= 1 and
START_SYMBOL + NUM_SYMBOLS <= 14; 1 <= R <= 32; 1 <= N_RE <= 1,024;
R <= P <= SLOTS; O < P; R <= D. Words 1 to 3 can be written only while VALID
is clear; a write to them while the entry is valid is refused with SLVERR.
An entry is therefore changed by clearing VALID, writing words 1 to 3 and
writing word 0 again.

Occasions
---------

For a doorbell with slot ``n`` and a valid entry, let
``d = ((n - O) mod SLOTS) mod P``. The slot holds repetition ``d`` of an
occasion when ``d < R``. That occasion started in slot
``s0 = (n - d) mod SLOTS`` and its deadline slot is ``(s0 + D) mod SLOTS``.
No counter carries state from one doorbell to the next, so a core reset, a
skipped doorbell or a rewritten entry never shifts an occasion.

Two candidates of one doorbell overlap when they are on the same layer, their
symbol ranges ``[l0, l0 + L)`` share a symbol, and they share a subcarrier,
which is the case exactly when ``COMB_OFFSET_a = COMB_OFFSET_b`` modulo
``gcd(COMB_a, COMB_b)``. Every resource of a layer starts on the same PRB, so
the PRB ranges always share the first PRB and play no further part. Six comb-6
resources at offsets 0 to 5 therefore never overlap, while two resources on
different layers never do.

Evaluation
----------

A doorbell starts an evaluation. With ``C`` candidates among ``N`` entries
it takes about ``38 + 19N + (C + 1)(N + 2) + 5C`` cycles, 1,264 with every
entry a candidate. ``N`` is ``NUM_ENTRIES`` (24), whatever number of entries
is valid. While it runs, ``re_ready`` is low and ``STATUS.EVAL_BUSY`` is set.
With ``aclken`` high in every other cycle, the latest ``clk`` edge at which
``re_ready`` is still high is ``T+5``, where ``T`` is the edge of the
``DOORBELL`` write handshake. Every beat taken while ``re_ready`` is high is
matched against the contexts as they stood before the evaluation. Releases
before 1.6 keep ``re_ready`` high to ``T+6`` and match a first beat taken at
``T+5`` or ``T+6``, or held in the intake for a bank set, only after the
evaluation. Its steps, in order:

1. Every open context whose deadline slot is earlier than ``n`` is closed as
   missed. ``MISS_COUNT`` counts it and ``IRQ_STATUS.MISS`` is set.
2. Every valid entry is tested for a repetition in slot ``n``.
3. The candidates are ranked by PRIORITY (lower first), then by remaining
   time to the deadline ``D - d`` (less first), then by entry index (lower
   first). They are then taken one by one in rank order:

   - A candidate that overlaps an already accepted candidate is dropped.
   - Otherwise, if an open context holds this occasion (same entry, same
     ``s0``), the candidate is accepted and the context moves to repetition
     ``d`` in slot ``n``.
   - Otherwise the lowest-numbered free context is allocated and the
     candidate is accepted. The context copies every field that it needs
     (entry index, N_RE, SEQUENCE_ID, WINDOW_START, l0, L, R, FP_SHIFT,
     ``s0`` and the deadline slot). If ``d > 0`` the result is marked partial
     at once. With no free context the candidate is dropped.
   - A dropped candidate increments ``DROP_COUNT[entry]`` and sets
     ``IRQ_STATUS.DROP``. If an open context holds its occasion, that result
     is marked partial, and if ``d = R - 1`` the context closes. ``R`` here
     is the entry's ``R`` at this doorbell, which differs from the context's
     copy only where the entry was rewritten while the context held its
     occasion.

4. ``IRQ_STATUS.EVAL_DONE`` is set and ``re_ready`` may rise again.

An evaluation that sees the AXI domain in reset stops at that point. What
it has already decided stands (step 1 always completes), nothing further is
allocated, moved or dropped, and ``IRQ_STATUS.EVAL_DONE`` is not set. A
second doorbell for the slot that a context already holds leaves that
context as it is, unless its candidate is now dropped, when the drop rule of
step 3 applies.

Occasion contexts
-----------------

There are eight contexts, one for each accumulator slot. A context is free,
open, closing or missed.

- Open: it accepts symbols. Only open contexts are matched to candidates
  and checked against their deadline; a closing context drains whatever
  its deadline. For each repetition, a symbol is accepted when
  its tag names the context's entry, the low six bits of the context's
  current slot and a symbol in ``[l0, l0 + L)`` that is later than every
  symbol already accepted in that repetition. Symbols must arrive in order
  within a repetition; a symbol that repeats or goes back is discarded, and
  an abandoned symbol counts as accepted for this rule. Where two open
  contexts would accept one beat, the lower-numbered one takes it.
- The result is marked partial whenever a repetition or a symbol of the
  occasion is missing, dropped or abandoned, including repetitions before
  the one that opened the context.
- The context closes when it accepts the last symbol of repetition
  ``R - 1``, or when that repetition is dropped. It then takes no new symbol.
- A closing context waits until every symbol that it has accepted has left
  the accumulator. The peak detector then scans its slot and its result
  enters the result queue. The context is free again once its result is in
  the queue. A closing context that never accumulated a symbol reports
  zeros, marked partial, without a scan.
- A missed context takes no new symbol, and its symbols still in the intake
  or the IFFT are discarded at the accumulator. Once none is left, its
  result, marked missed with zero peak fields, enters the queue and the
  context is free.
- A result word that enters the queue sets ``IRQ_STATUS.RESULT``. From
  revision 1 on (``INFO.REVISION``) only a word with MISSED clear sets it, so
  the result handler wakes only for a measurement. A missed occasion is
  signalled by ``IRQ_STATUS.MISS`` alone, which step 1 of the evaluation
  sets. Revision 0 (releases 1.0 and 1.0.1) sets ``RESULT`` for every word.

One occasion normally gives one result. After a core reset in mid-occasion
the old context is lost without a result, and a later repetition opens a new
context whose result is marked partial.

RE intake
---------

Each beat of the RE stream carries four REs and a 16-bit tag.

=====  =========  ===============================================
Bits   Name       Meaning
=====  =========  ===============================================
15     FIRST      first beat of a symbol
14:10  ENTRY      resource-table entry whose REs the beat carries
9:6    SYMBOL     symbol in the slot, 0 to 13
5:0    SLOT       slot number modulo 64
=====  =========  ===============================================

RE ``i`` of the beat is ``re_data[32i+31:32i]``, with I in the upper 16
bits. The REs of a symbol are in subcarrier order, RE ``m`` of the symbol in
beat ``m / 4``. A symbol has ``ceil(N_RE / 4)`` beats; the unused REs of its
last beat are ignored.

- A beat with FIRST set is looked up in the open contexts as above. On a hit
  it is beat 0 of a symbol; on a miss it is accepted and discarded.
- A beat with FIRST clear is the next beat of the current symbol, and the
  rest of its tag is not read. Outside a symbol it is accepted and
  discarded.
- A beat with FIRST set that arrives before the current symbol is complete
  abandons that symbol, which counts as missing for its context (partial,
  ``ABANDON_COUNT``, ``IRQ_STATUS.ABANDON``). The new beat is then looked
  up as above.

``re_ready`` is low during core reset and from the edge that starts an
evaluation to the cycle after it ends. Otherwise it is high while an IFFT
bank set is free or a beat of the current symbol is due, except in the two
cycles after each symbol start, while the reference sequence loads, and
while the skid register is full. It stays high in the cycle in which the
intake takes in the last beat of a symbol, so one more beat can be taken
then. A first beat taken then waits in the intake, already looked up, until
a set is free.

Gold sequence and correlator
----------------------------

The reference of RE ``m`` of a symbol (``m = 0`` at the resource's first RE)
is ``r(m) = (1 - 2c(2m)) + j(1 - 2c(2m+1))``, where ``c`` is the length-31
Gold sequence of TS 38.211 section 5.2.1 with ``Nc = 1,600``. It is
initialised per symbol as in TS 38.211 section 7.4.1.7.2:

``c_init = (2^22 x floor(n_ID / 1024) + 2^10 x (14 ns + l + 1) x (2 (n_ID mod 1024) + 1) + (n_ID mod 1024)) mod 2^31``

where ``ns`` is the slot within the frame of the context's current slot and
``l`` is the tag's symbol. The reference is not scaled by 1/sqrt(2).

For a received RE ``y = yI + j yQ`` and ``a = 1 - 2c(2m)``,
``b = 1 - 2c(2m+1)``, the correlator output is ``z = y conj(r) / 2``, each part
rounded half to even:

``zI = rhe((a yI + b yQ) / 2)``, ``zQ = rhe((a yQ - b yI) / 2)``.

Each part is then saturated to 16 bits. Only a received part of -32,768
can reach 32,768 (for example ``yI = -32,768``, ``a = -1`` and
``b yQ = 32,767``), which saturates to 32,767. RE ``m`` is
written to IFFT point ``rev4(m)``, the base-4 digit reversal of its 10-bit
index.

IFFT
----

The IFFT computes ``X[k] = (1/1024) sum x[m] e^{+j 2 pi m k / 1024}`` with
``x[m] = z(m)`` for ``m < N_RE`` and ``x[m] = 0`` above. It is radix-4
decimation in time over five passes, each defined bit-exactly.

In pass ``s`` (1 to 5) with ``Q = 4^(s-1)``, butterfly ``(g, p)``, for
``g`` a multiple of ``4Q`` and ``0 <= p < Q``, reads points
``g + p + iQ`` (``i`` = 0 to 3) as ``x0`` to ``x3`` and uses twiddle index
``k = p x 4^(5-s)``. With the twiddle word ``T[k]`` holding ``w1``, ``w2`` and
``w3`` (Q1.15, complex):

- ``a0 = x0 x 2^15``, and ``ai = xi x wi`` as an exact complex product for
  ``i`` = 1 to 3
- ``y0 = a0 + a1 + a2 + a3``
- ``y1 = a0 + j a1 - a2 - j a3``
- ``y2 = a0 - a1 + a2 - a3``
- ``y3 = a0 - j a1 - a2 + j a3``
- output ``i`` is ``sat16(rhe(yi / 2^17))`` in each part, written back to
  point ``g + p + iQ``

so each pass scales by 1/4 with round half to even and saturation. Point
``a`` (five base-4 digits) is stored in bank ``(digit sum of a) mod 4`` at
word ``a >> 2``, so the four operands of every butterfly and the four REs of
every beat fall in four different banks. Pass 1 reads a point whose natural
index ``rev4(a)`` is ``N_RE`` or more as zero, so that no zero fill is
written.

The twiddle table holds, for ``k`` = 0 to 255, ``w1 = W^k``, ``w2 = W^2k`` and
``w3 = W^3k`` with ``W = e^{+j 2 pi / 1024}``, each part
``clamp(round(32768 v), -32768, 32767)`` with halves rounded away from zero.
Firmware loads it; the hardware uses the loaded values as they are.

Pass 5 issues butterfly ``p = (WINDOW_START + t) mod 256`` for ``t`` = 0 to
255. Each of them yields exactly one window tap,
``X[(WINDOW_START + t) mod 1024]``, so the taps leave in window order, one a
cycle.

Power, accumulation and peak
----------------------------

- Tap power is ``P = (I^2 + Q^2) >> 16``, the upper 16 bits of the unsigned
  32-bit sum.
- Tap ``t`` of a context's window accumulates as
  ``A[t] = min(A[t] + P[t], 65,535)``. The first symbol that reaches the
  accumulator for a context writes ``A[t] = P[t]`` without reading.
- Accumulator word ``slot x 32 + t / 8`` holds taps ``t`` to ``t + 7``, tap
  ``t`` in bits ``[16 (t mod 8) + 15 : 16 (t mod 8)]``.
- The peak power is ``max A[t]`` and the peak tap the lowest ``t`` that holds
  it. The first-path tap is the lowest ``t`` with
  ``A[t] >= peak >> FP_SHIFT``. With every tap zero both taps are 0.

Result word
-----------

=======  ===========  =====================================================
Bits     Name         Meaning
=======  ===========  =====================================================
15:0     PEAK_POWER   peak accumulated power
23:16    PEAK_TAP     window tap of the peak
31:24    FIRST_TAP    window tap of the first path
36:32    ENTRY        resource-table entry
39:37    CONTEXT      accumulator slot that held the occasion
40       PARTIAL      a repetition or symbol is missing
41       MISSED       the deadline passed; bits 31:0 are zero, PARTIAL set
46:42    (zero)
63:47    START_SLOT   slot ``s0`` of the occasion
=======  ===========  =====================================================

The result queue holds four words. A result word is transferred when
``res_valid`` and ``res_ready`` are both high at a rising edge of ``clk``.
While the queue is full the peak detector waits and the context stays
closing, so no result is lost. New occasions are then dropped once all
eight contexts are busy.

From revision 2 on (``INFO.REVISION``), ``STATUS.RESULT_FULL`` is 1 while
the queue holds four words and 0 otherwise, so that firmware can tell a
drop under result backpressure from one caused by a collision. It is 0
after a core reset, which empties the queue. Revisions 0 and 1 read 0 in
that bit.

Without contention, ``res_valid`` rises ``RESULT_DELAY`` cycles after the
context's last accumulator write (given in ``doc/microarchitecture.rst``).

Throughput and latency
----------------------

A symbol with its full 1,024 REs has this budget without contention:

====================================================  ======
Step                                                  Cycles
====================================================  ======
Intake, 256 beats, plus lookup, correlator and write  260
Passes 1 to 4, each 256 issues plus depth 10          1,064
Pass 5, 256 issues plus depth 12 to the last write    268
Latency, first beat accepted to last accumulator      1,592
write, against 1,600
Sustained interval (intake under pass 5)              about 1,330
====================================================  ======

The bench prints ``FIGURE latency_cycles`` as the cycles from the first
accepted beat of a single-symbol occasion to its result, less
``RESULT_DELAY``, and ``FIGURE symbol_cycles`` as the mean interval between
the first beats of consecutive symbols of a sustained stream. Both must be
at most 1,600.

Clocking
--------

One clock, ``clk``, enters the macro. ``axi_clk`` is ``clk`` gated by the
input ``aclken`` in an integrated clock gate. ``aclken`` is high in every
other core cycle, in the cycle whose closing edge is an AXI clock edge, so
``axi_clk`` rises at every other rising edge of ``clk`` (edges 1, 2 and 5 in
SDC's count of both edges). ``aclken`` may also be held low for longer,
which stops the AXI domain. Every path between the domains is a synchronous
path of one core period.

- The core keeps a registered copy of ``aclken`` and acts on an AXI-domain
  request only in the core cycle that follows an AXI edge, so a request held
  for one AXI cycle is taken once.
- Nothing crosses from the core to the AXI domain as a pulse. Counters and
  interrupt status are core-domain levels that AXI reads sample. ``irq`` is an
  AXI-domain register of ``|(IRQ_STATUS & IRQ_ENABLE)``.
- In the shift mode ``test_mode`` holds the AXI clock gate and, from
  release 1.4 on, the SRAM clock gates open, and ``scan_en`` every other
  clock gate, so every flop shifts on ``clk``. Every flop except the SRAMs'
  is scanned, in 16 chains.

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (AXI) are active low and synchronous
to their own clock. Each is registered once in its domain, so it must be held
low for at least two cycles of its clock and takes effect one cycle late.

- ``rst_n`` alone clears the scheduler, the contexts, intake, IFFT,
  accumulator control, result queue, counters and interrupt status.
  ``re_ready`` and ``res_valid`` are low. The AXI domain keeps its registers,
  so resource entries survive, and the first doorbell after the reset
  schedules them correctly. An AXI access that needs the core (``DOORBELL``,
  ``TW_DATA2``, ``STATUS``, ``IRQ_STATUS``, the counters) completes with
  SLVERR while the core is in reset. SRAM contents are kept, twiddles
  included.
- ``s_axi_aresetn`` alone clears the AXI slave, the register file and the
  resource table. The AXI ready and valid outputs and ``irq`` are low. The core
  schedules nothing new and finishes the occasions in flight from their own
  contexts.
- The pass-through has no reset. Its registers load every cycle, so
  ``pt_out`` follows ``pt_in`` by exactly two cycles through any reset.

Requests that meet
------------------

- AXI write against the scheduler: a doorbell during an evaluation is
  refused with SLVERR. A write to the resource table or to ``CONTROL``
  during an evaluation is held (no write response) until the evaluation
  ends, and then takes place. The evaluation therefore sees the table as it
  stood at the doorbell.
- Twiddle load while the IFFT runs: the write takes the twiddle RAM for one
  cycle and the IFFT issues no butterfly in that cycle. Butterflies issued
  later read the new word.
- Result backpressure: see the result word above.
- All eight contexts busy: a new occasion is dropped and counted.
- A context freed while an evaluation runs: the candidates that evaluation
  takes after the context's result has entered the queue may be allocated
  to it; which they are is free.
- Interrupt clear against a new event in the same cycle: the event wins and
  the bit stays set.

Pass-through
------------

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data``
of exactly two ``clk`` cycles earlier, in every cycle. There is no
handshake.
