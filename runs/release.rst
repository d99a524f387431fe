Release records
===============

Release 1.5
-----------

M64TBD

Release 1.4.1
-------------

.. image:: ../doc/images/layout_lp.png
   :width: 600

Release 1.4.1 is the low-power layout laid out again (record in
``runs/lp.rst``, section Release 1.4.1), tagged ``release-1.4.1``. The
picture marks the ten SRAM clock gates in red and the 36 spare clusters in
orange (``make doc/images/layout_lp.png``).

Release 1.4.1 is the low-power layout, ``grasse_prs_lp``: the function of
release 1.1, bit for bit at the ports, laid out at 1.0625 GHz in the
footprint of release 1.1, with a clock gate on each SRAM, the twiddle word
read only when its index changes, and clock gates for the wide register
groups that synthesis had left on multiplexers. Release 1.4 introduced it;
release 1.4.1 lays it out again with larger SRAM clock gates held beside
the SRAMs' clock pins and fed from the tree early enough for the SRAMs'
hold, which takes the hold cells at SRAM inputs from 144 to 8 (47 in
release 1.1). It draws 63.96 mW at TT on the workload, against 75.95 mW for
release 1.1 (the limit is 68.3 mW), in 8,166 um² of cells with 540 spares
(limit 8,312 um²). Its configuration, ``signoff/grasse_prs_lp.toml``, gives
**SIGNOFF PASS** on the whole sign-off (run ``lp141_whole``, recorded) and
with the release bars (``lp141_release``, 30 checks). It replaces release
1.4 as the released layout at 1.0625 GHz.

- SRAM-input hold, worked at its cause. Each SRAM gate is now an ICGx4
  (29 to 33 ps into the 25 fF clock pin at FF, against 40 to 44 for the
  ICGx2), held at a legal place against the SRAM beside its clock pin, and
  fed from the tree level at which the worst hold slack at the SRAM's
  inputs meets the flow's 10 ps margin on the placement estimate. The taps
  are checked again after setup repair, which moves the writers' clocks,
  and before hold repair. Hold cells at SRAM inputs: 8, against 144 in
  release 1.4 and 47 in release 1.1; all hold cells 2,852 (2,900 and
  3,175). The first attempt, without the fixed places and the second check,
  left 68. The gate table, with each gate's cell, tap level, lead, input
  hold, hold cells and setup into and out of each SRAM at SS before and
  after, is in the record.
- The RTL, patch, footprint, floorplan, spares and flow settings are those
  of release 1.4; only the two clock-tree hooks changed. Setup at SS went
  from +67.4 to +60.7 ps, hold at FF from +7.4 to +9.5 ps, power from
  63.89 to 63.96 mW and cell area from 8,152 to 8,166 um².
- The result queue's free-word count is checked in every cycle of every
  bench run on the RTL of all five configurations by a bound property
  (``make queue-space``, in CI), which fails every run with word 1 or word 2
  counted as held (``make queue-space-faults``). Sign-off's design check
  refuses a bench that reaches inside the design, so the property is not in
  ``design.json`` and sign-off does not run it. The mutant that counts
  word 1 as held still survives sign-off's mutants check, which builds the
  bench on a flat copy; ``make queue-space-proof`` proves that no port and
  neither of the scheduler's two comparisons can show it.
- Standby power, from an own bench that boots the routed netlist and then
  holds every port still: 6.04 mW for release 1.4.1 and 37.68 mW for
  release 1.1 (``make -f flow/idle_power.mk standby-power-lp`` and
  ``standby-power``), against 6.71 and 38.37 mW in the workload's idle
  window, which carries pass-through traffic.
- ``make lp-gate-mutants`` ran on the final patch (44 mutants): every
  mutant that cuts an SRAM enable short is killed; the two that cut the
  twiddle read short survive the bench and are killed by
  ``make lp-twiddle-tests``, run again.

========================  =========================  =========================  =========================  =========================  =========================
Run (this release)        1.0.1 (``grasse_prs``)     1.1 (``grasse_prs_eco1``)  1.2 (``grasse_prs_1200``)  1.3 (``..._1200_eco2``)    1.4.1 (``grasse_prs_lp``)
========================  =========================  =========================  =========================  =========================  =========================
Routed DEF, rebuilt       ``9fabe5d6...``            ``204c4b2f...``            ``bf5ab498...``            ``48ecbf3b...``            ``513fa416...`` (new)
Whole sign-off            PASS, 29 checks            PASS, 30 checks            PASS, 30 checks            PASS, 30 checks            PASS, 29 checks,
                          (``rel141_101_whole``)     (``rel141_eco1_whole``)    (``rel141_g1200_whole``)   (``rel141_eco2_whole``)    recorded (``lp141_whole``)
Release bars              (release 1.0.1)            (release 1.1)              (release 1.2)              PASS, 30 checks            PASS, 30 checks
                                                                                                           (``rel141_eco2_release``)  (``lp141_release``)
Own checks                PASS                       PASS                       PASS                       PASS                       PASS, spare check
Result queue property     PASS                       PASS                       PASS                       PASS                       PASS
========================  =========================  =========================  =========================  =========================  =========================

- The whole runs and ECO 2's release run had the sign-off inputs of
  ``be1fc44``, the low-power layout's release run those of ``f40a5da``
  (the committed record of ``lp141_whole``); no other sign-off input
  changed in between. The run folders are
  ``build/flow/signoff`` (``grasse_prs``, ``grasse_prs_eco1``),
  ``build/g1200/signoff`` (``grasse_prs_1200``, ``grasse_prs_1200_eco2``),
  ``build/lp/signoff/grasse_prs_lp``, ``build/lp/release/grasse_prs_lp`` and
  ``build/flow/release/grasse_prs_1200_eco2``. The five whole runs went side
  by side at three threads each, as ``make signoff`` runs them; ECO 2's
  started 35 minutes after the others. The four older runs met their
  records, so their rows in ``runs/signoff.csv`` stand.
