ECO 1
=====

ECO 1 is the first functional change after the layout of release 1.0.1 was
frozen. It makes release 1.1.

- ``IRQ_STATUS.RESULT`` is set when a result word with MISSED clear enters
  the result queue. A MISSED word sets no ``RESULT``, so the result handler
  no longer wakes for a word that holds no measurement. ``MISS``,
  ``MISS_COUNT``, the result port and its words are unchanged.
- ``INFO[15:12]`` is a new field, REVISION: 0 in releases 1.0 and 1.0.1, 1
  from this ECO on.

The specification (Occasion contexts) and the interface (Registers) give both
behaviours by revision.

How it is built
---------------

The frozen RTL, model, bench and flow scripts stay as they are: ``make``
still rebuilds the database of release 1.0.1, and
``signoff/grasse_prs.toml`` still signs it off. The change is the patch
``eco1.patch``, which ``make eco1-src`` applies to a copy under
``build/eco1/src``. The copy's cases are written by its own generator, and
its ``design.json`` names the copy's files (``design_json.py``).

==========================  =================================================
Stage (make target)         What it does
==========================  =================================================
``eco1-src``                copy, patch, cases, model checks
``eco1-synth``              the patched RTL through the frozen synthesis
                            script and settings
``eco1-edits``              the edit list (``derive_patch.py``)
``eco1``                    the ECO stage on the routed database
                            (``eco1.tcl``), then the flow's report and GDS
                            steps, and the views of ``build/eco1/final``
``eco1-own-checks``         scan shift, four-state reset check of the
                            patched RTL, input hold, clock gating
``eco1-timing``             setup at SS and hold at FF at the patched
                            registers, on both layouts
==========================  =================================================

Edit list
---------

No tool computes a functional patch here, so ``derive_patch.py`` finds it.
The patched netlist and the routed one are simulated on 16,384 random
patterns, with registers, SRAM outputs and inputs as shared free variables
(``scan_en`` and ``test_mode`` held at 0). A register whose next state
differs is patched:

- First, one gate on its old D and one routed net is tried (OR, AND, XOR).
- Otherwise the new netlist's cone of its D is copied, cut wherever a net
  of the cone equals a routed net or its complement.

Every cut and every one-gate patch is proved by z3 over the cones down to
registers, macros and ports, because patterns alone once chose a wrong cut
(``runs/eco1.rst``). The routed gates that then drive nothing are removed.
Hold buffers in front of a D pin stay in the path.

The list of this ECO (``build/eco1/edits.txt``)::

  register u_axil_regs.rdata_q[12]$_SDFFE_PP0P_
  register u_scheduler.irq_status_q[3]$_DFF_P_
  cells added 4, removed 2, pins moved 2
  add eco1_0 OR2x2_ASAP7_75t_L (A=_047042_, B=_043893_, Y=eco1_net_0)
  add eco1_1 INVx1_ASAP7_75t_L (A=eco1_net_2, Y=eco1_net_1)
  add eco1_2 AO221x1_ASAP7_75t_L (A1=eco1_net_3, A2=net2558, B1=eco1_net_3, B2=_027440_, C=_004177_, Y=eco1_net_2)
  add eco1_3 AO21x1_ASAP7_75t_L (A1=_022980_, A2=_031356_, B=_001882_, Y=eco1_net_3)
  move u_axil_regs.rdata_q[12]$_SDFFE_PP0P_/D: _047042_ -> eco1_net_0
  move u_scheduler.irq_status_q[3]$_DFF_P_/D: _037702_ -> eco1_net_1
  remove _074568_ OA331x1_ASAP7_75t_L
  remove _059766_ INVx1_ASAP7_75t_L

REVISION is one OR2 on bit 12 of the read-data register: its second input,
``_043893_``, is the routed gate that already sets the INFO bits of the read
data. The RESULT bit of ``IRQ_STATUS`` takes three gates from the new
netlist in place of an OA331 and an inverter. No flop is added, so the scan
chains keep their lengths.

Bench
-----

The patched generator expects revision 1 throughout. One of its own
expectations changed: the evaluation that ``axi_reset`` stops in step 1 now
leaves MISS alone in ``IRQ_STATUS``, because the MISSED word of entry 23 sets no
RESULT. The other case files follow from the patched model.

We added three named checks to ``irq_counters``. The generator writes out each
expected value and asserts that the model agrees, and the bench prints a
``check`` line with the value read (one new opcode).

