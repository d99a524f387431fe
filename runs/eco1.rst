ECO 1 (release 1.1)
===================

ECO 1 changes two things after the layout of release 1.0.1 was frozen:
``IRQ_STATUS.RESULT`` is set only by a result word with MISSED clear, and
``INFO[15:12]`` reads REVISION 1. The RTL, model and bench changes are
``eco/eco1.patch``; the layout change is a scripted stage on the routed
database of release 1.0.1 (``eco/README.rst``). The start is that database
as ``make`` rebuilds it: routed DEF sha256 ``9fabe5d6...``, the layout of
run r7.

Edit list
---------

The patched RTL went through the frozen synthesis script (47,297 cells
against 47,571, since the whole netlist is mapped again), and the edit list
came from the comparison of that netlist with the routed one on 16,384
random patterns (``make eco1-edits``, 20 s)::

  derive: 2 registers differ (16384 patterns, 18 s)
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

``_043893_`` is the AND3 that already sets the INFO bits of the read data,
and ``_004177_`` is the inverted output of the core reset synchroniser. The
stage touched 18 nets: the four new ones and 14 routed nets whose pins
changed. Two of those were left without pins and deleted (``_022970_``,
``_037702_``).

The stage (``make eco1``) took 26 s: 1.3 s of incremental global and
detailed routing on those nets, then 3 s for the flow's report step and
12 s for the GDS. Each new cell went into the filler run nearest to the
centre of the cells on its nets, within 1.6 um of it.

Frozen figures
--------------

From sign-off's ``frozen`` check against the routed DEF of release 1.0.1
(run ``eco1_equiv``, then every whole run)::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 2 changes
  figures: cells_added=4 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=19

Ports, pins, pin order, outline and clock tree show no change, and no start
cell moved. The router moved one neighbour, ``_000932_``, beyond the 18
nets of the stage, so 19 nets have other wires. Fill cells do not count:
the stage took out 7 fillers where the new cells went and put 7 into the
gaps that were left.

Whole sign-off
--------------

Both configurations ran whole on the sign-off inputs of commit ``24fa7aa``:
release 1.0.1 in a fresh clone of it (run ``rel11_base``), and ECO 1 in the
working tree with ``--record`` (run ``eco1_whole``, whose figures are the
ECO 1 rows of ``runs/signoff.csv``, commit ``114a44e``).
The fresh clone rebuilt both routed DEFs byte for byte (1.0.1
``9fabe5d6...``, ECO 1 ``204c4b2f...``) in 2 minutes 52 seconds with six
threads. The ECO 1 run::

  PASS  frozen       7 of 7 items passed, 192 s
  PASS  equiv        6 of 6 items passed, 219 s
  PASS  bench        15 of 15 items passed, 578 s
  PASS  rtl          7 of 7 items passed, 948 s
  PASS  drc          3 of 3 items passed, 1300 s
  PASS  ir           2 of 2 items passed, 1803 s
  PASS  mutants      2 of 2 items passed, 2088 s
  PASS  gatesim      24 of 24 items passed, 3092 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS grasse_prs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and release 1.0.1::

  SIGNOFF PASS grasse_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======================  =========  =========  ===================================
Run                      Wall       Threads    Longest check
=======================  =========  =========  ===================================
``eco1_whole``           51.8 min   7          gatesim, 3,092 s
``rel11_base``           54.8 min   6          gatesim, beside ``eco1_whole``
=======================  =========  =========  ===================================

Release bars
------------

``make release`` ran ``--release`` on ``signoff/grasse_prs_eco1.toml`` with
the sign-off inputs of commit ``114a44e`` (run ``eco1_release``, 48.4
minutes at seven jobs)::

  PASS  frozen       7 of 7 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  gatesim      24 of 24 items passed, 2890 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS grasse_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Timing before and after
-----------------------

Sign-off's figures of the two whole runs:

==========================  ==============  ==============
Figure                      Release 1.0.1   ECO 1
==========================  ==============  ==============
Setup, func, SS             +55.3 ps        +55.3 ps
Hold, func, FF              +9.1 ps         +9.1 ps
Hold, func, SS              +24.4 ps        +24.3 ps
Setup, shift, SS            +2,022 ps       +2,022 ps
Port-register skew          10.4 ps         10.4 ps
Power at TT                 75.95 mW        75.95 mW
IR drop, VDD                1.69%           1.69%
==========================  ==============  ==============

