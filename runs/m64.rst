The derivative grasse_prs_m64 (releases 1.5 and 1.5.1)
======================================================

``grasse_prs_m64`` is the function of release 1.4.1, bit for bit at the
ports, for a memory library whose widest 256-deep word is 64 bits: the
twiddle RAM and the accumulator RAM are each built from two
``fakeram_256x64``, and the eight ``fakeram7_256x32`` banks stay, twelve
SRAMs in all (eight banks and two pairs of halves), and every table below
has twelve rows. The plan is in the microarchitecture and floorplan notes (section
Derivative grasse_prs_m64 of each), reviewed before the patch (design
review, rows M64-R1 to M64-R8).

- RTL: ``eco/m64.patch`` on a copy of the low-power layout's patched RTL,
  made by ``make m64-src`` in ``build/m64/src``. It changes the wrapper
  ``prs_sram_256x128`` only; no unit, port or pin register changes. The
  frozen RTL, the power patch and every released layout are unchanged.
- Layout: ``make m64`` in ``build/m64``, with the low-power layout's
  settings (``flow/config_m64.mk`` includes them), the derivative's macro
  script (``flow/m64/macros.tcl``), the low-power layout's spares (540
  cells) and SRAM clock-gate hooks, and one change to the tap goal
  (``flow/m64/post_cts.tcl``, below).
- Sign-off: ``signoff/grasse_prs_m64.toml``, which includes the locked
  ``signoff/grasse_prs_m64.limits.toml`` (the specification's limits, with
  2.83 mW stated for each ``fakeram_256x64`` for the static IR analysis).
  Its ``[frozen]`` table keeps ports, pins, pin order and outline against
  release 1.1's routed DEF.

Runs
----

=======  ==============================================  ========  =======  ==========  ========  =========  ===========
Run      Change                                          Setup,    Hold,    SRAM-input  All hold  Cell area  Power
                                                         SS        FF       hold cells  cells                (TT)
=======  ==============================================  ========  =======  ==========  ========  =========  ===========
lp141    release 1.4.1 (``lp141_whole``), for reference  +60.7 ps  +9.5 ps  8           2,852     8,166 um²  63.96 mW
a0       trial: the derivative's RTL, macro script and   (+12.9)   -        142         2,812     -          -
         the low-power layout's settings unchanged
a1       a0 with the SRAM taps moved until the inputs    +56.7 ps  +7.9 ps  0           2,898     8,176 um²  68.58 mW
         have 8 ps over the hold margin (released)
=======  ==============================================  ========  =======  ==========  ========  =========  ===========

Run ``a0`` had no whole sign-off: its setup in brackets is the flow's own
timer on the flow's extraction (``make m64-profile TIMING_STAGE=final``),
and its hold cells were counted on its routed netlist by
``flow/hold_cells.py``. The figures of ``a1`` are those of its whole runs,
``m64_whole`` (release 1.5) and ``m151_whole`` (release 1.5.1), which agree. Both layouts
routed with no DRC marker from the router and 0 antenna violations.

Trial a0
~~~~~~~~

The derivative's RTL synthesized to 44,761 cells (low-power layout:
44,691); the four SRAM clock gates of the halves stay four instances, each
driving one clock pin. The floorplan put the halves as planned: twiddle at
(138.726, 4.320) and (138.726, 46.512) um, accumulator at (185.004, 40.272)
and (185.004, 82.464) um. Global routing had no overflow (the tightest
spot at 110% of what detailed routing can fill, 1.0% of the die above
100%, against 108% and 0.8% for release 1.4.1), and the flow's setup was
+28.9 ps after the tree and +12.9 ps on the routed extraction, with the
datapath multipliers and ``res_ready`` into the result queue as the worst
paths, as in release 1.4.1.

It missed one thing that release 1.4.1 had reached: 142 hold cells at SRAM
inputs (``u_twiddle.u_macro_low`` 54, ``u_acc.u_macro_high`` 41,
``u_bank_a[1]`` 29, ``u_acc.u_macro_low`` 14, ``u_bank_a[0]`` 4), against
8. The cause, read on the database after the tree
(``4_1_cts.odb``):

