The 1.2 GHz grade (grasse_prs_1200)
===================================

The grade is the RTL of release 1.1, the frozen RTL with ``eco/eco1.patch``
as ``make eco1-src`` builds it, laid out anew at an 833 ps core clock
(1,666 ps AXI clock) in the footprint of release 1.1: the same die of
206.064 x 128.790 um, ports, pin positions and pin order. Its configuration
is ``signoff/grasse_prs_1200.toml``, with the locked limits of the grade;
its constraints are ``constraints/func_1200.sdc`` (the 1.0625 GHz file at
833 ps, with the port budgets of the grade) and the shared
``constraints/shift.sdc``; its flow settings are ``flow/config_1200.mk``,
which include those of the 1.0625 GHz grade and add the spare cells.
``make grade1200`` builds it to GDS in ``build/g1200``, in about five
minutes on four threads.

No RTL was changed for the grade. The bench, model, cases and design JSON
are the patched copy's, unchanged, and the bench figures stay at 1,316
cycles a symbol and 1,587 of latency.

Every run below was made from the committed scripts with the thread count
pinned (``THREADS``), in a build folder of its own (``G1200_BUILD``). The
final layout, ``build/g1200``, came out byte for byte the same as run a1
(routed DEF ``bf5ab498...``). Setup is at SS and hold at FF; "flow" figures
are the flow's own estimates, "sign-off" figures are sign-off's, with its
own extraction.

Trial at 833 ps (run t0)
------------------------

The 1.1 RTL through the present flow, with nothing changed but the clock
and the port budgets: synthesis read ``func_1200.sdc``, so it aimed at
833 ps less its 120 ps margin, and the layout ran with the settings of the
1.0625 GHz grade (``make grade1200 THREADS=8``, before the spare cells were
added). Synthesis gave 48,099 cells with 15.7% SLVT.

Slack at placement (ideal clocks) and after the tree, from
``make g1200-profile TIMING_STAGE=place`` and ``cts`` (``flow/slack_profile.tcl``,
one SS session, placement parasitics):

==========================  ===========  ===========
Figure, SS                  placement    after CTS
==========================  ===========  ===========
WNS                         -5.2 ps      +20.1 ps
TNS                         -5.2 ps      0
Endpoints below 0 ps        1            0
Endpoints below 25 ps       23           2
Endpoints below 50 ps       75           62
Endpoints below 100 ps      385          613
==========================  ===========  ===========

of 21,737 timed endpoints. By unit (the worst seven of 29; every other unit
had more than 45 ps at placement and after the tree):

==================================  ====================  ================
Unit                                WNS at placement      WNS after CTS
==================================  ====================  ================
``u_ifft.u_datapath.g_cmul[3]``     -5.2 ps (TNS -5.2)    +38.3 ps
``u_ifft.u_datapath.u_radix4``      +15.1 ps              +20.1 ps
``u_ifft.u_datapath.g_cmul[2]``     +15.3 ps              +41.7 ps
``u_ifft.u_datapath.g_cmul[1]``     +15.6 ps              +32.3 ps
``u_scheduler``                     +14.8 ps              +35.8 ps
``u_power_acc``                     +19.6 ps              +26.1 ps
``u_intake.u_correlator``           +49.7 ps              +58.2 ps
==================================  ====================  ================

The 20 worst paths after the tree, read by cause (start and end register,
cells on the path):

- 9 paths, +20.1 to +43.7 ps, the radix-4 butterfly: three end in
  ``level1_diff02_real_q[31..33]``, the level-1 difference of the complex
  multiplier's 33-bit sums (``g_cmul[2].sum_real_q`` to
  ``u_radix4.level1_*``, 23 to 25 cells), and six in
  ``level2_real_q``/``level2_imag_q[*][33..34]``, the top bits of the
  35-bit level-2 add (22 to 25 cells).
- 1 path, +26.1 ps, the power sum: ``u_power_acc.low_square_q`` to
  ``power_q[15]``, the carry of the sum of the squared halves (25 cells).
- 6 paths, +32.3 to +42.7 ps, the complex multiplier: four product-stage
  paths from ``operand_q`` or ``operand_twiddle_q`` to
  ``product_low_q[41..47]`` (the 16 x 8 products, 21 to 23 cells) and two
  sum-stage paths from ``product_low_q`` to ``sum_real_q[32]`` and
  ``sum_imag_q[32]`` (25 to 26 cells).