- ``make finish eco1 grade1200 eco2`` rebuilt the four older DEFs byte for
  byte on a new machine, and ``make lp`` rebuilt release 1.4's DEF
  ``c5e639a7...`` before the hooks changed. The own checks of the five
  layouts passed (``make own-checks``, ``eco1-own-checks``,
  ``g1200-own-checks``, ``eco2-own-checks`` and, with ``GRADE=lp``, the same
  checks one by one with the routed floorplan check). ``make views`` wrote
  both released layouts' views, with their checks, in ``build/lp/views``
  and ``build/eco2/views``.
- The result queue property is not a sign-off check; its row is ``make
  queue-space`` on the four RTLs (the 1.2 GHz grade has the RTL of 1.1).

Closed from release 1.4's list: the SRAM-input hold cells (8 against 47),
the gate-enable mutant table on the final patch, and a figure for a block
with its clock running and no traffic (standby). Still open or unchecked
for release 1.4.1, beyond the lists of 1.4, 1.3, 1.2, 1.1 and 1.0.1 below:

- the result queue property runs in ``make queue-space`` and CI, not in
  sign-off, whose design check refuses a bench that reaches inside the
  design; mutant 9 (word 1 counted as held) survives sign-off's mutants
  check on every configuration, proved invisible at the ports and at the
  scheduler by ``make queue-space-proof``;
- no run of the frozen or ECO 1 bench offers a result while the queue is
  full, so a scheduler that ignores the free-word count passes them (ECO 2's
  ``core_reset`` catches it);
- all hold cells: 2,852 against 3,175 in release 1.1; the scan-link and
  input-port classes stay as release 1.4 left them;
- the standby and idle figures come from zero-delay two-state simulation,
  at TT only, and leave out the stated SRAM power;
- ``twiddle.held_kept_on_load`` and ``twiddle.compare_without_bit_7`` are
  killed only by ``make lp-twiddle-tests``, outside the bench's twelve
  runs; ``pending`` holding open longer is seen, not proved, harmless;
- the clock-gating check still gives no reason for
  ``u_ifft.twiddle_held_q``.

Grades
~~~~~~

=========================  ================================  ================================  ================================  ================================
                           1.0625 GHz (release 1.1)          1.0625 GHz (release 1.4.1)        1.2 GHz (release 1.2)             1.2 GHz (release 1.3)
=========================  ================================  ================================  ================================  ================================
Configuration              ``signoff/grasse_prs_eco1.toml``  ``signoff/grasse_prs_lp.toml``    ``signoff/grasse_prs_1200.toml``  ``grasse_prs_1200_eco2.toml``
``INFO.REVISION``          1                                 1                                 1                                 2 (``STATUS.RESULT_FULL``)
Released                   replaced by 1.4                   yes                               replaced by 1.3                   yes
Core and AXI clocks        941 ps, 1,882 ps                  941 ps, 1,882 ps                  833 ps, 1,666 ps                  833 ps, 1,666 ps
Port budgets (RE, PT,      400, 470, 380, 900 ps             the same as 1.1                   355, 417, 337, 797 ps             the same as 1.2
result, AXI)
Layout                     ECO 1 on run r7,                  run a2, DEF ``513fa416...``       run a1, DEF ``bf5ab498...``       ECO 2 on run a1,
                           DEF ``204c4b2f...``                                                                                   DEF ``48ecbf3b...``
Built by                   ``make eco1``                     ``make lp``                       ``make grade1200``                ``make eco2``
Setup SS, hold FF          +55.3 ps, +9.1 ps                 +60.7 ps, +9.5 ps                 +55.9 ps, +9.0 ps                 +55.9 ps, +9.0 ps
Power at TT                75.95 mW                          63.96 mW                          86.54 mW                          86.54 mW
Cell area                  8,312 um²                         8,166 um², spares included        8,389 um²                         8,389 um²
Static IR drop             1.69%                             1.47%                             1.92%                             1.92%
SLVT share                 3.3%                              2.7%                              9.0%                              9.0%
Placed cells               53,806                            50,968, with 540 spares           54,242, with 540 spares           the same, 535 spares left
Bench: symbol, latency     1,316 and 1,587 cycles            1,316 and 1,587 cycles            1,316 and 1,587 cycles            1,316 and 1,587 cycles
Die, pins                  206.064 x 128.790 um              the same (``frozen`` check)       the same (``frozen`` check)       the same (``frozen`` check)
=========================  ================================  ================================  ================================  ================================

All layouts have one footprint. Releases 1.1 and 1.2 have the same RTL and
bench; release 1.3 is the RTL of 1.1 with the patch of ECO 2, and releases
1.4 and 1.4.1 the RTL of 1.1 with the power patch and release 1.1's bench.
The figures of release 1.4.1 are from its whole run ``lp141_whole``, those
of the other layouts from their records, which their whole runs of this
release (``rel141_*``) met again. Releases 1.0.1 (the layout of run r7
without ECO 1), 1.2 and 1.4 stay buildable; 1.0.1 and 1.2 are signed off
in this release too.

Release 1.4
-----------

Release 1.4 introduced the low-power layout (record in ``runs/lp.rst``),
tagged ``release-1.4``. Release 1.4.1 replaces its layout.

- The RTL is release 1.1's with ``eco/lp.patch``, applied by ``make lp-src``
  to a copy under ``build/lp/src``; the frozen files, the bench and both ECO
  patches are unchanged, so the other four layouts rebuild byte for byte.
  Release 1.1's bench passes on the copy unchanged, within its twelve runs.
- Each SRAM's clock runs through a gate opened by the SRAM's ``ce_in``, and
  ``test_mode`` holds the gates open in test. The SRAMs' Liberty power falls
  from 30.2 mW to 21.0 mW, because their clock pins drew 1.345 pJ on every
  edge at access duties of 4.2% to 76.8%.
