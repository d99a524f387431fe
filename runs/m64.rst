The derivative grasse_prs_m64 (release 1.5)
============================================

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
``flow/hold_cells.py``. The figures of ``a1`` are those of its whole run,
``m64_whole`` (folder ``build/m64/signoff/grasse_prs_m64``). Both layouts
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
  repair padded inputs that met the margin by the estimate; why the repair
  counts them short was not traced further. Routing added 24 more.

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
the whole run ``m64_whole`` (run ``a1``; ``make m64-records``). The tap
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
the derivative (whole run ``m64_whole``) side by side, SRAM by SRAM with
the Liberty part and the stated part apart, and by group. Sign-off's power
check of the derivative writes its instance table of the workload (TT,
extracted parasitics, the workload's activity) and then stops at the
stated figures (signoff/pending), so the derivative's total is that table
plus the stated figures, and its sums are not compared with a sign-off
figure (the table says so).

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

Whole run ``m64_whole`` (``signoff run signoff/grasse_prs_m64.toml -j 6
--record``, folder ``build/m64/signoff/grasse_prs_m64``), on the inputs
of commit ``c4ed3f4``::

  SIGNOFF OPEN grasse_prs_m64 (not signed off): 27 passed; open: power, ir;
  not applicable: antenna, rebuilt, levels, faults, record

=========================  ======================================  ======================
Figure                     Derivative (``m64_whole``)              Release 1.4.1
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
Utilisation                58.7%                                   -
SLVT                       4.4% (limit 25%)                        2.7%
DRC, LVS, routing          pass                                    pass
Power, TT                  open (own figure 68.58 mW)              63.96 mW
Static IR drop             open (own 1.44% VDD, 1.63% VSS)         1.47%
=========================  ======================================  ======================

The first whole run, ``m64_whole1`` (same layout, commit ``5f6938b``),
failed ``frozen``, ``power`` and ``ir``: the ``frozen`` check reads release
1.1's routed DEF, whose two ``fakeram_256x128`` the configuration did not
name, and power and ir stopped as below. Naming ``fakeram_256x128`` under
``[[macro]]`` (it is not placed; sign-off notes that its views were not
compared) cured ``frozen``; a run of ``frozen``, ``macros``, ``power`` and
``ir`` alone checked it first (``build/m64/runs/so_macro``). Its other
figures equal ``m64_whole``'s.

``power`` and ``ir`` cannot run on the derivative. The locked limits that
its configuration includes (``signoff/grasse_prs_m64.limits.toml``, which
includes ``signoff/grasse_prs.limits.toml``) state 4.5 mW for each
``fakeram_256x128`` as well as 2.83 mW for each ``fakeram_256x64``, and the
command stops with "power.macro_mw: fakeram_256x128 must be a macro of the
layout, with a power above zero" after writing its instance table. Included
files add up and none can override another, so no configuration of the
project can remove the figure, and no layout of the derivative places the
macro. Both checks stand in ``signoff/pending`` as tool items, so the
verdict is OPEN, not PASS, and ``--release`` (nothing may be open) was not
run on the derivative. Own figures stand in:

- Power: sign-off's own instance table of the workload plus the stated
  figures, 68.58 mW (``runs/m64_power.rst``, above).
- Static drop: ``make m64-ir`` (``flow/m64/ir_drop.tcl``) gives each
  instance that power, each SRAM its stated figure on top, and solves each
  rail with the router's drop analysis fed at the configuration's source
  points. It reads the derivative at 1.44% on VDD and 1.63% on VSS (worst
  at a supply pin of ``u_bank_b[2]``, as sign-off found for release 1.4.1),
  against 3%. The same analysis of release 1.4.1 (``make m64-ir
  M64_IR_LAYOUT=lp`` on ``rel15_lp_whole``) reads 1.43% and 1.62% where
  sign-off reads 1.47%, so it is within 0.15 points of sign-off there, on
  the pessimistic side for VSS. ``make m64-ir-faults`` sees it fail at 2.5
  times the power (4.07%).

Five worst paths of the sign-off run
------------------------------------

From the ``func`` mode reports of the whole run ``m64_whole``
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of its
folder; register names without their ``$_DFF...`` suffix):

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
row M64-R2). That the surviving "held open" mutants change power only is
read from the units' capture conditions (read data is taken only after the
unit's own access); no proof was run.

What failed or went unchecked
-----------------------------

- Sign-off's ``power`` and ``ir`` are open on the derivative as tool
  items (above); ``--release`` was not run on it and cannot pass. The
  target of a SIGNOFF PASS whole run and a ``--release`` PASS is not met.
- Trial ``a0``: why hold repair padded 118 SRAM inputs that a fast-corner
  session reads at the margin or above was not traced; ``a1`` works
  round it with headroom.
- The four-state reset check writes no SRAM, so it cannot see a wrong
  write in a ``fakeram_256x64`` model; the bench can (a run by hand).
- The derivative's Liberty view reads ``res_ready`` hold 12.9 ps more
  pessimistic than flat timing at SS (5.1 ps at FF); every other port group
  agrees within 0.7 ps. The cause was not traced.
- Idle and standby power (``flow/idle_power.mk``) were not run on the
  derivative; they name the 256 x 128 view.
- That the "held open" half mutants change power only is argued from the
  units' capture conditions, not proved.
- SRAM timing and power of the halves are estimates, from a single typical
  view used at every corner (design review, row M64-R6).
- ``make signoff`` and ``make release`` stop with an error while the
  derivative's run is OPEN; the six whole runs of this release were started
  by hand with their commands and folders (runs/release.rst, Release 1.5).