- 4 paths, +35.8 to +43.1 ps, control: ``u_intake.input_tag_q[11]`` to
  ``u_scheduler.scan_shift_q[0..3]``, the tag compare of the intake that
  steers the scheduler's scan (25 to 28 cells).

These are the carry chains that held the 1.0625 GHz grade at +55 to
+61 ps, and the plan of the grade estimated that they would need about 55 ps more
at 833 ps. They did not: after the tree they had +20 ps and more, and the
whole layout gave **+31.1 ps at SS and +9.0 ps at FF at sign-off**
(``signoff run signoff/grasse_prs_1200.toml --only slack,electrical``, run
``g1200_t1``), with 53,471 cells and 5.8% SLVT.

Why the estimate was wrong (run c1)
-----------------------------------

The +55 ps of the 1.0625 GHz grade is where the flow's repair stopped, not
what the chains can reach: repair works until the clock is met with its
margin, and then leaves the rest. A control run tells how much of the gain
came from synthesis and how much from the layout. Run c1 laid out, at
833 ps, the netlist that synthesis makes for the 1.0625 GHz clock
(``make grade1200 G1200_BUILD=build/g1200_c1 SYNTH_SDC_FILE=constraints/func.sdc``,
everything else as in a1, with the spare cells and four threads):

=======================  =============  ============  =============
Figure                   t0             c1            a1 (final)
=======================  =============  ============  =============
Synthesis clock          833 ps         941 ps        833 ps
Synthesized cells, SLVT  48,099, 15.7%  47,287, 9.9%  48,099, 15.7%
Spare cells              none           540           540
Flow, after CTS          +20.1 ps       +25.3 ps      +10.2 ps
Flow, final              +9.1 ps        -4.5 ps       +38.8 ps
Sign-off setup, SS       +31.1 ps       +18.5 ps      +55.9 ps
Sign-off hold, FF        +9.0 ps        +8.6 ps       +9.0 ps
Final cells, SLVT        53,471, 5.8%   54,724, 8.1%  54,242, 9.0%
=======================  =============  ============  =============

The netlist of the slower clock also closes at 833 ps, by +18.5 ps at
sign-off. So the layout's repair (sizing, buffering and SLVT on the late
paths: 5.8 to 9.0% of the final cells, against 3.3% at 1.0625 GHz) brought
most of the 108 ps. Synthesis at the grade's clock gave 12.6 ps more at
sign-off in t0, which is within the 15 ps or so that placement alone moves
slack by (``runs/closure.rst``), and the t0 to a1 step of +24.8 ps is of
that kind too: a1 differs from t0 by 540 spare cells that lie on no timed
path (below) and by the thread count (eight for t0, four for every later
run), both of which move placement. The figures of c1 are therefore read as "synthesis at
the grade's clock is not needed, but costs nothing".

Attempts
--------

================  ================================================  =============================================
Run               Change and reason                                 Result
================  ================================================  =============================================
t0                trial: the 1.1 RTL at 833 ps through the          sign-off +31.1 ps SS, +9.0 ps FF; met
                  present flow
c1                control: the 941 ps netlist laid out at 833 ps,   sign-off +18.5 ps SS, +8.6 ps FF; met;
                  to find where the gain came from                  not kept (synthesis at the grade's clock
                                                                    is the committed setting)
a1 (final)        spare cells for later metal-only ECOs, which the  sign-off +55.9 ps SS, +9.0 ps FF; met; kept
                  grade must carry (below)
================  ================================================  =============================================

The trial met the clock with margin, so the implementation steps that the
plan of the grade lists for a miss were not taken, each for a stated reason:

- Vt by script: no path needed it. The flow's repair chose SLVT for 9.0%
  of the cells (below), well inside the 25% limit, and the worst path at
  sign-off had +55.9 ps. A swap by script would only have added leakage.
- Adder and multiplier structures in synthesis: the synthesis tool builds
  sums and products to the clock and offers no option that picks a form
  (``tools/README.rst``); the committed script already aims at 833 ps less
  120 ps.
- Retiming, column spacing, SRAM distances, useful skew: not needed at
  +55.9 ps, and each would have moved the floorplan or the tree of a
  layout that closes.
- RTL changes: none, so no review row and no change to the 1,587-cycle
  latency.

No violation was left after routing, so there was nothing for an ECO stage
on the routed database to fix, and none was run.