- The twiddle RAM is read only when the twiddle index changes, which takes
  its duty from 76.8% to 61.5% (pass 1 uses index 0 throughout).
- Synthesis left 960 bits with wide enables on multiplexers; the patch gates
  them in the RTL, and synthesis gates register groups from four bits. Flops
  on the free clock fall from 2,525 to 805, and 92.0% of flops are behind a
  gate (75.0% in release 1.1).
- The layout is a new run of the flow at 941 ps in release 1.1's footprint
  and floorplan (``make lp``, run ``lp``), with the spare cells of the
  1.2 GHz grade and a cluster in the AXI register file. The SRAM gates are
  hung on the tree after it is built, early enough for the SRAMs' hold.
- Hold cells: 2,900 against 3,175. Three attempts at their causes (scan
  reorder by clock arrival, port registers up the tree, a smaller flow
  margin) are in the record; none was kept, and the SRAM inputs took 144
  hold cells against 47.

========================  =========================  =========================  =========================  =========================  =========================
Run (this release)        1.0.1 (``grasse_prs``)     1.1 (``grasse_prs_eco1``)  1.2 (``grasse_prs_1200``)  1.3 (``..._1200_eco2``)    1.4 (``grasse_prs_lp``)
========================  =========================  =========================  =========================  =========================  =========================
Routed DEF, rebuilt       ``9fabe5d6...``            ``204c4b2f...``            ``bf5ab498...``            ``48ecbf3b...``            ``c5e639a7...``
Whole sign-off            PASS, 29 checks            PASS, 30 checks            not run again              not run again              PASS, 29 checks,
                          (``rel14_101_whole``)      (``rel14_eco1_whole``)     (``rel13_g1200_whole``)    (``eco2_whole``)           recorded (``lp_whole``)
Release bars              (release 1.0.1)            (release 1.1)              (release 1.2)              PASS, 30 checks            PASS, 30 checks
                                                                                                           (``rel14_eco2_release``)   (``lp_release2``)
Own checks                PASS in release 1.3        PASS in release 1.3        PASS in release 1.3        PASS in release 1.3        PASS, spare check
Views                     -                          -                          -                          ``build/eco2/views``       ``build/lp/views``
========================  =========================  =========================  =========================  =========================  =========================

- The whole runs of 1.0.1 and 1.1 had the sign-off inputs of release 1.3,
  which this release leaves unchanged, and the runs of 1.4 and the release
  run of 1.3 those of ``b345cba``. The run folders are ``build/flow/signoff``
  (``grasse_prs``, ``grasse_prs_eco1``), ``build/lp/signoff/grasse_prs_lp``,
  ``build/lp/release/grasse_prs_lp`` and
  ``build/g1200/release/grasse_prs_1200_eco2``. The whole runs of 1.2 and
  1.3 were not run again: their routed DEFs came out
  of ``make grade1200`` and ``make eco2`` byte for byte as in release 1.3,
  whose runs ``rel13_g1200_whole`` and ``eco2_whole`` passed, and their
  configurations are unchanged. The own checks of the four older layouts
  were not run again either; their layouts and scripts are unchanged.
- ``make lp`` rebuilt the routed DEF ``c5e639a7...`` from committed files,
  and ``make finish eco1 grade1200 eco2`` rebuilt the other four DEFs byte
  for byte after the shared scripts changed. CI passed from a clean clone of
  ``3711681`` (31 steps, 19.4 minutes, empty HOME), with the new layout's
  bench and flow to placement. ``make views`` wrote both released layouts'
  views (``build/lp/views`` and ``build/eco2/views``), with their checks.
- Closed: the power patch with its notes, ``make lp``, the goals (power and
  cell area) and the ``frozen`` check, ``make signoff`` and ``make release``
  over the new layout, ``make views`` of release 1.4 and 1.3, and CI for the
  new layout's bench and flow to placement.

Still open or unchecked for release 1.4, beyond the lists of 1.3, 1.2, 1.1
and 1.0.1 below:

- the hold cells: 2,900 against 3,175, with 144 at SRAM inputs against 47.
  The cause of the scan-link and input-port classes is the hold margin
  against the 0 ps budgets and 8 ps of uncertainty, not skew, and none of
  the three attempts in ``runs/lp.rst`` was kept;
- the gate-enable mutant table (``make lp-gate-mutants``, 45 mutants) ran on
  the patch before its last two changes; on the final patch only the four
  mutants of the SRAM gate property ran again, and passed as expected. Two
  mutants that cut the twiddle read short survive release 1.1's bench and
  are killed only by the three directed cases of ``make lp-twiddle-tests``,
  which lie outside the twelve runs of the bench;
- the register gates that hold open longer survive where their registers
  are read only behind a valid bit; ``pending`` holding open longer is not
  proved harmless, only seen to be;
- the idle window still has pass-through traffic, because the workload
  never stops it, and the idle figures leave out the stated SRAM power;
- the clock-gating check names every gate other than the AXI gate "from
  synthesis", and gives no reason for ``u_ifft.twiddle_held_q``.

Release 1.3
-----------

.. image:: ../doc/images/eco2.png
   :width: 600

Release 1.3 is ECO 2 on the routed layout of the 1.2 GHz grade
(``eco/README.rst``, record in ``runs/eco2.rst``), tagged
``release-1.3``. The picture marks the five used spares in red, the unused
ones in orange and the rewired nets in blue (``make doc/images/eco2.png``).

Release 1.3 is ECO 2, the first metal-only change, on the layout of the
1.2 GHz grade: ``STATUS[2]`` (RESULT_FULL) shows a full result queue, and
``INFO.REVISION`` reads 2. Five spare cells were rewired in place, and no
cell was added, removed, resized or moved. Its configuration,
``signoff/grasse_prs_1200_eco2.toml``, gives **SIGNOFF PASS** on the whole
sign-off (run ``eco2_whole``) and with the release bars (``eco2_release``),
and its layout is the released one of the 1.2 GHz grade.