- The hook moves each SRAM's tap up the tree until the worst hold slack at
  the SRAM's inputs, at the fast corner on the placement estimate, reaches
  the flow's hold margin of 10 ps. Three SRAMs stopped at 2 levels, right
  at it: ``u_twiddle.u_macro_low`` with a lead of 19.5 ps and 11.1 ps of
  slack, ``u_bank_a[1]`` 15.8 ps and 11.9 ps, ``u_acc.u_macro_high``
  24.8 ps and 10.0 ps (release 1.4.1's leads were 27.9 to 50.9 ps).
- Hold repair, which runs next, then put 118 cells on SRAM inputs. With
  those 118 cells removed from the same database, a session of the fast
  corner alone reads every SRAM's worst input hold at 10.0 ps or more
  (``u_twiddle.u_macro_low`` 10.1, ``u_acc.u_macro_high`` 10.0,
  ``u_bank_a[1]`` 11.9 ps), and the slow corner 69.5 ps or more. So the
  repair padded inputs that met the margin by the estimate. Routing added
  24 more.

Traced in release 1.5.1 on a rebuild of ``a0``'s tree stage from the same
placement (same database checksum and log lines as ``a0``), saved just
before hold repair: all 118 padded pins met the margin there, at 10.04 to
23.48 ps, and repair counted 1,044 failing ends (``a1``: 1,043), so none
of them was a miss. The router's hold repair keeps slack in hand at ends
that meet the margin narrowly and logs nothing of it; with that switched
off it leaves 2 cells at SRAM inputs (``tools/README.rst``). Corners are
ruled out: a session with both corners loaded and one with the fast corner
alone read every SRAM's worst input hold and its clock arrivals within
0.001 ps. Repairs on the saved database:

=====================================================  ==========  =========  ==========
Hold repair on ``a0`` before hold repair               SRAM-input  All hold   Worst hold
                                                       cells       cells
=====================================================  ==========  =========  ==========
as the flow, margin 10 ps                              118         1,546      +10.0 ps
nothing kept in hand at ends that meet the margin      2           1,372      +10.0 ps
margin 0 ps (or -0.01 ps)                              86          1,380      +6.0 ps
SRAM input slack raised by 2 ps                        73          1,500      +10.0 ps
SRAM input slack raised by 4, 6 and 7 ps               44, 20, 4   1,472 to   +10.0 ps
                                                                   1,432
SRAM input slack raised by 8 ps                        0           1,428      +10.0 ps
=====================================================  ==========  =========  ==========

The raise cuts the hold uncertainty at the SRAM clock pins, so no delay
changes. How much the repair keeps at each end was not traced: it padded
``u_bank_a[1]`` pins at 23.48 ps and left ``u_bank_a[2]``'s at 17.46 ps.
The 8 ps headroom of ``a1`` cures it with little spare (7 ps still leaves 4
cells on ``a0``'s paths); 10 to 12 ps would leave some. Keeping nothing in
hand over the whole block would drop 58 other hold cells too, but was not
tried against sign-off's hold, and the flow is unchanged.

Attempt a1
~~~~~~~~~~

``flow/m64/post_cts.tcl`` is the low-power layout's hook with one change:
the taps are moved until the SRAM inputs have ``SRAM_TAP_HEADROOM`` (8 ps)
over the hold margin on the placement estimate, so that repair has nothing
to pad there. Each SRAM moved 3 or 4 levels (40 moves); the leads became
27.9 to 56.4 ps on the placement estimate, and no tap moved again after
setup repair. Hold cells at SRAM inputs: 0 (8 in release 1.4.1); all hold
cells 2,898 (2,852), since the earlier SRAM clocks add a little elsewhere.
The flow's setup on the routed extraction rose to +29.3 ps. The earlier
SRAM clocks cost the SRAMs' setup nothing that matters (SRAM gate table
below). No further attempt was needed; every target is met.

SRAM gate table
---------------

``flow/sram_gates.tcl``, one corner a session, on sign-off's parasitics of
the whole run ``m64_whole`` (run ``a1``; ``make m64-records``, which
``m151_whole`` repeats with the same parasitics). The tap
level counts the clock buffers between the clock port and the tree net that
feeds the gate's own feed buffer; the lead is the writers' mean clock
arrival less the SRAM's. Lead, gate to SRAM and input hold are at FF, setup
into and out of each SRAM at SS, in ps.

==========================  =====  =====  =======  =======  ========  =====  ========  =========
SRAM                        Gate   Tap    Lead     Gate to  Input     Hold   Setup in  Setup out
                            cell   level           SRAM     hold      cells
==========================  =====  =====  =======  =======  ========  =====  ========  =========
``u_acc.u_macro_high``      ICGx4  1      65.8 ps  29.9 ps  +48.4 ps  0      +561.4    +720.6
``u_acc.u_macro_low``       ICGx4  1      57.8 ps  32.1 ps  +36.3 ps  0      +594.8    +712.9
``u_bank_a[0]``             ICGx4  1      49.3 ps  34.0 ps  +30.8 ps  0      +518.2    +676.5
``u_bank_a[1]``             ICGx4  2      33.0 ps  32.0 ps  +23.9 ps  0      +597.3    +650.4
``u_bank_a[2]``             ICGx4  1      56.5 ps  32.7 ps  +32.8 ps  0      +569.2    +700.3
``u_bank_a[3]``             ICGx4  2      37.6 ps  30.5 ps  +19.3 ps  0      +630.5    +669.8
``u_bank_b[0]``             ICGx4  2      37.9 ps  30.7 ps  +16.9 ps  0      +564.1    +651.2
``u_bank_b[1]``             ICGx4  2      39.3 ps  30.3 ps  +17.3 ps  0      +598.8    +658.0
``u_bank_b[2]``             ICGx4  2      43.6 ps  29.5 ps  +21.7 ps  0      +588.7    +659.5
``u_bank_b[3]``             ICGx4  2      45.4 ps  28.8 ps  +21.2 ps  0      +591.0    +670.7
``u_twiddle.u_macro_high``  ICGx4  2      46.7 ps  28.7 ps  +25.7 ps  0      +608.0    +690.0
``u_twiddle.u_macro_low``   ICGx4  2      37.1 ps  31.3 ps  +22.3 ps  0      +612.1    +675.3
==========================  =====  =====  =======  =======  ========  =====  ========  =========

Every gate is an ICGx4 held beside its clock pin. The leads at FF are 33.0
to 65.8 ps, against 31.2 to 52.2 ps in release 1.4.1; the worst input hold
after the tree is +16.9 ps (``u_bank_b[0]``), and no SRAM input has a hold
cell. Setup into the SRAMs is +518.2 ps or more and out of them +650.4 ps
or more at SS (release 1.4.1: +550.4 and +640.0), and each gate's enable
has +515.2 ps or more. The address, enable and write registers of each
wide RAM drive both halves (design review, row M64-R4): the halves' input
hold (+22.3 and +25.7 ps for the twiddle, +36.3 and +48.4 ps for the
accumulator) and setup (+608.0 ps or more) show no cost of it.

Hold cells by class
-------------------

``flow/hold_cells.py`` on the routed netlists (``make m64-records``):

===========  ==============  ========  ========
Class        Release 1.4.1   a0        a1
===========  ==============  ========  ========
scan link    980             929       1,033
SRAM input   8               142       0
clock gate   0               1         1
input port   1,160           1,015     1,103
register     669             665       702
other        35              60        59
all          2,852           2,812     2,898
===========  ==============  ========  ========

Power and area against release 1.4.1
------------------------------------

``runs/m64_power.rst`` (generated by ``flow/power_table.py``, ``make
runs/m64_power.rst``) sets release 1.4.1 (whole run ``rel15_lp_whole``) and
the derivative (whole run ``m151_whole``) side by side, SRAM by SRAM with
the Liberty part and the stated part apart, and by group, from sign-off's
instance table of the workload (TT, extracted parasitics, the workload's
activity) and the stated figures; the sums equal sign-off's totals.

==========================  ==============  ==============  =========
Figure                      Release 1.4.1   Derivative      Change
==========================  ==============  ==============  =========
SRAMs, Liberty              21.01 mW        23.15 mW        +2.14 mW
of it, SRAM clock pins      19.37 mW        21.25 mW        +1.88 mW
SRAMs, stated               25.00 mW        27.32 mW        +2.32 mW
Standard cells              17.96 mW        18.12 mW        +0.17 mW
Total at TT, workload       63.96 mW        68.58 mW        +4.62 mW
Cell area, spares included  8,166 um²       8,176 um²       +10 um²
Placed cells                50,968          51,190          +222
==========================  ==============  ==============  =========

What the split costs and why:

- The second clock pin. Each half's clock pin draws 1.345 pJ at each edge,
  as the whole 256 x 128 RAM's did, and both halves of a RAM open on every
  access of it (the microarchitecture notes show that no access needs one
  half only). The twiddle RAM's second pin at its 61.5% duty adds 1.76 mW
  and the accumulator's at 4.2% 0.12 mW: 1.88 mW, as the plan estimated
  (1.9 mW). The data pins and leakage change little (+1.3 uW, +0.26 mW).
- The stated figures: four halves at 2.83 mW against two RAMs at 4.5 mW,
  +2.32 mW. They are the specification's figures for the analysis, fixed,
  with no activity.
- The standard cells: +0.17 mW, within the noise of a new layout (the
  earlier SRAM clocks and 46 more hold cells among them).

No power goal is locked for the derivative. Its 68.58 mW lies 0.3 mW above
the low-power layout's limit of 68.3 mW, which does not bind it, and 7.37
mW below release 1.1's 75.95 mW.

Sign-off
--------

Release 1.5.1 signs the derivative off on its corrected locked limits,
which write the specification's limits out in full and state power only for
``fakeram7_256x32`` (2.0 mW) and ``fakeram_256x64`` (2.83 mW). The layout
is run ``a1``, rebuilt byte for byte (DEF ``a1081cb6...``); no RTL, flow or
layout file changed. Whole run ``m151_whole`` (``signoff run
signoff/grasse_prs_m64.toml -j 3 --record``, folder
``build/m64/signoff/m151_whole``, linked as ``grasse_prs_m64``, the folder
of ``make signoff``), on the inputs of commit ``b679072``, in 2 hours
14 minutes::

  SIGNOFF PASS grasse_prs_m64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release bars (``--release``) ran in a clean clone by ``make release``
(``rel151_m64_release``, a clean clone of ``97e379f``, 2 hours
18 minutes beside the other two release-bar runs; ``runs/release.rst``,
Release 1.5.1)::

  SIGNOFF PASS grasse_prs_m64: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

In a clean clone ``lock`` is not applicable, since no locked folder stands
beside it; in the working checkout ``signoff lock`` passes.

=========================  ======================================  ======================
Figure                     Derivative (``m151_whole``)             Release 1.4.1
=========================  ======================================  ======================
Setup, SS (func)           +56.7 ps (shift +2,011.4 ps)            +60.7 ps
Hold, FF                   +7.9 ps                                 +9.5 ps
Port-register skew         11.3 ps (limit 30 ps)                   12.6 ps
Clock skew                 31.5 ps                                 -
Bench                      1,316 / 1,587 cycles (limit 1,600)      1,316 / 1,587
Coverage                   100% lines, 99.65% branches             100 / 99.65%
Mutants                    29 of 30 (survivor 9), 20 of 20         29/30, 20/20
Frozen against 1.1's DEF   4 of 4 (ports, pins, pin order,         4 of 4
                           outline)