At the two patched registers (``make eco1-timing``, one corner a session on
each layout's sign-off parasitics):

=====================================  =========  ==========  =========  ==========
Register D                             Setup SS   Setup SS    Hold FF    Hold FF
                                       1.0.1      ECO 1       1.0.1      ECO 1
=====================================  =========  ==========  =========  ==========
``u_axil_regs.rdata_q[12]``            +316.9 ps  +191.2 ps   +36.4 ps   +80.6 ps
``u_scheduler.irq_status_q[3]``        +380.7 ps  +172.7 ps   +35.4 ps   +73.4 ps
=====================================  =========  ==========  =========  ==========

Both paths stay far from the worst ones, so the ECO needed no sizing and no
hold repair.

Own checks
----------

``make own-checks`` and ``make eco1-own-checks`` in the working tree, each
on its layout and on the parasitics of its whole sign-off run (one minute
each)::

  ECO 1   SCAN SHIFT PASS: 16 chains of 631 to 632 flops, 10107 in all, 1464 shift cycles
  ECO 1   XCHECK PASS: control outputs known for 200 cycles after reset   (patched RTL)
  ECO 1   input-hold: PASS, worst +11.90 ps (func, TT, ideal driver)
  ECO 1   clock_gating: PASS
  1.0.1   the same four pass; input hold worst +11.89 ps (func, TT, ideal driver)

What failed on the way
----------------------

- The first edit list took its cuts on random patterns alone. The ECO
  layout then failed sign-off's equivalence check: ``1 of 10107 registers'
  next states differ from the synthesised netlist:
  u_scheduler.irq_status_q[3]``. One cut net had matched on all 16,384
  patterns without being the same function. Every cut and one-gate patch
  is now proved by z3 before it is taken, and candidates that fail are
  listed; the list above needed no refusal.
- With 4,096 fair random patterns the comparison did not see the INFO bit
  at all, because an INFO read needs ten address bits at zero. The
  patterns are now biased in four parts (one bit in two, in sixteen,
  fifteen in sixteen, one in 256 set). The comparison chooses the patch,
  and sign-off's equivalence check, which proves every register, decides.
- The first stage run left the old D net of ``irq_status_q[3]`` without
  pins in the DEF; the stage now deletes such nets. The flow's report step
  also needs ``6_final.sdc``, which the stage's make rule now copies.
- An own equivalence run of the patched RTL against the ECO netlist, with
  the frozen synthesis hints, ended INCONCLUSIVE after 480 s (570 clock
  gates without a partner). It is not used: sign-off's ``equiv`` compares
  the ECO netlist with the resynthesised one and passes.

Hand-off views
--------------

``make views`` writes the views of the released layout, ECO 1, on the
parasitics of run ``eco1_whole`` (4.3 minutes)::

  views: 1222 pin shapes, 0 covered by an obstruction, 0 nearer than the spacing
  views: SS model has all 871 ports
  largest difference: -0.5 ps, SS clock to output, late of pt_out_data[248]

The pins and ports are those of release 1.0.1, as the ``frozen`` check
requires, so ``doc/pins.rst`` is unchanged.

CI
--

``.ci/run`` from a fresh clone of ``c71f42c`` with an empty HOME: 15 steps
passed in 479 s, among them the patched copy (``make eco1-src``, 7 s) and
its bench under sign-off (``--only lock,design,bench``, 19 s). From a fresh
clone of ``0eccfb7``, the commit of this record, the same 15 steps passed in
470 s.

Still open
----------

- Everything open for release 1.0.1 (``README.rst``) stays open: equivalence
  in the functional mode only, with 754 of 31,308 register-level points on
  random cycles; a scan shift simulation without delays; the deck never run
  on the whole GDS in one go; SRAM timing and power from estimates.
- Mutant 9 of the patched copy survives, as in 1.0.1, and ``queue_space``
  with two words held is unchecked.
- The comparison finds changed registers on random patterns. One that no
  pattern changed would get no patch, and only sign-off's ``equiv`` would
  show it; here ``equiv`` proved all 10,107 registers.