- The change: ``STATUS[2]``, RESULT_FULL, is 1 while the result queue holds
  four words, so that firmware can tell a drop under result backpressure
  from a collision, and ``INFO.REVISION`` reads 2. The 1.0625 GHz layout of
  release 1.1 keeps revision 1. The specification, the interface and the
  integration notes give the behaviour by revision, and the review table
  has row ECO2-1.
- ``eco/eco2.patch`` goes on the copy of ECO 1 under ``build/eco2/src``; the
  frozen files and the patch of ECO 1 are unchanged, so releases 1.0.1, 1.1
  and 1.2 rebuild as before.
- The edit list, derived from the patched RTL synthesized at 833 ps against
  the grade's routed netlist: five gates (an inverter, an AND and an OR for
  RESULT_FULL, an XOR and an OR for REVISION) and three moved D pins, with
  no cell removed and no flop. ``eco/map_spares.py`` put each gate on the
  nearest free spare of its own function, and ``eco/eco2.tcl`` rewired them
  in place and rerouted the 14 touched nets incrementally (``make eco2``,
  23 s).
- ``frozen`` against the grade's DEF keeps ports, pins, pin order, outline,
  clock tree and base layers: 0 cells added, removed, resized or moved, and
  15 nets rerouted against the goal of 20.
- Every new path met 833 ps at the first attempt: +435.7 ps of setup at SS
  and +121.6 ps of hold at FF on the RESULT_FULL path, and at least
  +187.9 ps and +66.7 ps at the patched registers.

========================  ======================  =========================  =========================  =========================
Run (this release)        1.0.1 (``grasse_prs``)  1.1 (``grasse_prs_eco1``)  1.2 (``grasse_prs_1200``)  1.3 (``..._1200_eco2``)
========================  ======================  =========================  =========================  =========================
Routed DEF, rebuilt       ``9fabe5d6...``         ``204c4b2f...``            ``bf5ab498...``            ``48ecbf3b...``
Whole sign-off            PASS, 29 checks         PASS, 30 checks            PASS, 30 checks            PASS, 29 checks,
                          (``rel13_101_whole``)   (``rel13_eco1_whole``)     (``rel13_g1200_whole``)    recorded (``eco2_whole``)
Release bars              (release 1.0.1)         PASS, 30 checks            (release 1.2)              PASS, 30 checks
                                                  (``rel13_eco1_release``)                              (``eco2_release``)
Bench, coverage, mutants  in the whole run        in the whole run           in the whole run           ``eco2_bench``: 12 runs
                                                                                                        17.5 s, 100/99.66%,
                                                                                                        29/30 and 20/20
Own checks                PASS                    PASS                       PASS, spare check          PASS, spare check
Views                     -                       ``build/flow/views``       -                          ``build/eco2/views``
========================  ======================  =========================  =========================  =========================

- The whole runs of 1.0.1 and 1.1 had the sign-off inputs of commit
  ``9c0a9ae`` (release 1.2), which ECO 2 leaves unchanged; the whole runs
  of 1.2 and 1.3 had those of ``22ceea4``, and the release run of 1.3 (which
  passed with the release bars) those of ``7492c37``, which adds its record to ``runs/signoff.csv``. A clean
  clone of ``22ceea4`` rebuilt the four routed DEFs byte for byte
  (``make eco2`` and ``make eco1``). CI passed from a clean
  clone of ``8f81dab`` (24 steps, 12.2 minutes, empty HOME).
- Closed: the change, the metal-only stage with its spare mapping,
  ``make eco2``, ``make signoff`` over four layouts, ``make release`` and
  ``make views`` of the two released layouts, CI for the ECO's bench.

Still open or unchecked for release 1.3, beyond the lists of 1.2, 1.1 and
1.0.1 below, all of which hold for it too:

- the mutant survivor is that of release 1.1, and ``queue_space`` with two
  words held is still not checked;
- the edit list's search for differences that random words miss looks only
  at registers whose D cone reaches new registers or inputs. Other rare
  differences rest on sign-off's ``equiv`` check, which passed;
- release 1.2's open item on the spares is closed by this ECO, but the
  mapping has only been used for gates with a spare of their own function.
  Its two-spare decompositions and a spare flop were not needed, so they
  are untried on a layout.

Sign-off runs
~~~~~~~~~~~~~

Release 1.3 is ECO 2 on the layout of the 1.2 GHz grade, signed off with
``signoff/grasse_prs_1200_eco2.toml``. Its record is ``runs/eco2.rst``. Each
run read the routed DEF that ``make`` rebuilds, and a clean clone of
``22ceea4`` rebuilt all four byte for byte. The last lines of each run::

  rel13_101_whole     SIGNOFF PASS grasse_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  rel13_eco1_whole    SIGNOFF PASS grasse_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  rel13_g1200_whole   SIGNOFF PASS grasse_prs_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco2_whole          SIGNOFF PASS grasse_prs_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  rel13_eco1_release  SIGNOFF PASS grasse_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco2_release        SIGNOFF PASS grasse_prs_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole run of ECO 2 had ``--record`` and wrote its figures to
``runs/signoff.csv``, so its own ``record`` check had nothing to compare
(N/A); the release run compares against them.

Release 1.2
-----------

.. image:: ../doc/images/units_1200.png
   :width: 600

Release 1.2 is the 1.2 GHz grade (record in ``runs/grade1200.rst``), tagged
``release-1.2``. The picture shows its placed layout with the registers
coloured by unit and the 540 spare cells in green
(``make doc/images/units_1200.png``); the routed layout is
``doc/images/layout_1200.png``.