Placed cells               51,190                                  50,968
Cell area                  8,176 um²                               8,166 um²
SLVT                       4.4% (limit 25%)                        2.7%
DRC, LVS, routing          pass                                    pass
Power, TT                  68.58 mW                                63.96 mW
Static IR drop             1.49% VDD, 1.48% VSS (limit 3%)         1.47%
=========================  ======================================  ======================

The RTL copy ``build/m64/src`` was rebuilt with the same content (same
digests) about 36 minutes into ``m151_whole``, after its ``bench`` check,
by a proof target that depends on ``make m64-src``. A check that read the
folder in that moment would have failed; none did, and the clean clone's
release run read an undisturbed copy.

Sign-off's figures against the own figures that stood in for release 1.5:

==================  ================  ================  ==========  =========================================
Figure              Own, release 1.5  ``m151_whole``    Difference  Cause
==================  ================  ================  ==========  =========================================
Power, TT           68.58 mW          68.58 mW          0.00        the same instance table and stated
                                                                    figures
Drop, VDD           1.44%             1.49%             +0.05       within 0.1 point
Drop, VSS           1.63%             1.48%             -0.15       the own analysis read VSS 0.15 points
                                                                    above sign-off on release 1.4.1 too
                                                                    (1.62% against 1.47%)
==================  ================  ================  ==========  =========================================

