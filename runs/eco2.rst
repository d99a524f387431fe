ECO 2 (release 1.3)
===================

ECO 2 is the block's first metal-only change. It adds ``STATUS[2]``,
RESULT_FULL, which is 1 while the result queue holds four words, and makes
``INFO.REVISION`` read 2. It goes on the routed layout of the 1.2 GHz grade
(release 1.2), whose DEF ``make grade1200`` rebuilds byte for byte
(sha256 ``bf5ab498...``). The RTL, model and bench changes are
``eco/eco2.patch`` on the copy of ECO 1, and the layout change is a scripted
stage that rewires spare cells in place (``eco/README.rst``). Every cell
keeps its master and place, and the fill is not redone.

Edit list
---------

The patched RTL went through the grade's synthesis script at 833 ps
(48,200 cells), and ``make eco2-edits`` compared that netlist with the
grade's routed one, with its 540 spares left out, in 27 s::

  derive: 540 spare cells of the routed netlist left out
  derive: u_axil_regs.rdata_q[2]$_SDFFE_PP0P_ differs where the random words did not reach; z3's counterexample added
  derive: 3 registers differ (16384 patterns, 27 s)
    cells added 5, removed 0, pins moved 3
    add eco2_0 AND2x2_ASAP7_75t_L (A=_043454_, B=eco2_net_0, Y=eco2_net_1)
    add eco2_1 OR2x2_ASAP7_75t_L (A=_047637_, B=eco2_net_1, Y=eco2_net_2)
    add eco2_2 XOR2x2_ASAP7_75t_L (A=_044943_, B=_043463_, Y=eco2_net_3)
    add eco2_3 OR2x2_ASAP7_75t_L (A=_044955_, B=_043463_, Y=eco2_net_4)
    add eco2_inv_0 INVx1_ASAP7_75t_L (A=_004234_, Y=eco2_net_0)
    move u_axil_regs.rdata_q[2]$_SDFFE_PP0P_/D: _047637_ -> eco2_net_2
    move u_axil_regs.rdata_q[12]$_SDFFE_PP0P_/D: _044943_ -> eco2_net_3
    move u_axil_regs.rdata_q[13]$_SDFFE_PP0P_/D: _044955_ -> eco2_net_4

Bit 2 of the read data takes RESULT_FULL (``word_valid_q[3]``, the inverse of
its ``QN``) through the routed term of a ``STATUS`` read, and bits 12 and 13
take REVISION 2 from the routed term of an ``INFO`` read. No flop is needed
and no routed gate is left without a load. The derivation of ECO 1, run
again with the new script, gave its edit list unchanged, byte for byte.

Spares
------

``make eco2-spares`` (14 s) put each gate on the free spare nearest to the
drivers of the routed nets that it joins. One spare of the gate's own
function served each time. Distances are Manhattan, between cell origins.

==========  ================  =======  =======================  ===========================
Gate        Spare             Cluster  Function                 Distance from its fan-in
==========  ================  =======  =======================  ===========================
eco2_inv_0  spare_34_inv_0    34       INVx2, RESULT_FULL       10.2 um from the flop
eco2_0      spare_21_and2_0   21       AND2x2, RESULT_FULL      11.5 um from ``_043454_``,
                                                                187.1 um from the inverter
eco2_1      spare_16_or2_0    16       OR2x2, STATUS bit 2      17.9 um from ``_047637_``,
                                                                23.3 um from the AND
eco2_2      spare_21_xor2_0   21       XOR2x1, REVISION bit 12  13.8 and 7.9 um
eco2_3      spare_21_or2_0    21       OR2x2, REVISION bit 13   4.3 and 7.3 um
==========  ================  =======  =======================  ===========================

535 spares are left (the integration notes list them by cluster).

.. image:: ../doc/images/eco2.png
   :width: 700

The picture (``make doc/images/eco2.png``) marks the used spares in red,
the other spares in orange and the wires of the 11 rewired signal nets in
blue. The one long net runs 187 um from the inverter beside
``u_result_queue`` at the east edge to the register file in the north.

Stage
-----

``make eco2`` took 23 s on four threads: the rewiring, 1.2 s of incremental
global routing and 1.8 s of detailed routing on the touched nets, the
flow's report step and the GDS. The router reported 0 violations and the
antenna check 0 nets. The stage's report lists the 14 nets whose pins
changed: the six routed nets ``_004234_``, ``_043454_``, ``_043463_``,
``_044943_``, ``_044955_`` and ``_047637_``, the five new nets and the ties of
clusters 16, 21 and 34.

Frozen figures
--------------