The final layout (run a1, ``build/g1200``)
------------------------------------------

``make grade1200`` (four threads): 48,099 synthesized cells, 54,242 placed
cells with the 540 spares (10,143 flops, 36 of them spares), 5,226 buffers,
4,887 SLVT cells (9.0%). Global routing left no gcell edge without free
tracks (the table counts 1,762 over the adjusted capacity, against 1,574 in
run r7), and detailed routing ended with 0 violations.

Slack histograms
~~~~~~~~~~~~~~~~

Endpoints of 21,737 below each slack at SS (``make g1200-profile``, one
session; placement with ideal clocks, the tree with placement parasitics,
the routed database with the flow's extraction and with sign-off's):

======================  ===========  =========  ============  ==============
Endpoints below         placement    CTS        final, flow   final, sign-off
                                                              parasitics
======================  ===========  =========  ============  ==============
0 ps                    1            0          0             0
25 ps                   23           43         0             0
50 ps                   76           201        1             1
100 ps                  400          783        472           386
WNS                     -4.4 ps      +10.2 ps   +40.5 ps      +46.2 ps
======================  ===========  =========  ============  ==============

The flow's timer is 9.7 ps more pessimistic than sign-off on the worst
path with the same parasitics (+46.2 against +55.9 ps), so the last column
is a bound. By unit on the routed database (flow extraction), the worst
are ``u_power_acc`` +40.5 ps, ``g_cmul[3]`` +52.1, ``g_cmul[1]`` +54.0,
``u_radix4`` +56.0, ``g_cmul[2]`` +57.4, ``u_result_queue`` +60.5 and
``u_intake.u_correlator`` +62.4 ps; every other unit has more than 63 ps.

SLVT share by unit
~~~~~~~~~~~~~~~~~~

From the routed DEF (``flow/vt_by_unit.py``). Synthesis names only
registers after their unit, so each cell counts for the unit of the
nearest register within 20 um:

===============================  ======  =====  ======
Unit                             Cells   SLVT   Share
===============================  ======  =====  ======
``u_ifft.u_datapath``            9,065   1,869  20.6%
``u_intake.u_correlator``        2,088   361    17.3%
``u_ifft.u_datapath.u_radix4``   2,376   405    17.0%
``u_ifft.u_datapath.g_cmul[3]``  1,452   220    15.2%
``u_ifft.u_datapath.g_cmul[1]``  1,186   148    12.5%
``u_ifft.u_datapath.g_cmul[2]``  741     84     11.3%
``u_scheduler.u_remainder``      280     25     8.9%
``u_axil_regs``                  1,277   101    7.9%
``u_ifft``                       6,029   445    7.4%
``u_intake``                     1,957   138    7.1%
``u_result_queue``               807     46     5.7%
``u_scheduler``                  9,978   548    5.5%
``u_intake.u_gold``              786     43     5.5%
``u_power_acc``                  2,512   128    5.1%
``u_resource_table``             10,112  274    2.7%
``u_peak_detect``                1,244   26     2.1%
``u_passthrough``                2,135   25     1.2%
others                           207     1      0.5%
All                              54,242  4,887  9.0%
===============================  ======  =====  ======

The 1.0625 GHz layout of release 1.1 has 3.3% (1,799 of 53,806). The
datapath units, whose carry chains set the clock, took the most, and the
share stays well under the 25% limit. Hold at FF is +9.0 ps, against
+9.1 ps at 1.0625 GHz: the worst hold paths are scan links in the pass-through stages,
not the datapath where the SLVT went.

Spare cells
~~~~~~~~~~~

540 cells, 1.0% of the placed cells, in 36 clusters of 15: two INVx2, one
BUFx4, two NAND2x1, two NOR2x1, one each of AND2x2, OR2x2, AOI21x1,
OAI21x1, NAND3x1 and XOR2x1, one DFFHQNx1 and the TIELOx1 that holds every
gate input of the cluster low. The hook (``flow/hooks/spares.tcl``) runs
after global placement: it cuts the core into 9 x 5 bins and puts one
cluster at the centroid of the placed cells of each of the 36 fullest bins;
detailed placement then makes them legal. Gates and ties are dont_touch,
and the flops are left to the tree builder as sinks. By the unit with the
most registers in the bin: resource table 8, IFFT control 7, scheduler 6,
intake 5, IFFT datapath 4, power accumulator 2, pass-through 2, result
queue 1, peak detect 1. The boxes of every cluster are in
``doc/integration.rst`` (Spare cells) and in ``make g1200-spares``, which
also checks that each cluster is whole, placed and tied::

  spare cells: 540 in 36 clusters: 36 and2, 36 aoi21, 36 buf, 36 dffhqn, 72 inv,
  72 nand2, 36 nand3, 72 nor2, 36 oai21, 36 or2, 36 tie, 36 xor2
  spare_report: PASS, every cluster whole and placed, every gate input on its cluster's tie