Release 1.2 adds a 1.2 GHz grade (833 ps), ``grasse_prs_1200``: the
function of release 1.1 laid out anew as a drop-in, with the die, ports,
pin positions and pin order of release 1.1 and 540 spare cells for later
metal-only ECOs. Its configuration, ``signoff/grasse_prs_1200.toml``, gives
**SIGNOFF PASS** on the whole sign-off and with the release bars
(runs ``g1200_whole`` and ``g1200_release``). Release 1.3 replaces it as
the released layout of the grade (Grades, under Release 1.4.1
above).

- The RTL is that of release 1.1, as ``make eco1-src`` builds it, and the
  bench, model, cases and design JSON are the patched copy's, unchanged and
  locked. No RTL change was needed, so the review table has no new row.
- Synthesis reads ``constraints/func_1200.sdc`` (833 ps), and the layout
  runs the stages of the 1.0625 GHz grade with ``flow/config_1200.mk``,
  which adds the spare cells, in ``build/g1200`` (``make grade1200``, about
  five minutes on four threads).
- The trial through the present flow met 833 ps at sign-off (+31.1 ps),
  against an estimate of about 55 ps short. A control run showed that the
  layout's repair brings most of it: the 1.0625 GHz grade's +55 ps was
  where its repair stopped, not a wall. No Vt script, synthesis structure,
  retiming, floorplan or RTL change was needed, and no violation was left
  for an ECO stage (``runs/grade1200.rst``, Attempts).
- Spare cells: 36 clusters of 13 gates, one flop and one tie, 540 cells in
  all, placed among the logic of the busiest bins after global placement.
  Gates and ties are dont_touch; the flops are clock-tree sinks. Where they
  are: ``doc/integration.rst`` (Spare cells) and ``make g1200-spares``.
- ``frozen``: ports, pins, pin order and outline are those of the routed
  DEF of release 1.1.

=========================  ==============================  ==============================  ==============================
Run (this release)         1.0.1 (``grasse_prs``)          1.1 (``grasse_prs_eco1``)       1.2 GHz (``grasse_prs_1200``)
=========================  ==============================  ==============================  ==============================
Routed DEF, rebuilt        ``9fabe5d6...``                 ``204c4b2f...``                 ``bf5ab498...``
Whole sign-off             PASS, 29 checks                 PASS, 30 checks                 PASS, 29 checks, recorded
                           (``rel12_101_whole``)           (``rel12_eco1_whole``)          (``g1200_whole``)
Release bars               (release 1.0.1)                 PASS, 30 checks                      PASS, 30 checks
Own checks                 PASS                            PASS                            PASS, with the spare check
Views                      -                               ``build/flow/views``            ``build/g1200/views``
=========================  ==============================  ==============================  ==============================

- The whole runs of 1.0.1 and 1.1 had the sign-off inputs of commit
  ``95b337e``, which are those of release 1.1; the whole run of the grade
  had those of ``377400a``, and its release run those of ``99cc9ec``,
  which adds its record to ``runs/signoff.csv``. A clean clone of
  ``7791edd`` rebuilt the three routed DEFs byte for byte, and CI passed
  there (22 steps, 12.4 minutes, empty HOME).
- Closed: the grade at 833 ps with its locked limits, the drop-in
  footprint, the spare cells, ``make grade1200``, ``make signoff`` and
  ``make release`` over all layouts, ``make views`` of both released
  layouts, and CI for the grade.

Still open or unchecked for release 1.2, beyond the lists of 1.1 and 1.0.1
below, all of which hold for the grade too:

- the bench runs at the 941 ps of the locked design JSON; only the
  workload run for power is given 833 ps (``[power]`` in the grade's
  configuration). The bench counts cycles, so no figure changes;
- no ECO had used the spare cells yet, and the project had no script that
  mapped an edit onto them (ECO 1 placed new cells in filler gaps). Release
  1.3 closes this;
- the flow's timer reads the worst path of the grade 9.7 ps more
  pessimistically than sign-off with the same parasitics, so the flow's
  figures of the grade are bounds;
- the grade's Liberty views agree with flat timing within 0.5 ps for every
  port group but ``res_ready`` hold (Liberty 4.9 ps more pessimistic at
  SS), and the views were not tried in an integration router.

Sign-off runs
~~~~~~~~~~~~~

Release 1.2 adds the 1.2 GHz grade, ``signoff/grasse_prs_1200.toml``:
SIGNOFF PASS on the whole run (``g1200_whole``, 29 checks, recorded) and
with the release bars (``g1200_release``, 30 checks). Its record is
``runs/grade1200.rst``. Release 1.1 gave SIGNOFF PASS again with the release
bars (``rel12_eco1_release``, 30 checks) and whole (``rel12_eco1_whole``,
30 checks), and release 1.0.1 whole (``rel12_101_whole``, 29 checks), each on
its routed DEF rebuilt byte for byte.

Release 1.1
-----------

.. image:: ../doc/images/eco1.png
   :width: 600

Release 1.1 is ECO 1 (``eco/README.rst``, record in ``runs/eco1.rst``),
tagged ``release-1.1``. The frozen RTL, model, bench and flow scripts stay
as they are. The change is a
patch that ``make`` applies to a copy under ``build/eco1``, and the layout
change is a scripted stage on the routed database of release 1.0.1. The
picture marks the four added cells in red and the two removed ones in blue
(``make doc/images/eco1.png``).

Release 1.1 is ECO 1 on the routed layout of release 1.0.1: a MISSED result
word no longer sets ``IRQ_STATUS.RESULT``, and ``INFO`` gains a REVISION
field. Its configuration, ``signoff/grasse_prs_eco1.toml``, gives **SIGNOFF
PASS** on the whole sign-off and with the release bars, and its layout is the
released one. Release 1.0.1 (``signoff/grasse_prs.toml``, the layout of run
r7) still gives SIGNOFF PASS, in the ``func`` and ``shift`` modes at SS, TT
and FF. The project's own checks (scan shift through every chain, the
four-state reset check, input hold with either driver, the clock-gating
share, the floorplan and scan check) pass on both layouts.
``signoff/pending`` has no open row.