- INFO reads 0x50521818 in full (REVISION 1, 8 contexts, 24 entries).
- After each of the four MISSED words of entry 6 has left the result port, and
  before any clear, ``IRQ_STATUS`` reads 0x05 (EVAL_DONE and MISS, RESULT clear).
- For each of the four normal words of entry 5, ``IRQ_STATUS`` reads 0x01 before
  the word and 0x09 after it.

In the run ``eco1_bench`` (sign-off's bench check on the patched copy) every run passed. ``irq_counters`` took 4.8 s
and the 12 runs 16.6 s together, against the 40 s allowed. The checks were seen
to fail on scratch copies that were never kept. With RESULT set on every push,
the MISSED checks read 0x0D. With REVISION 0, INFO read 0x50520818. With RESULT
never set, the normal-word checks read 0x01.

In the run ``eco1_mutants`` coverage reached all 1,246 lines and 582 of
584 branches. The bench caught 29 of 30 mutants and 20 of 20 in control logic.
The survivor, as in release 1.0.1, counts word 1 of the result queue as held in
``queue_space``. That lowers the count only while the queue holds one word or
none, and the scheduler compares it with 0 or 1 alone, so no port shows it. The
same error on word 2, tried by hand, also passes every run, so ``queue_space`` at
two words is not checked either.

The patched bench takes its cases from ``+cases``, which ``design_json.py``
adds to every run, so the runs of the patched copy are named
``test=NAME,cases=`` in sign-off's reports. The frozen bench passes on the
frozen RTL as before (run ``frozen_bench``, 15.4 s).

ECO stage
---------

``eco1.tcl`` runs on a copy of the routed database of release 1.0.1:

1. Removes the dead cells and their wires, creates the new nets and cells,
   and moves the D pins.
2. Places each new cell in the nearest run of filler cells that is wide
   enough, beside the cells on its nets. Every start cell is locked while
   the new ones are legalised, so none moves.
3. Takes the wires off the nets whose pins changed, reroutes them
   incrementally, and fills the gaps that are left.

The clock tree, pins and outline are not touched. The flow's report and GDS
steps then run on the result as the layout variant ``eco1``.

Sign-off
--------

``signoff/grasse_prs_eco1.toml`` signs the ECO off. It includes the locked
limits of ECO 1, which hold it to those of ``grasse_prs``. Its ``[frozen]``
table compares the layout with the routed DEF of release 1.0.1 and keeps
ports, pins, pin order, outline, clock tree and placement. The two removed
cells are its only exception. Its goals are the edit list's: 4 cells added,
2 removed, none resized or moved, and at most 24 nets rerouted (the 18 nets
whose pins change, with room for neighbours that the router moves).

ECO 2
=====

ECO 2 is the first metal-only change. It goes on the routed layout of the
1.2 GHz grade (release 1.2) and makes release 1.3.

- ``STATUS[2]`` is a new read-only field, RESULT_FULL. It is 1 while the
  result queue holds four words and 0 otherwise, so that firmware can tell a
  drop under result backpressure from a collision. It is a core-domain level
  like the other bits of ``STATUS`` and is 0 after a core reset.
- ``INFO.REVISION`` reads 2.

The 1.0625 GHz layout of release 1.1 keeps revision 1, and its ``STATUS[2]``
reads 0. The specification (Result word) and the interface (Registers) give
the behaviour by revision.

How it is built
---------------

``eco2.patch`` goes on top of the patched copy of ECO 1, into a copy of its
own under ``build/eco2/src``. The frozen files, ``eco1.patch`` and the copy
of ECO 1 stay as they are, so ``make grade1200`` still rebuilds the routed
database of release 1.2 and ``signoff/grasse_prs_1200.toml`` still signs it
off. In the RTL the result queue gains an output ``full`` (word 3 valid),
which the top wires to the register file's new input ``result_full``.

==========================  =================================================
Stage (make target)         What it does
==========================  =================================================
``eco2-src``                copy, patch, cases, model checks
``eco2-synth``              the patched RTL through the grade's synthesis
                            script and settings, at 833 ps
``eco2-edits``              the edit list (``derive_patch.py``), against the
                            grade's routed netlist with its spares left out
``eco2-spares``             each new gate onto a spare (``map_spares.py``)
``eco2``                    the metal-only stage on the grade's routed
                            database (``eco2.tcl``), then the flow's report
                            and GDS steps, and the views of
                            ``build/eco2/final``
``eco2-own-checks``         scan shift, four-state reset check of the patched
                            RTL, input hold, clock gating, spare check
``eco2-timing``             setup at SS and hold at FF at the patched
                            registers and through every used spare, on the
                            grade's and the ECO's sign-off parasitics
``eco2-spares-faults``      the spare check on two bad inputs
==========================  =================================================

Edit list
---------

The derivation is that of ECO 1 with two additions.

- Random words miss a difference that needs many bits at once. For the
  ``STATUS`` bit a read of address 0x00C in state R_DATA, with both resets
  high and word 3 of the queue valid, takes 14 register bits. At 16,384 and
  at 262,144 words none was met, and only bits 12 and 13 of the read data
  were found. So every register whose D cone now reaches registers or inputs
  that it did not reach before is put to z3 with its clock enable, and
  z3's counterexample is written into the random words, where the register
  then differs as it must.
- Where one gate does not serve, ``new = OR(old, AND(x, y))`` is tried, with
  y a register or input that only the new cone reaches and x a routed net,
  proved by z3 as the one-gate patch is.

The list of this ECO (``build/eco2/edits.txt``)::

  register u_axil_regs.rdata_q[2]$_SDFFE_PP0P_
  register u_axil_regs.rdata_q[12]$_SDFFE_PP0P_
  register u_axil_regs.rdata_q[13]$_SDFFE_PP0P_
  cells added 5, removed 0, pins moved 3
  add eco2_0 AND2x2_ASAP7_75t_L (A=_043454_, B=eco2_net_0, Y=eco2_net_1)
  add eco2_1 OR2x2_ASAP7_75t_L (A=_047637_, B=eco2_net_1, Y=eco2_net_2)
  add eco2_2 XOR2x2_ASAP7_75t_L (A=_044943_, B=_043463_, Y=eco2_net_3)
  add eco2_3 OR2x2_ASAP7_75t_L (A=_044955_, B=_043463_, Y=eco2_net_4)
  add eco2_inv_0 INVx1_ASAP7_75t_L (A=_004234_, Y=eco2_net_0)
  move u_axil_regs.rdata_q[2]$_SDFFE_PP0P_/D: _047637_ -> eco2_net_2
  move u_axil_regs.rdata_q[12]$_SDFFE_PP0P_/D: _044943_ -> eco2_net_3
  move u_axil_regs.rdata_q[13]$_SDFFE_PP0P_/D: _044955_ -> eco2_net_4

``_043454_`` and ``_043463_`` are routed AND gates of the read path, over
the read address, the read state and both resets: the terms of a ``STATUS``
and of an ``INFO`` read in state R_DATA. RESULT_FULL is
``u_result_queue.word_valid_q[3]``, the inverse of its ``QN``
(``_004234_``), gated by the ``STATUS`` term and ORed onto the old D of
bit 2. REVISION 2 clears bit 12 (XOR with the ``INFO`` select, whose term
set it) and sets bit 13 (OR). No routed gate is left without a load, so
none would be removed, and no flop is needed.

Spares
------

``map_spares.py`` finds the spares in the grade's routed DEF: a spare is
free while its output is open and each input is on its cluster's tie. Each
new gate takes the free spare nearest to the drivers of the routed nets
that it joins, so that those nets gain the least wire and the new net
carries the distance. The spare must compute the gate's Liberty function,
with inputs permuted, repeated or left on the tie, or else two spares of one
cluster must. Here one spare of the same function served each gate.

==========  ================  =======  =============================  ===================================
Gate        Spare             Cluster  Function                       Distance to the drivers it joins
==========  ================  =======  =============================  ===================================
eco2_inv_0  spare_34_inv_0    34       INVx2, RESULT_FULL             10.2 um (``word_valid_q[3]``)
eco2_0      spare_21_and2_0   21       AND2x2, RESULT_FULL            11.5 um (``_043454_``); 187.1 um
                                                                      to ``spare_34_inv_0``
eco2_1      spare_16_or2_0    16       OR2x2, STATUS bit 2            17.9 um (``_047637_``); 23.3 um
                                                                      to ``spare_21_and2_0``
eco2_2      spare_21_xor2_0   21       XOR2x1, REVISION bit 12        13.8 um, 7.9 um
eco2_3      spare_21_or2_0    21       OR2x2, REVISION bit 13         4.3 um, 7.3 um
==========  ================  =======  =============================  ===================================

Distances are Manhattan, between the cells' origins in the routed DEF
(``build/eco2/spares.txt``). The one long net, ``eco2_net_0``, runs from the
inverter beside the result queue to the register file, and the inverter
(an ``INVx2``) drives it.

ECO stage
---------

``eco2.tcl`` runs on a copy of the grade's routed database:

1. Creates the new nets. Each spare taken must still be free. Its
   dont_touch, and that of its cluster's tie, is lifted for the edit and set
   again. Its inputs move from the tie to the logic nets and its output
   onto its new net, and the three D pins move.
2. Checks that every cell keeps its master, place and orientation, and that
   no touched net is left with one pin.
3. Takes the wires off the nets whose pins changed, reroutes them
   incrementally, and checks antennas. Fill is not redone.

The flow's report and GDS steps then run on the result as the layout
variant ``eco2``. ``signoff/grasse_prs_1200_eco2.toml`` signs it off. It
includes the locked limits of ECO 2, which hold it to those of the grade.
Its ``[frozen]`` table compares the layout with the grade's routed DEF and
keeps ports, pins, pin order, outline, clock tree and base layers, with no
exception. Its goals are the edit list's: no cell added, removed, resized
or moved, and at most 20 nets rerouted (the 14 nets whose pins change, six
routed, five new and three cluster ties, with room for neighbours that the
router moves).

Bench
-----

The patched generator expects revision 2 throughout, so the INFO check of
``irq_counters`` now reads 0x50522818. The other case files are unchanged
apart from ``core_reset``.

The model can now hold the result port. While it is held, words wait in a
queue of four, and ``STATUS.RESULT_FULL`` is set while all four wait. A
context that closes with the queue full stays closing until a word leaves.
A core reset clears the queue, and its words are dropped from the expected
results, because they never reach the port. The model's own checks gained
``result_queue_full``, and ``registers`` expects REVISION 2.

The bench has one more ``res_ready`` mode, high until a given number of
words has been received, so the script can take exactly one word. It also
has one more opcode, a named read that ends a held core reset itself. The
read data are registered 5 cycles after ``arvalid`` rises, and
``core_rst_n_q`` follows ``rst_n`` at the next edge, so the script places the
rise of ``rst_n`` against the read. The bench takes the edge that registered
the data from ``rvalid`` and fails when it is not the one expected.

We added seven named checks to ``core_reset``, after its last traffic. Seven
short occasions of one slot are opened with ``res_ready`` low. The
generator writes out each expected value and asserts that the model agrees.

- INFO reads 0x50522818 in full (REVISION 2, 8 contexts, 24 entries).
- With four words waiting, ``STATUS`` reads 0x00007004 (RESULT_FULL 1).
- After one word has left, ``STATUS`` reads 0x00007000 (RESULT_FULL 0).
- With the queue full again, a context waiting for space and two beats of a
  symbol in the intake, ``STATUS`` reads 0x6004 under the mask 0xFF04. The
  busy bits of the evaluation and the IFFT are left out here, because the
  part-sent symbol is still in the intake.
- In the core reset that follows, ``STATUS`` answers SLVERR.
- A read whose data are registered at the end of the first cycle with the
  core out of reset answers OKAY with 0x00000000.
- As control, a read registered at the edge that ends the reset answers
  SLVERR.

"First cycle" is meant at the core clock. ``rst_n`` rises in an even cycle,
the core leaves reset at the next edge, and the read data are registered at
the AXI edge one cycle later. That is the earliest AXI edge that can see the
core out of reset. The four words lost in the reset are never seen at the
port, and any of them would fail the run as an unexpected result.

In the run ``eco2_bench`` (sign-off's bench, coverage and mutant checks on
the ECO's copy) every run passed. ``core_reset`` now takes 83,321 cycles
(72,573 before), and the 12 runs took 17.5 s together, against the 40 s
allowed.

The checks were seen to fail on scratch copies of the RTL that were never
kept (every other run passed on each).

====================================  ======================================
Fault                                 What the checks read
====================================  ======================================
RESULT_FULL stuck at 0                0x00007000 with four words waiting,
                                      0x6000 before the reset
RESULT_FULL from word 2 (three        0x00007004 after one word left
words)
REVISION 1                            INFO 0x50521818 in ``core_reset`` and
                                      ``irq_counters``
core kept in reset one cycle longer   SLVERR in the first cycle after the
                                      reset
reset status from ``rst_n`` itself    OKAY at the edge that ends the reset
====================================  ======================================

In the model each new fault fails its own check: REVISION 1 fails
``registers``, and RESULT_FULL never set, RESULT_FULL at three words, a queue
without a limit, a core reset that keeps the queue, and a waiting context
that never pushes each fail ``result_queue_full``. The model's mutant run
kills all 60 of its mutants.

In the same run coverage reached all 1,246 lines and 582 of 584 branches. The bench caught 29 of 30 mutants and
20 of 20 in control logic. The survivor is the one of release 1.1: word 1 of
the result queue counted as held in ``queue_space``. That lowers the count
only while the queue holds one word or none, to 3 or 2, and the scheduler
compares it with 0 or 1 alone, so no port shows it and no test can catch
it. RESULT_FULL is taken from word 3 and does not pass through the count.
The count with two words held is still not checked.

The frozen bench passes on the frozen RTL, and the bench of release 1.1 on
its copy, in the whole runs of those releases (``rel13_101_whole`` and
``rel13_eco1_whole``).

ECO 3
=====

ECO 3 mends the RE intake of the three released layouts (release 1.6). A
FIRST beat that the RE port takes is looked up in the cycle after it is
taken, against the contexts as they stood, and its symbol is accepted
there. ``re_ready`` falls at the edge that starts an evaluation, so the
last beat taken ahead of it is looked up while the evaluation's first step
runs, and that step changes no context. Before ECO 3 a beat taken in that
cycle, or one that waited in the intake for a bank set, was looked up only
after the evaluation had moved, closed or missed its context, and its
symbol was discarded. The specification (Evaluation, RE intake) and the
microarchitecture notes (Scheduler and datapath) give the behaviour.

How it is built
---------------

One patch for each released layout goes on that layout's patched copy, into
a copy of its own:

=======================  ===========================  =====================  =============================
Patch                    On the copy of               Copy and layout        Sign-off configuration
=======================  ===========================  =====================  =============================
``lp_eco3.patch``        ``build/lp/src`` (1.4.1)     ``build/lp_eco3``      ``grasse_prs_lp_eco3``
``1200_eco3.patch``      ``build/eco2/src`` (1.3)     ``build/1200_eco3``    ``grasse_prs_1200_eco3``
``m64_eco3.patch``       ``build/m64/src`` (1.5.1)    ``build/m64_eco3``     ``grasse_prs_m64_eco3``
=======================  ===========================  =====================  =============================

The three RTL changes are the same. The copies are made by ``make
lp-eco3-src``, ``1200-eco3-src`` and ``m64-eco3-src``, which also generate
the cases again from the patched generator and run the model's checks.
Each copy is laid out anew by its grade's flow, settings and hooks with
``ECO3=1`` (``make lp-eco3``, ``1200-eco3``, ``m64-eco3``; a stage alone
with ``make lp-eco3-place`` and so on). The older copies, layouts and
configurations are unchanged.

No ECO on the routed databases was tried. The mend moves the lookup to the
input register, holds its answer with the beat in the input and skid
registers and splits the scheduler's lookup multiplexers in two. Synthesis
of the patched copies gives 14 to 22 more sequential cells and 460 to 1,470
more cells than the layouts they replace, against 36 spare flops and 468
spare gates in 36 clusters over the die.

Each configuration includes the locked limits of its name, which hold it to
those of the layout it replaces, and its ``[frozen]`` table keeps ports,
pins, pin order and outline against that layout's routed DEF.

Bench
-----

The first-beat cases go at the end of the ``backpressure`` run, after a
core reset, since the design check allows twelve runs. They are the four
cases of the statement of the fault, A to D, with D both dropped and
missed, and a fifth from the review of the mend: with every context busy, a
stray first beat taken at T+5 abandons the only symbol of a closing context,
and the evaluation must allocate that context to the next occasion. The bench writes ``DOORBELL`` while it offers a burst whose first
beat is taken a given number of edges after the write's handshake edge T,
checks that every FIRST beat of a burst is taken at the first edge it is
offered, and checks that a MISSED word waits for the symbols its context
accepted. The generator applies a beat that the port takes with
``re_ready`` high to the model ahead of the doorbell, and every expected
word comes from the model.

On the unmended copies the run fails in every case, the same in all three:
case A's word partial with one symbol's power, case B's word partial, case
C's word MISSED with ``MISS_COUNT`` 1 (and two register reads that follow
from it), case D's word without symbol 1's power, the missed word of D
leaving 23 cycles after the last beat where the bench requires 1,280, and
the fifth case's occasion dropped (``DROP_COUNT[1]`` 1, no word). The first
beat at T+4 passes on both. A first version of the mend, whose abandon
still waited for the evaluation to end, failed the fifth case alone (seven
failures). On the mended copies every run passes, and ``re_ready`` is last
high at T+5 after the doorbell handshake (T+6 before). A first beat aimed at T+0 or T+7, and a doorbell
written while ``re_ready`` is low, each fail the aimed write.