``runs/m64_power.rst`` is regenerated from ``m151_whole`` and now checks
its sums against sign-off's total (68.584 mW) and SRAM part (50.465 mW). The own drop analysis (``make m64-ir``) was removed in release
1.5.1: sign-off's ``ir`` check now runs on the derivative, and the own
analysis misses it by 0.15 points on VSS on both layouts, which we did not
trace further.

Release 1.5 left the derivative at SIGNOFF OPEN (run ``m64_whole``, inputs
of ``c4ed3f4``, 27 passed, ``power`` and ``ir`` open as tool items): the
locked limits it then included were the frozen design's, which state
4.5 mW for ``fakeram_256x128``, and sign-off accepts a stated power only
for a macro the layout places. Its first whole run ``m64_whole1`` also
failed ``frozen``, since release 1.1's DEF holds two ``fakeram_256x128``.
The configuration still names that macro under ``[[macro]]``: without it,
``frozen`` stops on "unknown library cell referenced (fakeram_256x128)"
(a run of ``frozen`` alone in release 1.5.1).

Five worst paths of the sign-off run
------------------------------------

From the ``func`` mode reports of the whole run ``m151_whole``
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of its
folder, byte for byte those of release 1.5's ``m64_whole``; register names
without their ``$_DFF...`` suffix):