=========================  ================================  ====================================
                           Release 1.0.1                     Release 1.1 (released)
=========================  ================================  ====================================
Configuration              ``signoff/grasse_prs.toml``       ``signoff/grasse_prs_eco1.toml``
Layout                     run r7, DEF ``9fabe5d6...``       ECO 1 on r7, DEF ``204c4b2f...``
``INFO.REVISION``          0                                 1
Whole sign-off             PASS, 29 checks (``rel11_base``)  PASS, 29 checks (``eco1_whole``)
Release bars               PASS (release 1.0.1)              PASS, 30 checks (``eco1_release``)
Setup SS / hold FF         +55.3 ps / +9.1 ps                +55.3 ps / +9.1 ps
Power at TT, IR drop       75.95 mW, 1.69%                   75.95 mW, 1.69%
=========================  ================================  ====================================

- The edit list comes from the patched RTL, resynthesised with the frozen
  script and compared register by register with the routed netlist: two
  registers differ, and the patch is four cells added and two removed. Each
  cut of the patch is proved by z3, and sign-off's equivalence check proves
  every register of the ECO netlist against the resynthesised one.
- The ``frozen`` check passes against the routed DEF of release 1.0.1 with
  ports, pins, pin order, outline, clock tree and placement kept. Its only
  exception is the two removed cells. The goals from the edit list hold: 4
  cells added, 2 removed, none resized or moved, and 19 nets rerouted (at
  most 24 allowed).
- The bench of the patched copy reads ``IRQ_STATUS`` after MISSED and
  normal words and ``INFO`` in full, in ``irq_counters``. Its 12 runs take
  16.6 s, coverage is 100.0% of lines and 99.7% of branches, and 29 of 30
  mutants are caught, as in release 1.0.1.
- CI also runs the patched copy's bench
  (``signoff run signoff/grasse_prs_eco1.toml --only lock,design,bench``).

The whole runs had the sign-off inputs of commit ``24fa7aa``, release 1.0.1
in a fresh clone that rebuilt both DEFs byte for byte. The release run
(``make release``) had those of commit ``114a44e``, which adds the record of
ECO 1 to ``runs/signoff.csv``. The own checks of both layouts and the views
of the released one passed after them.

Still open or unchecked for release 1.1, beyond the list of release 1.0.1
below:

- the survivor of the patched copy's mutants is that of 1.0.1, and
  ``queue_space`` with two words held is unchecked as well
  (``tb/README.rst``);
- the edit list is found on random patterns and proved per cut, but a
  register whose change no pattern shows would be missed by the comparison,
  and only sign-off's equivalence check would then catch it;
- the runs of the patched copy carry ``cases=`` in their names, because its
  bench takes its case folder as a plusarg.

Sign-off runs
~~~~~~~~~~~~~

Release 1.1 is ECO 1 on the layout of release 1.0.1, signed off with
``signoff/grasse_prs_eco1.toml``: SIGNOFF PASS on the whole run
(``eco1_whole``, 29 checks) and with the release bars (``eco1_release``, 30
checks). Its record, with the edit list, the frozen figures and the timing
before and after, is ``runs/eco1.rst``. Release 1.0.1 below still signs off
with its own configuration (run ``rel11_base``, 29 checks).

Release 1.0.1
-------------

.. image:: ../doc/images/units.png
   :width: 600

The picture shows the placed layout of run r7, with the registers coloured
by unit and the bit-slice registers darker (``make doc/images/units.png``).
The routed layout is ``doc/images/layout.png``.

Release 1.0.1 keeps the layout of 1.0 (run r7, the routed DEF byte for byte)
and adds to the bench the rules of the specification that no run checked,
and DRC of every window. Its sign-off inputs are those of commit
``88773ac``, and its run record is the subsection Sign-off runs below:
``make signoff`` gave SIGNOFF PASS (29 checks) with the own checks and the
views, and ``make release`` gave SIGNOFF PASS with nothing open.

- The bench measures on 1,024-RE symbols (COMB 6, PRB_COUNT 512), writes
  every read-only register, aims ``IRQ_STATUS`` clears at a drop and at a
  result in both ``aclken`` phases, stops an evaluation of 24 candidates
  with an AXI reset in step 1 and in step 3, saturates ``ABANDON_COUNT`` and
  drives one ``DROP_COUNT`` past 2,048. The figures stay at 1,316 and 1,587
  cycles. Coverage is 100.0% of lines and 99.7% of branches, and 29 of 30
  mutants are caught (``tb/README.rst``).
- Sign-off ran the DRC deck on 220 of the 273 windows over 23 runs. The 53
  windows that no seed drew, those without logic, were run with the flow's
  own deck on clips (``make drc-windows``), with no judged marker
  (``runs/drc.rst``).
- The gate-level runs now take up to 25 minutes on the routed netlist, so
  the configuration sets ``patience = 2``.

Still open or unchecked:

- one surviving mutant, the result-queue space bit that no port shows, and
  the counter bits that the bench cannot reach in its time
  (``tb/README.rst``);
- equivalence in the functional mode only, with 754 of 31,308 register-level
  compare points resting on random cycles;
- a scan shift simulation without delays, which checks shifting, not
  capture;
- DRC of the whole GDS in one run, which did not finish in any mode; the 53
  windows that sign-off never drew were run on clips instead;
- the SRAM timing and power, estimates from typical views and stated figures;
- the LEF, not tried in an integration router.

Release 1.0 (commit ``6ff3e55``, tag ``release-1.0``) is the same layout
with the bench before these additions; its record is the section
Release 1.0 below.