The check was seen to fail on two bad copies of the routed DEF, one with a
spare XOR2 taken out and one with a spare NAND2 input moved to a logic
net::

  spare_report: FAIL spare_05 has 14 cells, the hook made 15
  spare_report: FAIL tie net spare_07_lo reaches a cell that is not a spare

The spares cost no timing by construction: their inputs are tied and their
outputs open, so they lie on no timed path, and the 36 spare flops add
36 sinks to the core clock's tree of some 10,000. The layout with them (a1) had more setup
slack than the trial without them (t0), by an amount of the size of
placement noise.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- The first run of the spare hook stopped: the tie net was set dont_touch
  before its loads were connected (``tools/logs/layout_runs.rst``).
- Two own checks failed on the spare flops of a1 and now count them apart,
  by their ``spare_`` names: the clock-gating share fell to 74.8% (36
  ungated flops with no reason), under its 75.0% floor, and the scan-shift
  check had no model for ``DFFHQNx1`` and called the spares unscanned flops.
  Neither check changed for the design's own flops; both still give the same
  figures on the 1.0625 GHz layouts (75.0%, 16 chains of 631 to 632 flops).
- The first whole sign-off of the grade (``g1200_whole1``, stopped once the
  fault was known) failed ``power`` and so ``ir``: the bench ran the
  workload at the 941 ps of the patched copy's design JSON, and sign-off
  wants the activity at the grade's 833 ps. The configuration now names the
  workload run with ``+period_ns=0.833`` under ``[power]``, and a power run
  alone then passed (86.54 mW). The design JSON is locked, so the other
  runs of the bench still take 941 ps, which changes no cycle.

Sign-off of the grade
---------------------

Whole run ``g1200_whole``: ``signoff run signoff/grasse_prs_1200.toml -j 5
--record``, on the layout that ``make grade1200`` rebuilt (routed DEF
``bf5ab498...``), 65.5 minutes beside the two whole runs of the 1.0625 GHz
grade. Excerpt of its log::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 129 s
  PASS  lvs          7 of 7 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 227 s
  PASS  slack        36 of 36 items passed, 277 s
  PASS  power        3 of 3 items passed, 811 s
  PASS  bench        15 of 15 items passed, 849 s
  PASS  clocks       16 of 16 items passed, 974 s
  PASS  ir           2 of 2 items passed, 1360 s
  PASS  drc          3 of 3 items passed, 2346 s
  PASS  mutants      2 of 2 items passed, 3126 s
  PASS  gatesim      24 of 24 items passed, 3931 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_latency_cycles=1587 bench_symbol_cycles=1316 synth_cells=48099 die_area_um2=26539
    core_area_um2=23720 cell_area_um2=8389.3 wire_length_um=4.9796e+05 power_mw=86.543 period_ns=0.833
    setup_slack_ns=0.055884 hold_slack_ns=0.00904 timed_endpoints=43474 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS grasse_prs_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release run ``g1200_release``: ``signoff run signoff/grasse_prs_1200.toml
-j 6 --release`` with the sign-off inputs of commit ``99cc9ec`` (the record
committed), 64.6 minutes beside the release run of 1.1::

  PASS  record       16 of 16 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 3875 s
  SIGNOFF PASS grasse_prs_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of 1.1 beside it (``rel12_eco1_release``) gave
``SIGNOFF PASS grasse_prs_eco1: 30 passed``, and the whole runs of 1.0.1
and 1.1 in this release (``rel12_101_whole``, ``rel12_eco1_whole``) gave
29 and 30 passed, on the DEFs that ``make`` rebuilt byte for byte.

From the whole run's items: port-register skew 9.6 ps at SS (``u_intake.input_tag_q[1]``),
clock skew 34.0 ps, clock slew 29.5 ps at TT, IR drop 1.918% on VDD and
1.914% on VSS (13.4 mV, at bank B 2), 0 DRC violations with 258 rules,
coverage 100% of lines and 99.66% of branches, 29 of 30 mutants and 20 of
20 in control (the survivor of release 1.1), and every gate-level run
passing on the synthesized and the routed netlist from three random starts
and all ones. ``frozen`` found 0 changes of ports, pins, pin order and
outline against the routed DEF of release 1.1.