From sign-off's ``frozen`` check against the routed DEF of the grade
(run ``eco2_layout``, then the whole run)::

  PASS  frozen       6 of 6 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

Ports, pins, pin order, outline, clock tree and base layers show no
change, with no exception listed. The router moved one neighbour,
``_004233_``, beyond the 14 nets of the stage, so 15 nets have other wires,
against the goal of 20.

Timing
------

Setup at SS and hold at FF at the three patched registers, and the worst
path through each used spare (``make eco2-timing``, on the parasitics of
each layout's whole sign-off run), in ps:

==========================================  ==========  ==========  ==========  ==========
Endpoint or pin                             Setup, 1.2  Setup, 1.3  Hold, 1.2   Hold, 1.3
==========================================  ==========  ==========  ==========  ==========
``rdata_q[2]``                              279.3       213.1       39.3        66.7
``rdata_q[12]``                             259.9       187.9       53.5        70.7
``rdata_q[13]``                             279.8       240.5       52.1        67.8
through ``spare_34_inv_0`` (RESULT_FULL)    -           435.7       -           121.6
through ``spare_21_and2_0``                 -           418.1       -           121.6
through ``spare_16_or2_0``                  -           213.1       -           66.7
through ``spare_21_xor2_0``                 -           187.9       -           70.7
through ``spare_21_or2_0``                  -           240.5       -           67.8
whole layout                                46.2        46.2        9.0         9.1
==========================================  ==========  ==========  ==========  ==========

The worst setup paths into the read data start at the core reset register
and end on the 1,666 ps AXI clock, so they lose 40 to 70 ps to the added
gate and keep over 180 ps. The new path from ``word_valid_q[3]`` crosses
the die with two gates and keeps 435.7 ps. No new path needed a nearer
spare, a buffer pair or another decomposition. The sign-off figures are
those below; the flow's timer reads the whole layout 9.7 ps more
pessimistically, as for the grade.

Sign-off
--------

The whole run ``eco2_whole`` (``make signoff``'s command for this
configuration, with ``--record``, four threads, 78 minutes, most of it in
the gate-level runs and the DRC deck) gave SIGNOFF PASS with 29 checks::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS grasse_prs_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===========================  ====================
Figure                          1.2 (``rel13_g1200_whole``)  1.3 (``eco2_whole``)
==============================  ===========================  ====================
Setup at SS                     +55.9 ps                     +55.9 ps
Hold at FF                      +9.0 ps                      +9.0 ps
Clock skew, port-register skew  34.0 ps, 9.6 ps              34.0 ps, 9.6 ps
Power at TT                     86.54 mW                     86.54 mW
Static drop                     1.92%                        1.92%
DRC violations                  0                            0
Wire length                     497,956 um                   498,267 um
==============================  ===========================  ====================

The ECO adds 311 um of wire, 187 um of it on the RESULT_FULL net, and
0.6 uW. The bench figures are unchanged (1,316 and 1,587 cycles). Its
record went into ``runs/signoff.csv``, and the run with the release bars
is ``eco2_release``.

What failed
-----------

- The derivation first found only bits 12 and 13. The ``STATUS`` bit needs
  a read of one address in one state with both resets high and word 3
  valid, 14 register bits at once, which none of 16,384 and then 262,144
  random words met. The support check with z3 now finds such registers, and
  its counterexample goes back into the words.
- The first edit list for bit 2 copied 14 gates of the new netlist's cone
  and removed 12 routed ones, which a metal-only change cannot do. The
  two-gate patch ``OR(old, AND(x, y))`` replaced it.
- The mapping first took an AOI21 with two tied inputs for the inverter
  (masters in name order, now by input count) and put it midway along the
  long net (the centre of drivers and loads). Spares now go beside the
  drivers of the routed nets that they join.
- The stage first stopped with ODB-0370: spares and their ties are
  dont_touch. The stage lifts it for the edit and sets it again.
- The first partial sign-off run had no ``build/eco2/src/design.json``,
  because ``make eco2`` did not build the copy. ``eco2`` now depends on it.
- The spare check without the mapping fails on the ECO's layout (eight
  pins of the used spares off their ties), as it must. With the mapping it
  passes, and it was seen to fail on a mapping with one pin changed and on
  a DEF with one unused spare input moved off its tie
  (``make eco2-spares-faults``).

Unchecked
---------

- The survivor of the mutant run is that of release 1.1, and the count of
  ``queue_space`` with two words held is still not checked
  (``eco/README.rst``, Bench).
- The derivation's support check only looks at registers whose D cone
  reaches new registers or inputs. A difference of rare patterns over the
  same registers would still rest on sign-off's ``equiv`` check, which
  proves the whole netlist.