Sign-off runs
~~~~~~~~~~~~~

Release 1.0.1 is the layout of release 1.0 (run r7) with a larger bench and
the DRC of every window. The RTL, constraints and layout scripts are those of
1.0, and the routed DEF that sign-off read is byte for byte r7's (SHA-256
``9fabe5d66e9dcb55...``). The sign-off configuration gained ``patience = 2``,
because the gate-level run of ``low_bits`` now simulates 1.2 million cycles.
Both runs were made in the working tree with every sign-off input equal to
commit ``88773ac``::

  make signoff SIGNOFF_JOBS=8      # whole sign-off, own checks, views
  make release SIGNOFF_JOBS=6      # sign-off with the release bars

``make signoff`` (``build/flow/signoff/grasse_prs``)::

  PASS  slack        36 of 36 items passed, 187 s
  PASS  bench        15 of 15 items passed, 437 s
  PASS  ir           2 of 2 items passed, 1316 s
  PASS  drc          3 of 3 items passed, 1348 s
  PASS  mutants      2 of 2 items passed, 1984 s
  PASS  gatesim      24 of 24 items passed, 2892 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS grasse_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 16 chains of 631 to 632 flops, 10107 in all, 1464 shift cycles
  XCHECK PASS: control outputs known for 200 cycles after reset
  input-hold: PASS
  clock_gating: PASS
  views: 1222 pin shapes, 0 covered by an obstruction, 0 nearer than the spacing
  largest difference: -0.5 ps, SS clock to output, late of pt_out_data[248]

``make release`` (``build/flow/release/grasse_prs``), which found nothing
open::

  signoff run signoff/grasse_prs.toml -j 6 --release --out .../build/flow/release/grasse_prs
  PASS  slack        36 of 36 items passed, 232 s
  PASS  clocks       16 of 16 items passed, 762 s
  PASS  ir           2 of 2 items passed, 988 s
  PASS  drc          3 of 3 items passed, 1462 s
  PASS  mutants      2 of 2 items passed, 2413 s
  PASS  gatesim      24 of 24 items passed, 3298 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS grasse_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run equal r7's but one: power at TT is 75.95 mW, against
75.82 mW, because the workload run now carries 1,024-RE symbols. That is
within the 2% of the record, so ``runs/signoff.csv`` was not written again.
Before ``patience = 2`` the same whole run failed one item: ``gatesim``,
``final/test=low_bits``, no verdict after 20 minutes.