Five worst paths
~~~~~~~~~~~~~~~~

From sign-off's reports of that run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), core clock group:

======  ========================================================  ==========================================================
Slack   Setup at SS, from                                         to
======  ========================================================  ==========================================================
+55.9   ``u_power_acc.low_square_q[29]``                          ``u_power_acc.power_q[15]`` (power sum)
+58.9   ``u_ifft.u_datapath.operand_twiddle_q[65]``               ``g_cmul[3].u_cmul.product_low_q[46]`` (16 x 8 product)
+60.9   ``g_cmul[1].u_cmul.sum_real_q[4]``                        ``u_radix4.level1_sum13_real_q[32]`` (radix-4 level 1)
+62.3   ``g_cmul[1].u_cmul.product_high_q[29]``                   ``g_cmul[1].u_cmul.sum_real_q[32]`` (product sum)
+62.6   ``u_ifft.u_datapath.operand_q[33]``                       ``g_cmul[1].u_cmul.product_high_q[94]`` (16 x 8 product)
======  ========================================================  ==========================================================

======  ========================================================  ==========================================================
Slack   Hold at FF, from                                          to
======  ========================================================  ==========================================================
+9.0    ``u_passthrough.stage2_data_q[83]``                       ``u_passthrough.stage2_data_q[84]`` (scan link)
+9.1    ``u_passthrough.stage2_data_q[67]``                       ``u_passthrough.stage2_data_q[68]`` (scan link)
+9.1    ``u_passthrough.stage2_data_q[78]``                       ``u_passthrough.stage2_data_q[79]`` (scan link)
+9.2    ``u_passthrough.stage2_data_q[72]``                       ``u_passthrough.stage2_data_q[73]`` (scan link)
+9.2    ``u_scheduler.table_index_q[4]``                          ``u_scheduler.repetition_q[19][4]`` (scan link)
======  ========================================================  ==========================================================

Slacks in ps. The five worst setup paths are the carry chains of the
trial, each with some 56 to 63 ps to spare; the AXI group's worst is
+139.8 ps. The hold paths end on ``SI`` pins of neighbouring flops of one
chain, which the flow's repair held at its 10 ps margin.

Power at TT
~~~~~~~~~~~

With the activity of the workload run (sign-off's ``power`` check, same
bench and cycles at both clocks):

================================  ==========  ==========
Figure                            1.0625 GHz  1.2 GHz
================================  ==========  ==========
Total                             75.95 mW    86.54 mW
SRAMs, with the stated figures    55.2 mW     62.6 mW
Standard cells                    20.7 mW     24.0 mW
Standard-cell leakage             0.10 mW     0.13 mW
Clock network                     4.76 mW     5.62 mW
Static IR drop, VDD               1.69%       1.92%
================================  ==========  ==========

The 1.0625 GHz figures are from the release 1.1 whole run of this release
(``rel12_eco1_whole``), the cell and leakage split of both from sign-off's
instance tables. Power rises by 13.9%, with the clock by 12.9%. The
leakage of the SLVT cells doubles (0.028 to 0.062 mW), and the cells'
leakage stays under 1% of their power.

Own checks on the grade's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g1200-own-checks`` runs the checks of the other layouts on this one:

- scan shift: ``SCAN SHIFT PASS: 16 chains of 631 to 632 flops, 10107 in
  all, 1464 shift cycles`` (36 spare flops, in no chain);
- four-state reset check of the RTL of release 1.1: ``XCHECK PASS``;
- input hold, both modes, SS, TT and FF, stated driver and ideal
  transition, with sign-off's parasitics: ``input-hold: PASS``, worst
  +13.53 ps at FF with an ideal transition;
- clock gating: 7,582 of 10,107 flops gated (75.0%), 36 spare flops not
  counted: ``PASS``;
- spare cells: ``spare_report: PASS``.

The hand-off views of the grade (``make views``, ``build/g1200/views``)
passed their checks. Flat timing agrees with the Liberty views within
0.5 ps for every port group but ``res_ready`` hold, where the Liberty is
4.9 ps more pessimistic at SS and 1.8 ps at FF.