=========  =========  ========================================================  =========================================
Check      Slack, ps  Start                                                     End
=========  =========  ========================================================  =========================================
setup, SS  +56.7      ``u_ifft.u_datapath.g_cmul[1].u_cmul.product_low_q[24]``  ``...g_cmul[1].u_cmul.sum_real_q[32]``
setup, SS  +63.0      ``u_power_acc.low_square_q[1]``                           ``u_power_acc.power_q[15]``
setup, SS  +70.4      ``u_ifft.u_datapath.u_radix4.level1_diff13_real_q[0]``    ``...u_radix4.level2_imag_q[1][34]``
setup, SS  +72.4      ``res_ready`` (port)                                      ``clockgate$_481`` (result queue gate)
setup, SS  +72.4      ``res_ready`` (port)                                      ``clockgate$_480`` (result queue gate)
hold, FF   +7.9       ``u_power_acc.old_word_q[33]``                            ``u_power_acc.write_data_q[16]``
hold, FF   +9.4       ``u_ifft.u_datapath.sum_x0_q[16]``                        ``...g_cmul[2].u_cmul.product_low_q[21]``
hold, FF   +9.8       ``u_ifft.issue_tag_q[5]``                                 ``u_ifft.read_tag_q[5]``
hold, FF   +9.9       ``u_ifft.issue_tag_q[12]``                                ``u_ifft.read_tag_q[12]``
hold, FF   +10.1      ``u_scheduler.u_remainder.done_q``                        ``u_scheduler.u_remainder.busy_q``
=========  =========  ========================================================  =========================================

None of them touches an SRAM or the wrapper: the worst setup paths are the
multipliers' sums, the tap power and the radix-4 second level, as in
release 1.4.1 (+60.7 ps), and the port path ``res_ready`` into the result
queue's clock gates. The shift mode's worst setup is +2,011.4 ps
(``res_ready`` again) and its worst hold is the ``func`` one, +7.9 ps.

Own checks
----------

Each on the routed layout of ``a1`` with ``GRADE=m64`` (``make GRADE=m64
own-checks`` runs them all), read from their reports:

=======================  =============================================================  =======
Check                    Result                                                         Verdict
=======================  =============================================================  =======
scan shift               16 chains of 631 to 632 flops, 10,110 in all, 1,464 shift      PASS
                         cycles (``scan-shift``, zero delay, ``test_mode`` and
                         ``scan_en`` high)
