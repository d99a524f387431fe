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