=========================  ==================  ==================
Figure                     Release 1.0         Release 1.0.1
=========================  ==================  ==================
Bench runs                 12, 4.2 s           12, 20.3 s
Coverage, lines/branches   99.5% / 99.1%       100.0% / 99.7%
Mutants, all/control       28 of 30, 20 of 20  29 of 30, 20 of 20
Gate-level check           1,161 s             2,892 s
DRC windows run            180 of 273          all 273 (220 by
                                               sign-off, 53 by the
                                               flow's deck)
Power at TT                75.8 mW             75.95 mW
=========================  ==================  ==================

The 1.0 record counted 181 DRC windows. The window script then placed one
window twice; counted by grid cell it was 180 (``runs/drc.rst``).

Worst paths
~~~~~~~~~~~

From the reports of ``make signoff`` above (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``, five paths a clock group, read with
``scripts/worst_paths.py``). Depth counts the cells after the launching
register, buffers included. Register names are the netlist's, without the
leading ``u_ifft.u_datapath.`` of ``u_radix4`` and ``g_cmul``. Packed arrays
are flattened there, so ``product_high_q[46]`` is bit 22 of lane 1.

Setup in ``func`` at SS:

=========  =====================================  ========================================  =====
Slack      Start                                  End                                       Depth
=========  =====================================  ========================================  =====
+55.3 ps   ``u_ifft.u_datapath.operand_q[80]``    ``g_cmul[2].u_cmul.product_low_q[23]``    26
+58.5 ps   ``u_radix4.level1_diff13_real_q[0]``   ``u_radix4.level2_imag_q[1][33]``         32
+60.5 ps   ``u_radix4.level1_sum13_imag_q[0]``    ``u_radix4.level2_imag_q[0][34]``         30
+60.8 ps   ``u_datapath.operand_twiddle_q[75]``   ``g_cmul[3].u_cmul.product_high_q[46]``   25
+61.1 ps   ``u_power_acc.low_square_q[0]``        ``u_power_acc.power_q[15]``               24
=========  =====================================  ========================================  =====

All five are carry chains of the IFFT datapath and the power accumulator,
each in its own pipeline stage:

- The first and fourth are the complex multiplier's 24-bit products, each a
  whole multiply in one stage. The low product ends on its top bit through
  seven MAJ cells of the final adder, and the high one starts from the
  twiddle operand.
- The second and third are the second radix-4 level, a 35-bit add of two
  first-level sums, with twelve and fifteen MAJ cells in the carry chain.
- The fifth is the sum of the squared parts into the 16-bit power word,
  nine MAJ cells deep.

Hold in ``func`` at FF:

=========  =============================================  ===========================================  =====
Slack      Start                                          End                                          Depth
=========  =============================================  ===========================================  =====
+9.1 ps    ``u_axil_regs.rdata_q[2]``                     ``u_axil_regs.rresp_q[1]``                   0
+9.2 ps    ``u_peak_detect.peak_a_power_q[18]``           ``u_peak_detect.data_q[32]``                 0
+9.4 ps    ``u_scheduler.ctx_deadline_q[2][8]``           ``u_scheduler.ctx_deadline_q[4][8]``         0
+9.5 ps    ``u_resource_table.window_start_q[11][2]``     ``u_resource_table.deadline_q[12][2]``       0
+9.6 ps    ``u_ifft.twiddle_write_data_q[93]``            ``u_ifft.twiddle_write_data_q[9]``           0
=========  =============================================  ===========================================  =====

All five are scan links, ``QN`` of one flop straight to ``SI`` of the next,
timed in ``func`` as well, because the scan input's arc is there in every
mode. Each capture clock comes 20 to 26 ps after its launch clock, and hold
repair stops once a path has its 10 ps margin (``HOLD_SLACK_MARGIN``), so
these sit just under it in sign-off's own extraction.

Open or unchecked in 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- One mutant survives: the result-queue space bit that no port can show
  (``tb/README.rst``). The drop counter's bit 11 is now caught.
- ``MISS_COUNT`` above a few counts, and ``DROP_COUNT`` bits 12 to 15 (and
  bit 11 outside entry 16), are never set in the bench.
- Equivalence is proved in the functional mode only, and 754 of the 31,308
  register-level compare points rest on random cycles.
- The scan shift simulation runs without delays and checks shifting only.
- 53 DRC windows were run by the flow's deck on clips, not by sign-off; the
  deck did not finish on the whole GDS (``runs/drc.rst``).
- Every path through the SRAMs and their power are estimates.
- The hold cells on register ``D`` pins behind registers were not traced.
- The LEF has not been tried in an integration router.

Release 1.0
-----------

Release 1.0 is built from commit ``6ff3e55``. The commits after it change
only documents and tool notes. A fresh clone of that commit, with an empty
build folder, ran::

  make signoff THREADS=6 SIGNOFF_JOBS=6     # flow to GDS, sign-off, own checks, views
  make release SIGNOFF_JOBS=8               # sign-off with the release bars

The routed DEF of the clone is byte for byte that of run r7, and so are the
sign-off figures, so every figure of r7 stands for the release.

make signoff
~~~~~~~~~~~~

::

  PASS  slack        36 of 36 items passed, 242 s
  PASS  clocks       16 of 16 items passed, 858 s
  PASS  ir           2 of 2 items passed, 1286 s
  PASS  drc          3 of 3 items passed, 1329 s
  PASS  mutants      2 of 2 items passed, 1616 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS grasse_prs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 16 chains of 631 to 632 flops, 10107 in all, 1464 shift cycles
  XCHECK PASS: control outputs known for 200 cycles after reset
  input-hold: PASS
  clock_gating: PASS
  views: 1222 pin shapes, 0 covered by an obstruction, 0 nearer than the spacing
  largest difference: -0.5 ps, SS clock to output, late of pt_out_data[248]

It took 36 minutes. The lock check does not apply in a clone that has no
locked copy of the limits beside it; in the working tree it passed. The
release run took 21 minutes.

make release
~~~~~~~~~~~~

::

  signoff run signoff/grasse_prs.toml -j 8 --release --out .../build/flow/release/grasse_prs
  PASS  slack        36 of 36 items passed, 158 s
  PASS  clocks       16 of 16 items passed, 591 s
  PASS  drc          3 of 3 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1206 s
  PASS  ir           2 of 2 items passed, 1251 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS grasse_prs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars found nothing open. ``signoff/pending`` has no row.

Against r5
~~~~~~~~~~

==========================  ==============  ==============
Figure                      r5              Release 1.0
==========================  ==============  ==============
Die                         203.574 x       206.064 x
                            130.474 um      128.790 um
Die ratio                   1.560:1         1.600:1
Setup at SS                 +38.8 ps        +55.3 ps
Hold at FF                  +6.0 ps         +9.1 ps
Input hold, ideal driver    -7.5 ps (FF)    +11.9 ps (TT)
Port-register skew          11.5 ps         10.4 ps
Placed cells                57,373          53,804
Buffers                     8,975           5,690
Hold cells                  6,607           3,175
Cell area                   8,657.8 um²     8,312.0 um²
IR drop                     1.72%           1.68%
Power at TT                 76.5 mW         75.8 mW
DRC windows run             59 of 294       181 of 273
Supply pins in the LEF      covered         open
==========================  ==============  ==============

Open or unchecked
~~~~~~~~~~~~~~~~~

- Two mutants survive: a result-queue space bit that no port can show, and
  bit 11 of a 16-bit drop counter, which the bench cannot reach in its time
  (``tb/README.rst``).
- Equivalence is proved in the functional mode only (``scan_en`` and
  ``test_mode`` at 0, scan outputs not compared), and 754 of the 31,308
  compare points of the register-level check rest on 20,000 random cycles.
- The scan shift simulation runs without delays and checks shifting, not
  capture.
- DRC ran on 181 of the 273 windows (``runs/drc.rst``).
- Every path through the SRAMs and their power are estimates, from their
  typical views and the stated figures.
- The hold cells on register ``D`` pins behind registers were not traced to
  their causes.
- The LEF has not been tried in an integration router.

RTL freeze
----------

The RTL is frozen at commit ``bcbb5e2``, with ``NUM_ENTRIES`` 24. The
outline was sized at the freeze for 53% starting utilization from the
synthesis at that commit (6,970 um² of cells and 5,618 um² of SRAMs), and
the locked limits hold its die area to at most 26,562 um². Later changes
need a reason from a report, a review or a failing test.

================  ===============================================  ====================================
Change            Reason                                           Outline
================  ===============================================  ====================================
Freeze            sized at 53% from the synthesis at ``bcbb5e2``   die 203.574 x 130.474 um (1.560:1),
                                                                   core 194.886 x 121.770 um
Outline fixed     review of r5: the 1.6:1 ratio had been applied   die 206.064 x 128.790 um (1.6000:1,
                  to the core, so the die, the macro's outline,    26,539 um²), core 197.424 x
                  was 1.560:1                                      120.150 um at 53.07%
================  ===============================================  ====================================

The RTL and the synthesized netlist did not change with the outline.

The design is flat, so flat timing across a hierarchy does not apply.