four-state reset check   control outputs known for 200 cycles after reset               PASS
                         (``m64-xcheck``, the derivative's RTL)
input hold               both modes, SS, TT and FF, stated BUFx2 and ideal transition,  PASS
                         700 paths from 489 inputs each; worst +8.3 ps (shift, FF,
                         ideal), +10.5 ps with the stated driver (``input-hold``, on
                         the parasitics of the first whole run ``m64_whole1``)
clock gating             92.0% of flops behind a gate (floor 75%), 667 gates; all       PASS
                         twelve SRAM clock pins gated, each by its own gate
                         (``clock-gating``)
spare cells              540 in 36 clusters, each whole, placed and tied                PASS
                         (``spares``)
floorplan and slices     66 of 66 items at the routed stage: outline, twelve SRAMs,     PASS
                         the two stacks with their 0.192 um seams, pins, 60 slice
                         columns on their sites, 16 scan chains, layers M2 to M7,
                         SLVT (``floorplan-check``)
floorplan check, faults  a copy with the twiddle's high half flipped and one with the   PASS
                         accumulator's low half one M4 track lower each fail their
                         stack item (``m64-floorplan-faults``)
result queue property    every run of the derivative's RTL passes, with the same        PASS
                         held-word counts as release 1.4.1 (``queue-space``;
                         testbench notes, Result queue property)
=======================  =============================================================  =======

The four-state reset check writes no SRAM, so a model of ``fakeram_256x64``
with a wrong write passes it; the same wrong model fails all twelve bench
runs of the derivative's copy in the four-state simulator (a run by hand,
with no target of its own).

Gate-enable mutants
-------------------

``make m64-gate-mutants`` (66 mutants, 39.3 minutes, three copies side by
side, each judged by sign-off's ``design`` and ``bench`` checks of the
derivative's configuration; table in ``build/m64/tests/gate_mutants.txt``).
The wide wrapper's mutants are applied to one half at a time: its enable
(stuck at 0 or 1, ANDed with address bit 0 or 7, reads or writes only, ORed
with write or address bit 0), its gate's pins (enable stuck at 0 or 1,
ANDed with address bit 0, test enable inverted) and its write (stuck at 0
or 1, inverted, ANDed with address bit 0). The bank wrapper's, twiddle
control's and register gates' mutants of release 1.4.1 run too.

===========================================  ====================  ===================================
Mutants                                      Class                 Verdict
===========================================  ====================  ===================================
every half's enable and gate cut short       cuts an enable short  killed by all 12 bench runs, the
(10 a half)                                                        wrapper assertion firing; killed
                                                                   again with the assertion removed
every half's write stuck at 0, inverted or   cuts an enable short  killed by all 12 bench runs
ANDed with address bit 0
half's write stuck at 1                      other                 killed by all 12 bench runs
half's enable stuck at 1, ORed with address  holds a gate open     survive: power, not function
bit 0 or ORed with write; gate stuck at 1;
gate test enable inverted
bank wrapper (10)                            as release 1.4.1      every cut-short mutant killed
``twiddle.held_kept_on_load``                cuts an enable short  survives the bench; killed by
                                                                   ``twiddle_reload``
``twiddle.compare_without_bit_7``            cuts an enable short  survives the bench; killed by
                                                                   ``twiddle_window_124`` and ``_129``
other twiddle and register mutants           as release 1.4.1      as release 1.4.1
===========================================  ====================  ===================================

The target exits non-zero while the two twiddle mutants survive the bench,
by design; ``make m64-twiddle-tests`` runs the three directed cases of the
low-power layout on the derivative's copy (unchanged copy passes, each
mutant fails every case aimed at it, 2.7 minutes). So every mutant that
cuts a half's enable short is killed by the bench itself (design review,
row M64-R2). The surviving "held open" half mutants are proved to change
no read data that a unit takes (below).

Held-open half mutants
----------------------

``make m64-held-open-proof`` (``tb/m64_held_open_proof.py``, 35 s, in CI)
proves that none of the ten surviving "held open" half mutants changes the
read data that a unit takes. It follows the result-queue proof: a miter of
the true and the changed wrapper ``prs_sram_256x128``, read by the
SystemVerilog front end and proved by k-induction, where an undecided proof
or a time-out (20 minutes) fails.

- The clock gate is modelled from its function (a latch open in the low
  phase holds ENA or SE, and GCLK is CLK and the latch), and the miter is
  stepped every half cycle, so each half sees the gated clock of the RTL.
- Each half keeps one word at a free constant address, and every other read,
  like every edge with its enable low, returns a free value in each copy.
  The wrapper passes the address through as data, so the free address
  covers all 256 words.
- Proved for each mutant: the stored words never differ, and the read data
  equals the true wrapper's in every cycle after an access.
- Its two assumptions are proved on the units that drive and read the
  wrappers (the IFFT unit for the twiddle RAM, the power accumulator with
  the peak detector for the accumulator RAM), from the first reset edge,
  with k = 3: write is high only with enable, and every register that takes
  read data loads only in the cycle after an access with enable high and
  write low. The script checks that these registers are the only readers.

=============================  =================================================  ======  ===  =======
Mutant                         Change                                             Result  k    Seconds
=============================  =================================================  ======  ===  =======
wide.low.enable_stuck_1        ``enable_low = 1'b1``                              proved  1    2.5
wide.low.enable_or_write       ``enable_low = enable | write``                    proved  1    2.4
wide.low.enable_or_address_0   ``enable_low = enable | address[0]``               proved  1    2.8
wide.low.gate_stuck_1          ``u_clock_gate_low .enable (1'b1)``                proved  1    2.9
wide.low.gate_test_inverted    ``u_clock_gate_low .test_enable (!test_enable)``   proved  1    2.1
wide.high.enable_stuck_1       ``enable_high = 1'b1``                             proved  1    1.9
wide.high.enable_or_write      ``enable_high = enable | write``                   proved  1    2.4
wide.high.enable_or_address_0  ``enable_high = enable | address[0]``              proved  1    2.4
wide.high.gate_stuck_1         ``u_clock_gate_high .enable (1'b1)``               proved  1    2.0
wide.high.gate_test_inverted   ``u_clock_gate_high .test_enable (!test_enable)``  proved  1    2.4
unit.twiddle                   as in the RTL                                      proved  3    0.8
unit.accumulator               as in the RTL                                      proved  3    0.7
=============================  =================================================  ======  ===  =======

k counts half cycles; the two unit rows prove the assumptions
(``build/m64/tests/held_open_proof.txt``). As bad
inputs, the cut-short mutants ``wide.low.enable_and_address_0``,
``wide.high.write_and_address_0``, ``wide.high.gate_address_0`` and
``wide.low.enable_reads_only`` differ at step 2, and four changed units
(twiddle capture on every read, twiddle enable without the load, either
accumulator capture one cycle early) at steps 4 to 10; the twiddle proof
held to two steps comes out undecided and fails. Without the write
assumption, ``enable_or_write`` differs (a run by hand, not in the target).

Left argued, not proved:

- The composition: with equal words and every capture after an access,
  each unit loads the same values in both designs, so no port differs.
- Before the first reset edge the pin registers hold power-up values, and an
  enable mutant could write a word that the true design does not; the proof
  compares from equal memory at that edge.
- ``test_enable`` low: functional mode holds ``test_mode`` at 0 (case
  analysis in the functional constraints, the scan hold of the sign-off
  configuration); test mode is not covered.
- The wrapper's own gate assertions (clocked on both edges, which the front
  end refuses) and the units' assertions are left to the bench.

Liberty view: ``res_ready`` hold
--------------------------------

The derivative's Liberty asks 12.9 ps more ``res_ready`` hold than flat
timing at SS (123.3 against 110.5 ps) and 5.1 ps more at FF. The word 0
clock gates of the result queue (``clockgate$_410`` to ``_414``) take their
enable from ``_47489_``, an AO32x1 with A2 and A3 both on ``net858``, the
buffered ``res_ready``. The router, which writes the views, times inputs
that carry one signal as switching together; the flat timing of the
comparison times them one at a time. When ``res_ready`` falls, the router
reads ``_47489_`` 12.5 ps faster (after the 0.95 early derate) and the
enable 1.6 ps sharper, so the gate's hold arc asks 0.4 ps more. Latency at
the gate (198.52 ps), derates, endpoint and table indices are the same on
both sides, and views written again from the same inputs equal the released
ones. Written with that timing off (``build/m64/views_probe``, not
released), every arc agrees with flat timing within 0.7 ps.

========  ============  ============  ==========  =================================
Layout    Flat          Liberty       One by one  Liberty end
========  ============  ============  ==========  =================================
m64 SS    110.5 ps      123.3 ps      110.5 ps    ``clockgate$_412/ENA``, fall
m64 FF    77.9 ps       83.0 ps       77.9 ps     ``clockgate$_411/ENA``, fall
eco2 SS   112.5 ps      117.4 ps      112.4 ps    ``word_valid_q[1]/D``
lp SS     114.5 ps      114.5 ps      114.5 ps    ``word_valid_q[3]/D``
========  ============  ============  ==========  =================================

No gate on release 1.4.1's worst ``res_ready`` paths has two inputs on one
net, so its view agrees. We keep the views as written, because both pins of
``_47489_`` do switch together and the layout was closed under the same
timing: an integrator must meet 123.3 ps at SS, the safe figure. Not
traced: whether sign-off's timer counts joint inputs, and why on the
1.2 GHz grade the router takes 4.5 ps off the A1 arc of ``_063488_``, whose
A2 and A3 share a net that A1 does not. Not checked: core paths through the
5,591 cells of the derivative with two inputs on one net, and TT.

Idle and standby power
----------------------

Both benches of ``flow/idle_power.mk`` now take the SRAM views from the
``[[macro]]`` list of the configuration they price (``IDLE_CONFIG``,
``STANDBY_CONFIG``, ``flow/idle/sram_views.py``). A listed macro without a
Liberty view, an instantiated one missing from the list or from the models,
and a placed macro without a Liberty cell each stop the run, as
``idle-power-faults`` shows on both layouts.

=================  ==========  ==========  ==========  ==========
Group (TT)         1.4.1       m64         1.4.1       m64
                   standby     standby     idle        idle
=================  ==========  ==========  ==========  ==========
SRAMs (Liberty)    1.289 mW    1.547 mW    1.289 mW    1.547 mW
Clock network      2.694 mW    2.718 mW    2.694 mW    2.718 mW
Clock gates        0.415 mW    0.444 mW    0.415 mW    0.444 mW
Flops              1.569 mW    1.573 mW    1.705 mW    1.718 mW
Other              0.075 mW    0.086 mW    0.606 mW    0.631 mW
All                6.042 mW    6.369 mW    6.708 mW    7.059 mW
=================  ==========  ==========  ==========  ==========

The derivative draws 0.33 mW more in standby and 0.35 mW more in the idle
window. Of this, 0.258 mW is SRAM leakage: every SRAM gate stays closed, so
no SRAM clock pin switches in either layout, and the kit's views state
128.9 uW of leakage for every size, so twelve macros leak more than ten.
The four half gates add 0.001 mW. The rest (0.05 mW on the clock, 0.015 to
0.038 mW on flops and other) comes with the new layout (667 clock gates
against 665) and was not traced further.

Runs: ``standby-parasitics-m64`` (``build/standby/signoff_m64``),
``standby-power-m64`` (``build/standby/m64``) and ``idle-power-m64``
(``build/m64/idle_power``, cycles 79,024 to 81,967 as on release 1.4.1).
``standby-power-lp`` and ``idle-power-lp`` on the unchanged
``build/standby/signoff_lp`` gave 6.042 and 6.708 mW again. The figures are
TT, zero delay and two states (no glitch power), without the stated SRAM
power. Release 1.1's benches were not run again.

What failed or went unchecked
-----------------------------

- The RTL copy was rebuilt, with the same content, during ``m151_whole``
  (Sign-off, above); the clean clone's release run is the undisturbed
  repeat.
- The four-state reset check writes no SRAM, so it cannot see a wrong
  write in a ``fakeram_256x64`` model; the bench can (a run by hand).
- ``res_ready`` hold in the Liberty view asks 12.9 ps more than flat
  timing at SS (joint inputs, above). Whether sign-off's timer counts joint
  inputs, the 1.2 GHz grade's 4.5 ps on an unshared pin, and the other
  cells with two inputs on one net were not traced.
- How much slack hold repair keeps in hand at each end was not traced
  (trial ``a0``); ``a1``'s 8 ps headroom leaves little spare.
- The held-open half mutants are proved at the wrappers and their units;
  the step to the ports, the cycles before the first reset edge and test
  mode are argued, not proved.
- The own drop analysis read VSS 0.15 points above sign-off on both
  layouts; the cause was not traced, and the target was removed.
- SRAM timing and power of the halves are estimates, from a single typical
  view used at every corner (design review, row M64-R6). The kit's views
  give every SRAM size the same leakage.
- Release 1.5 left ``power`` and ``ir`` open as tool items, and
  ``make signoff`` and ``make release`` stopped on the derivative; its six
  whole runs were started by hand (``runs/release.rst``, Release 1.5).
