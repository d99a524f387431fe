The low-power layout (releases 1.4 and 1.4.1)
=============================================

The low-power layout, ``grasse_prs_lp``, is the function of release 1.1 at
941 ps in the footprint of release 1.1, with less power and less cell area.
The RTL is release 1.1's patched copy with ``eco/lp.patch`` (``make lp-src``
writes it to ``build/lp/src``), and the layout is a new run of the flow with
``flow/config_lp.mk`` (``make lp``, about 2.5 minutes on four threads, in
``build/lp``). Release 1.1's bench, model and cases run unchanged on it. Its
configuration is ``signoff/grasse_prs_lp.toml``, with the locked limits of
``signoff/grasse_prs_lp.limits.toml``: every limit of the frozen design,
power at most 68.3 mW at TT on the workload, and at most 8,312 um² of cells,
spares included. The ``frozen`` table keeps the ports, pins, pin order and
outline of release 1.1's routed DEF.

Every figure below names its run. Power is sign-off's, at TT on the
``workload`` run of the bench; setup is at SS and hold at FF.

Measure before changing
-----------------------

The tables come from the instance table of sign-off's power check on
release 1.1 (run ``rel13_eco1_whole``, folder
``build/flow/signoff/grasse_prs_eco1``) and from the pin activities of the
gate-level workload simulation of the same run, split by
``flow/power_table.py``. The figure of 75.95 mW is the instance table plus
the 25.0 mW that the specification states for the ten SRAMs; the script
checks that the groups add up to it.

====================================  ========  ==========================================
Group, release 1.1                    mW        Note
====================================  ========  ==========================================
SRAMs, stated                         25.00     2.0 mW per 256x32, 4.5 mW per 256x128
SRAM clock pins                       28.59     1.345 pJ on each edge, 2.859 mW per macro
SRAM data pins, switching, leakage    1.63      leakage 1.29 mW
Clock network (377 buffers)           3.64
Clock gates (571)                     1.12
Flops (10,107)                        8.51      2,525 on the free clock: 3.51 mW
Hold cells (3,175)                    0.14
Logic, IFFT                           6.34
Logic, pass-through                   0.41
Logic, other units                    0.55
All                                   75.95
====================================  ========  ==========================================

The SRAM access duty is the share of cycles with ``ce_in`` high in that
simulation (81,993 cycles, 9 results):

====================  ======  ====================================  ====================
SRAM                  Duty    Clock pin now                         Estimated saving
====================  ======  ====================================  ====================
``u_acc``             4.2%    2.859 mW                              2.77 mW
``u_bank_a[0..3]``    76.8%   2.859 mW each                         0.67 mW each
``u_bank_b[0..3]``    76.2%   2.859 mW each                         0.69 mW each
``u_twiddle``         76.8%   2.859 mW                              0.67 mW, 1.1 mW with
                                                                    the twiddle change
All                                                                 8.9 mW, 9.3 mW
====================  ======  ====================================  ====================

The IFFT keeps both bank sets busy for 77% of the workload, so the bank
clocks save less than the accumulator's. Of the flops on the free clock, the
scheduler's 1,645 drew 2.17 mW and changed only on an allocation, a move or a
drop. The estimate for gating them was 1.9 mW, against about 2 uW for each
gate (the 571 gates of release 1.1 average 1.96 uW). Leakage is 1.39 mW in
all, so the Vt mix was not touched.

Changes and what they gave
--------------------------

The patch carries its notes, one per change and each with its row of the
table above.

- **SRAM clock gates.** Each SRAM wrapper puts a gate in front of the macro's
  clock, opened by the macro's ``ce_in``. ``test_mode`` holds it open in
  test, so that in scan shift and capture the macro sees every edge, as in
  release 1.1. ``ce_in`` stays on the macro. In run t0 the clock pins drew
  19.4 mW, 9.2 mW less, where 9.3 mW was estimated.
- **Twiddle read on index change.** Pass 1 reads twiddle index 0 for all of
  its 256 butterflies, and pass 2 starts on index 0 too. An issue whose index
  is the one last read, with no load since, leaves the RAM idle, and the
  capture register keeps the word. The duty falls from 76.8% to 61.5%, which
  is 256 of the 1,280 reads of each symbol. Passes 2 to 5 change the index at
  every issue in the butterfly order. Reordering pass 2 by twiddle was not
  tried: pass 3 starts nine cycles after pass 2 ends and reads what pass 2
  wrote in that order, so a new order would need the bank-conflict and
  overlap rules worked again. Throughput and latency stay at 1,316 and 1,587
  cycles.
- **Clock gates for the wide enables on multiplexers.** Synthesis left 960
  bits with "late or untimed" enables on multiplexers at every setup margin
  tried (0, 60 and 120 ps) and with every handling of unknowns, although
  their D pins had 127 to 495 ps of slack at sign-off. The patch gates them
  in the RTL: the context fields (one gate for the fields of an allocation,
  one for those of a move, in each of eight contexts), the 24 drop counters,
  and the IFFT's symbol fields, waiting-symbol fields, issue tag, bank
  addresses and twiddle load word. The flops on the free clock fall from
  2,525 to 805, and in run t0 the flops drew 6.4 mW, 2.1 mW less.
- **Break-even width.** A gate's clock pin is 2.27 fF against 0.49 fF for a
  flop's, and a gate draws about 2 uW where a flop on the free clock draws
  1.39 uW (release 1.1's tables). At a low enable duty a gate pays for itself
  from two bits in power and from three in area (0.28 um² against one
  multiplexer a bit), so synthesis now gates register groups from four bits
  (``SYNTH_GATE_MIN_BITS``, 8 before), which left 69 bits in small sets in
  place of 303.
- **Flops that load every cycle stay on the free clock.** The 512 data flops
  of the pass-through load in every cycle, because ``pt_out_data`` follows
  ``pt_in_data`` two cycles later whether or not it is valid, and the layout
  keeps release 1.1's function bit for bit at the ports. The valid, strobe
  and handshake bits are written in every cycle too, and the two
  synchronizers must sample every edge.
- **Operand isolation** was not added. The multipliers and adders of the
  IFFT take their operands from registers that load only with
  ``capture_valid`` and the later valid bits, so when the IFFT idles their
  inputs do not move. The logic of the IFFT draws 6.3 mW on the workload,
  all of it while the IFFT runs (the idle window below shows 0.6 mW of logic
  for the whole block).

Clock gating, by ``make clock-gating`` on the routed netlist: 665 gates,
9,305 of 10,110 flops behind one (92.0%, from 75.0%), 36 spare flops not
counted. The check calls every gate other than the AXI gate "from
synthesis"; 56 of them are instantiated in the RTL.

SRAM clock gates on the tree
----------------------------

The flow holds each SRAM's gate out of the tree, places it beside the SRAM's
clock pin, and after the tree hangs its clock pin on the net that feeds the
nearest register leaf, then moves it up the tree until the SRAM's clock
arrives 25 ps before the mean of the registers that write the SRAM, at FF
(``flow/hooks/pre_cts_lp.tcl``, ``post_cts_lp.tcl``). The gate then drives
only the SRAM's clock pin, and a buffer beside the tree buffer whose net it
joins drives the wire to it. ``flow/sram_gates.tcl`` on sign-off's
parasitics of run ``lp_whole`` gives:

==================  ============  ==========  ==========  ===========  =========  ==========
SRAM                Enable setup  Gate clock  SRAM clock  Gate to      Input      Hold cells
                    at SS         at FF       at FF       SRAM, FF/SS  hold, FF   at inputs
==================  ============  ==========  ==========  ===========  =========  ==========
``u_acc``           +518.9 ps     39.4 ps     83.3 ps     43.9/88.9    +40.1 ps   0
``u_bank_a[0]``     +555.9 ps     53.9 ps     97.1 ps     43.3/88.7    +24.4 ps   0
``u_bank_a[1]``     +553.1 ps     53.6 ps     97.3 ps     43.7/89.3    +21.1 ps   0
``u_bank_a[2]``     +577.5 ps     69.1 ps     111.0 ps    41.8/86.0    +17.5 ps   14
``u_bank_a[3]``     +630.8 ps     69.0 ps     110.3 ps    41.3/85.2    +16.5 ps   33
``u_bank_b[0]``     +629.7 ps     67.3 ps     109.8 ps    42.6/86.9    +25.7 ps   10
``u_bank_b[1]``     +629.8 ps     67.9 ps     109.1 ps    41.2/84.8    +19.9 ps   2
``u_bank_b[2]``     +576.2 ps     63.2 ps     105.0 ps    41.8/85.6    +25.4 ps   9
``u_bank_b[3]``     +593.6 ps     61.9 ps     102.2 ps    40.3/83.4    +20.1 ps   5
``u_twiddle``       +630.3 ps     62.9 ps     105.4 ps    42.5/86.9    +23.2 ps   71
==================  ============  ==========  ==========  ===========  =========  ==========

The enables come straight from registers (``bank_enable_q``,
``twiddle_enable_q``, the accumulator's ``enable_q``), so their setup at the
gate is large even though the gate is clocked early. The gate's own delay
into the SRAM's 25 fF clock pin is 40 to 44 ps at FF, which the taps take
up. Seven SRAMs still take hold cells at their inputs, 144 in all against 47
in release 1.1. Release 1.4.1 (below) found the causes and takes them to 8. In scan shift the gates are open (``test_mode``), and
in the ``shift`` mode sign-off times the SRAMs behind them.

Sign-off
--------

The released layout is that of ``make lp`` (routed DEF ``c5e639a7...``).
Its whole run (``lp_whole``, folder ``build/lp/signoff/grasse_prs_lp``, with
``--record``) gives **SIGNOFF PASS**, 29 checks passed, the goals of power
and cell area among them, and ``frozen`` 4 of 4. Coverage is 100% of lines
and 99.65% of branches, mutants 96.7% (29 of 30) and 100% of control (20 of
20); the survivor is release 1.1's, ``word_valid_q`` stuck at 1 in the
result queue's free-space count. The first release run (``lp_release``,
``build/lp/release/grasse_prs_lp``) ran beside the whole run and failed
only its ``record`` check, because ``runs/signoff.csv`` had no row for the
layout yet; every other check passed. Run again after the record was
committed (``lp_release2``, ``build/lp/release/grasse_prs_lp2``, ten
threads, 47 minutes), it gives **SIGNOFF PASS** with the release bars,
30 checks.

==============================  ================  ================  ===========
Figure                          Release 1.1       Release 1.4       Limit
==============================  ================  ================  ===========
Power at TT, workload           75.95 mW          63.89 mW          68.3 mW
Cell area, spares included      8,312 um²         8,152 um²         8,312 um²
Setup at SS                     +55.3 ps          +67.4 ps          0
Hold at FF                      +9.1 ps           +7.4 ps           0
Static IR drop                  1.69%             1.47%             3%
Placed cells                    53,806            50,869            -
SLVT share                      3.3%              2.1%              25%
Port-register offset, SS/FF     -                 10.9/7.7 ps       30 ps
Idle window (flow's analysis)   38.37 mW          6.70 mW           -
==============================  ================  ================  ===========

Power, setup, hold, cell area (8,151.6 um²) and placed cells are
sign-off's figures of ``lp_whole``, and the port-register offset
is ``make GRADE=lp timing TIMING_STAGE=signoff`` on sign-off's parasitics
(sign-off's port skew is 10.8 ps). The power tables by SRAM, by group and by
clock branch, before and after, are in ``runs/lp_power.rst``, generated by
``make runs/lp_power.rst``.
The frozen check passed (ports, pins, pin order, outline). The bench ran
release 1.1's twelve runs in 41 s with 1,316 and 1,587 cycles.

The five worst setup paths at SS are the IFFT's carry chains, as in
release 1.1: ``g_cmul[3]`` ``product_low_q[0]`` to ``sum_real_q[32]``
(+67.3 ps), ``g_cmul[3]`` ``sum_imag_q[1]`` to
``level1_sum13_imag_q[33]`` (+72.4 ps), ``operand_twiddle_q[58]`` to
``g_cmul[2]`` ``product_high_q[95]`` (+72.8 ps), ``level1_diff13_imag_q[0]``
to ``level2_real_q[3][34]`` (+73.1 ps) and ``g_cmul[1]``
``product_low_q[24]`` to ``sum_real_q[32]`` (+73.2 ps). The five worst hold
paths at FF are short register links: a context field to the next
context's (+7.5 ps), ``tap_index_q[7]`` to ``done_pending_q`` (+8.1 ps),
two capture registers of the IFFT (+9.3 and +9.7 ps) and ``divide_valid_q``
to ``irq_status_q[3]`` (+9.6 ps). Reports:
``build/lp/timing/signoff/func_slow.rpt`` and ``func_fast.rpt``.

The idle window is the stretch of the ``workload`` run after its last
result and its last STATUS poll, cycles 79,024 to 81,967 (2,944 cycles,
``OP_END``), the only stretch of 100 cycles or more with no AXI transfer,
RE beat, result, reset or SRAM access; the pass-through moves in it,
because the workload never stops it. ``make idle-power`` simulates the
routed netlist over it and prices it with sign-off's TT parasitics:

=================  ===========  ===========
Group              Release 1.1  Release 1.4
=================  ===========  ===========
SRAMs (Liberty)    29.88 mW     1.29 mW
Clock network      3.51 mW      2.69 mW
Clock gates        0.40 mW      0.42 mW
Flops              3.96 mW      1.71 mW
Other              0.62 mW      0.61 mW
All                38.37 mW     6.70 mW
=================  ===========  ===========

The stated SRAM power (25.0 mW) is not in these figures, since it is a
fixed figure with no activity.

Spare cells
-----------

The spare cells are those of the 1.2 GHz grade, 540 cells in 36 clusters of
15 after global placement (``flow/hooks/spares.tcl``), with one change: the
AXI register file, named in ``::spares_unit_clusters`` by
``flow/hooks/post_global_place_lp.tcl``, gets a cluster at the centroid of
its own registers, in place of the last ranked bin (cluster 21). ECO 2's
RESULT_FULL net ran 187 um on the grade, which had none there. Each cluster's
spare flop (``DFFHQNx1``) has its clock on the core clock and no gate, so
that the tree builder takes it as a sink; the 36 spare flops draw about
0.05 mW of clock power (36 times the 1.4 uW of a flop on the free clock).

Hold cells by class
-------------------

``flow/hold_cells.py`` traces each hold cell to its driver and its sinks and
counts it by class (the netlists of release 1.1 and of ``make lp``):

================  ================  ================  =========  =========
Class             Release 1.1       Low-power (lp)    t1         t3
================  ================  ================  =========  =========
Scan link         1,117 (837)       878 (690)         873        802
SRAM input        47 (47)           144 (144)         85         64
Gate enable       1 (1)             0                 1          1
Input port        1,442 (452)       1,331 (449)       1,402      1,427
Register          558 (386)         519 (400)         736        524
Other             10 (10)           28 (22)           39         25
All               3,175 (1,733)     2,900 (1,705)     3,136      2,843
================  ================  ================  =========  =========

The figures in brackets are chains. The three attempts at the causes:

- **Scan links (run t1).** The first stitch already walks each strip branch
  by branch. Walking each chain again after the tree, with its flops grouped
  by clock net and the groups in bands of 10 ps of arrival from the latest to
  the earliest, relinked 642 scan inputs and left 873 scan-link hold cells.
  A measurement of every link on the tree database of t0 and t1 showed why:
  9,543 of 9,631 links join flops whose clocks arrive within 5 ps of each
  other. The hold cells on scan links come from the flop's own clock to QN
  against its SI hold time, the 8 ps of hold uncertainty and the flow's
  10 ps margin, not from skew. The reorder was taken out again.
- **Input ports (run t1).** Moving a leaf buffer or clock gate up the tree
  where most of its loads take a port, and where it arrives more than 10 ps
  after the mean, found no such driver: the port registers arrived within
  10 ps of the mean by the placement estimate. After routing, the worst of
  them come about 25 ps after the register that the budget counts from, and
  the input's 0 ps hold budget with 8 ps of uncertainty asks about 25 to
  40 ps of delay from each input, which is two to three hold cells. Clocking
  the port registers earlier moves that need to the next stage (for the
  pass-through, stage 1 to stage 2), so it was not pursued further.
- **Hold margin (run t3).** A flow margin of 5 ps in place of 10 gave 2,843
  hold cells (98 more than t0) in 1,464 chains (152 fewer), with fewer cells
  on scan links and registers and more on inputs, and 7 um² less area. Not kept: sign-off's hold at FF was +7.0 ps with the 10 ps margin in
  t0, and the hand-off views need that margin at the top.

The count of release 1.1 differs from the one that ``runs/closure.rst``
gives for run r7 (1,111 scan, 882 input, 1,117 register), whose tracing was
not committed; the table above comes from one script on both netlists.

Runs
----

=====  ================================================  ========  ========  =======  =========  ===========
Run    Change                                            Setup,    Hold,     Cells    Cell       Power
                                                         flow      flow               area       (sign-off)
=====  ================================================  ========  ========  =======  =========  ===========
t0     the patch with SRAM gates, twiddle change and     +8.4 ps   +28.9 ps  51,039   8,156 um²  63.87 mW
       register gates; spares with the AXI cluster
t1     t0 with the scan reorder and port-register taps   +8.5 ps   +28.7 ps  51,394   8,171 um²  -
t2     t0 with the both-edge assertion: t0's DEF, byte   +8.4 ps   +28.9 ps  51,039   8,156 um²  -
       for byte
t3     t0 with a 5 ps flow hold margin                   +3.7 ps   +25.1 ps  51,137   8,149 um²  -
lp     t2 with the context fields as registers of their  +54.6 ps  +28.2 ps  50,879   8,152 um²  63.89 mW
       own context (the released layout)
=====  ================================================  ========  ========  =======  =========  ===========

Setup and hold here are the flow's final estimates. Run t0 was judged by
``signoff run signoff/grasse_prs_lp.toml -D layout=build/lp_t0 --only
slack,electrical,clocks,power,ir,goals,frozen``: setup +38.2 ps at SS, hold
+7.0 ps at FF, 63.87 mW, frozen 4 of 4; its goals check could not read the
bench and area figures, which a partial run does not make. Each layout run
took 1 to 2.5 minutes on four threads; global routing left 1,313 tracks of
overflow in ``make lp`` (1,574 in release 1.0.1), and detailed routing ended
with no violation.

What failed on the way
----------------------

- Sign-off's RTL check could not read the first patch: the context fields
  and drop counters, arrays written element by element under eight and
  twenty-four gated clocks, became a memory that no Liberty file holds
  (``$mem_v2``). The fields are now registers of each context, with the
  arrays as wires, and the check passes.
- The first property, ``enable |-> gate_enable`` at each rising edge, only
  compared a net with its own source. A mutant that cut the enable at the
  gate's pin passed it, and only the bench's data caught it. The property
  now samples both edges: an access seen before a rising edge must show as a
  rising macro clock before the next falling edge.
- One ``--release`` run lost its routing check to the kernel's memory limit
  (five sign-off runs side by side) and was run again.

Release 1.4.1
-------------

Release 1.4.1 lays the low-power layout out again with the SRAM clock gates
reworked for the SRAMs' input hold. The RTL, the patch, the footprint,
floorplan, spares and flow settings are those of release 1.4; only the two
clock-tree hooks (``flow/hooks/pre_cts_lp.tcl``, ``post_cts_lp.tcl``)
changed. The new layout is run ``a2`` (``make lp``, routed DEF
``513fa416...``). The same release adds the result queue property of the
testbench notes and the standby figures below.

Cause
~~~~~

Release 1.4 put 144 hold cells on SRAM inputs, where release 1.1 had 47.
We rebuilt its layout (run ``r14``, DEF ``c5e639a7...``, byte for byte) and
read the SRAM-input hold paths at FF, on sign-off's parasitics of a partial
run (``--only parasitics,slack``, folder ``build/lp_r14/signoff``) and on
the flow's own databases:

- Each gate was an ICGx2. It took 40 to 44 ps into the SRAM's 25 fF clock
  pin at FF; on the twiddle gate an ICGx3 took 34.3 ps, an ICGx4 30.9 ps
  and an ICGx5 29.7 ps (the flow's extraction of ``r14``).
- The tap was chosen for a lead of 25 ps before the mean of the writers'
  clocks. On the placement estimate after the tree, with the hold cells'
  own delay taken out, that left 143 inputs short of the flow's 10 ps hold
  margin, by up to 21 ps, against the SRAMs' 50 ps hold time and 8 ps of
  uncertainty, which is the count that repair then padded. The estimate
  reads 1 to 7 ps less slack at these inputs than the routed extraction.
- The legaliser moved the gates of ``u_acc`` and ``u_twiddle`` 18 and 10 um
  from their clock pins into free sites, which added up to 15 ps of wire.

Attempts
~~~~~~~~

- **a1.** The gate sized up to an ICGx4, and the tap moved up the tree
  until the worst hold slack at the SRAM's inputs, on the placement
  estimate at the fast corner, reaches the flow's 10 ps hold margin.
  Every SRAM met the goal after its taps, yet repair still put 68 hold
  cells on SRAM inputs, 62 of them on ``u_acc``'s write data. Setup repair,
  which runs first, sizes cells and clock gates over the whole block (2,772
  cells in that step, 1,323 of them to another threshold voltage), and it
  moved the writers' clocks by up to 17 ps after the taps were chosen.
  ``u_acc``'s gate was also placed 24 um from its pin by the legaliser.
- **a2.** As a1, with two changes. Each gate gets a free, legal place in
  the row nearest its SRAM's clock pin, against the SRAM's edge, and is kept
  there (FIRM), so that every gate is 2.7 to 2.8 um from its pin. The taps
  are chosen, then setup repair runs alone, the taps are checked again
  (one more move, ``u_bank_a[1]``), and hold repair runs last. Hold cells
  at SRAM inputs: 8 (``u_acc`` 4, ``u_bank_a[0]`` and ``u_bank_b[0]`` 2 each,
  all on ``ce_in``, ``we_in`` or write data), against 47 in release 1.1.
  All hold cells fell from 2,900 to 2,852.

No third attempt was needed. The goal is the flow's margin on the
placement estimate, so each SRAM ends with a lead of 31 to 52 ps at FF on
sign-off's parasitics.

SRAM gate table
~~~~~~~~~~~~~~~

``flow/sram_gates.tcl``, one corner a session, on sign-off's parasitics:
release 1.4 (run ``r14``) and release 1.4.1 (run ``a2``, whole run
``lp141_whole``). The tap level counts the clock buffers between the clock
port and the tree net that feeds the gate's own feed buffer. The lead is the
writers' mean clock arrival less the SRAM's clock arrival. Lead, gate to
SRAM and input hold are at FF; setup into and out of each SRAM at SS.

=====  =================  ======  =====  =======  =======  ========  =====  ========  =========
Run    SRAM               Gate    Tap    Lead     Gate to  Input     Hold   Setup in  Setup out
                          cell    level           SRAM     hold      cells
=====  =================  ======  =====  =======  =======  ========  =====  ========  =========
r14    ``u_acc``          ICGx2   1      56.2 ps  43.9 ps  +40.1 ps  0      +581.9    +689.6
       ``u_bank_a[0]``    ICGx2   1      46.2 ps  43.3 ps  +24.4 ps  0      +534.3    +651.2
       ``u_bank_a[1]``    ICGx2   1      43.6 ps  43.7 ps  +21.1 ps  0      +505.2    +665.2
       ``u_bank_a[2]``    ICGx2   2      29.6 ps  41.8 ps  +17.5 ps  14     +605.8    +646.7
       ``u_bank_a[3]``    ICGx2   2      28.9 ps  41.3 ps  +16.5 ps  33     +607.2    +645.4
       ``u_bank_b[0]``    ICGx2   2      33.0 ps  42.6 ps  +25.7 ps  10     +577.3    +623.7
       ``u_bank_b[1]``    ICGx2   2      34.9 ps  41.2 ps  +19.9 ps  2      +609.5    +629.0
       ``u_bank_b[2]``    ICGx2   2      39.1 ps  41.8 ps  +25.4 ps  9      +604.5    +639.1
       ``u_bank_b[3]``    ICGx2   2      39.3 ps  40.3 ps  +20.1 ps  5      +609.3    +648.4
       ``u_twiddle``      ICGx2   2      33.8 ps  42.5 ps  +23.2 ps  71     +602.1    +649.2
a2     ``u_acc``          ICGx4   2      34.2 ps  31.6 ps  +20.1 ps  4      +610.2    +665.8
       ``u_bank_a[0]``    ICGx4   2      31.2 ps  32.9 ps  +23.3 ps  2      +550.4    +640.0
       ``u_bank_a[1]``    ICGx4   1      52.2 ps  33.1 ps  +29.0 ps  0      +553.3    +693.1
       ``u_bank_a[2]``    ICGx4   2      35.7 ps  31.4 ps  +21.6 ps  0      +619.4    +668.0
       ``u_bank_a[3]``    ICGx4   2      36.7 ps  31.2 ps  +17.4 ps  0      +631.8    +668.5
       ``u_bank_b[0]``    ICGx4   2      40.6 ps  31.3 ps  +21.8 ps  2      +551.5    +652.5
       ``u_bank_b[1]``    ICGx4   2      43.1 ps  30.5 ps  +25.4 ps  0      +591.1    +658.5
       ``u_bank_b[2]``    ICGx4   2      46.6 ps  29.4 ps  +22.2 ps  0      +588.9    +668.1
       ``u_bank_b[3]``    ICGx4   2      46.1 ps  29.1 ps  +21.0 ps  0      +586.3    +669.2
       ``u_twiddle``      ICGx4   2      44.7 ps  29.4 ps  +24.4 ps  0      +611.1    +679.7
=====  =================  ======  =====  =======  =======  ========  =====  ========  =========


Setup is in ps. The input hold is after the hold cells. The earlier SRAM
clocks cost setup into the SRAMs nothing that matters (at least +505 ps
before and +550 ps after) and leave setup out of them at +623 ps or more.
The enables' setup at each gate stays large (+558.9 ps or more at SS).

Runs
~~~~

=====  ==========================================  ========  =======  ==========  ========  =========  ===========
Run    Change                                      Setup,    Hold,    SRAM-input  All hold  Cell area  Power
                                                   SS        FF       hold cells  cells                (TT)
=====  ==========================================  ========  =======  ==========  ========  =========  ===========
r14    release 1.4 rebuilt                         +67.4 ps  +7.4 ps  144         2,900     8,152 um²  63.89 mW
a1     ICGx4, taps by the SRAM inputs' hold        -         -        68          2,929     -          -
a2     a1, gates held at their pins, taps checked  +60.7 ps  +9.5 ps  8           2,852     8,166 um²  63.96 mW
       again after setup repair (released)
=====  ==========================================  ========  =======  ==========  ========  =========  ===========

The figures of ``r14`` are those of ``lp_whole`` (release 1.4), whose DEF
is the same. Run ``a1`` was replaced by ``a2`` before sign-off judged it,
so it has no sign-off figures; its hold cells were counted on its routed
netlist by ``flow/hold_cells.py``. The figures of ``a2`` are those of its
whole run, ``lp141_whole``.

Standby power
~~~~~~~~~~~~~

The idle window of the workload still carries pass-through traffic, because
the workload never stops it. ``make -f flow/idle_power.mk standby-power``
(release 1.1) and ``standby-power-lp`` (this layout) therefore run an own
bench, ``flow/idle/standby_tb.sv``, on the routed netlist: both resets, then
the firmware boot of the integration notes over AXI (``CONTROL``, the 256
twiddle words, the resource table that the workload leaves, every interrupt
enable, 791 writes), 26 reads compared with the model, 256 cycles to settle,
and then 2,944 cycles (the idle window's length) with the clock and
``aclken`` running and every other port still: no RE beat, no pass-through
beat, no AXI transfer, ``res_ready`` high, no reset or test control. The
bench fails if any port group moves in the window, and
``standby-power-faults`` sees it fail on one beat of pass-through, RE, AXI
read and ``res_ready``, and on a wrong read-back. The window is priced at TT
by ``flow/idle_power.tcl`` with sign-off's parasitics of a run of the
parasitics check alone on the same DEF (``build/standby/signoff_eco1`` and
``signoff_lp``):

=================  ============  ============  ============  ============
Group              Release 1.1   Release 1.1   1.4.1         1.4.1
                   standby       idle window   standby       idle window
=================  ============  ============  ============  ============
SRAMs (Liberty)    29.88 mW      29.88 mW      1.29 mW       1.29 mW
Clock network      3.51 mW       3.51 mW       2.69 mW       2.69 mW
Clock gates        0.40 mW       0.40 mW       0.42 mW       0.42 mW
Flops              3.82 mW       3.96 mW       1.57 mW       1.71 mW
Other              0.08 mW       0.62 mW       0.08 mW       0.61 mW
All                37.68 mW      38.37 mW      6.04 mW       6.71 mW
=================  ============  ============  ============  ============

Folders: ``build/standby/eco1``, ``build/standby/lp`` and, for the idle
window on the same parasitics, ``build/standby/idle_eco1`` and
``idle_lp``. The pass-through accounts for the difference (0.69 and
0.67 mW). The simulation has no delays (no glitch power) and two states, so
an X inside the design is not seen; the stated 25.0 mW of the SRAMs is left
out, as for the idle window.

Gate-enable mutants
~~~~~~~~~~~~~~~~~~~

``make lp-gate-mutants`` on the final patch (``build/lp/tests/gate_mutants.txt``,
44 mutants and the unchanged copy, 37 minutes, two side by side) replaces
the table of release 1.4, which ran before the patch's last two changes.
Each mutant runs release 1.1's twelve bench runs on its own copy:

=================================  ==========  ======================
Mutant                             Class       Bench verdict
=================================  ==========  ======================
``bank.stuck_0``                   cut short   killed, 12 of 12 runs
``bank.stuck_1``                   held open   survived
``bank.and_address_0``             cut short   killed, 12 of 12 runs
``bank.and_address_7``             cut short   killed, 12 of 12 runs
``bank.reads_only``                cut short   killed, 12 of 12 runs
``bank.writes_only``               cut short   killed, 12 of 12 runs
``bank.or_write``                  held open   survived
``bank.or_address_0``              held open   survived
``bank.test_inverted``             held open   survived
``bank.pin_address_0``             cut short   killed, 12 of 12 runs
``wide.stuck_0``                   cut short   killed, 12 of 12 runs
``wide.stuck_1``                   held open   survived
``wide.and_address_0``             cut short   killed, 12 of 12 runs
``wide.and_address_7``             cut short   killed, 12 of 12 runs
``wide.reads_only``                cut short   killed, 12 of 12 runs
``wide.writes_only``               cut short   killed, 12 of 12 runs
``wide.or_write``                  held open   survived
``wide.or_address_0``              held open   survived
``wide.test_inverted``             held open   survived
``wide.pin_address_0``             cut short   killed, 12 of 12 runs
``twiddle.read_every_issue``       held open   survived
``twiddle.held_never_set``         held open   survived
``twiddle.held_kept_on_load``      cut short   survived
``twiddle.capture_every_read``     other       survived
``twiddle.compare_inverted``       cut short   killed, 12 of 12 runs
``twiddle.compare_without_bit_7``  cut short   survived
``twiddle.compare_without_bit_0``  cut short   killed, 10 of 12 runs
``twiddle.enable_without_load``    cut short   killed, 12 of 12 runs
``register.start_stuck_0``         cut short   killed, 12 of 12 runs
``register.start_stuck_1``         held open   killed, 5 of 12 runs
``register.pending_stuck_0``       cut short   killed, 11 of 12 runs
``register.pending_stuck_1``       held open   survived
``register.issue_stuck_0``         cut short   killed, 12 of 12 runs
``register.issue_stuck_1``         held open   survived
``register.address_stuck_0``       cut short   killed, 12 of 12 runs
``register.address_stuck_1``       held open   survived
``register.load_stuck_0``          cut short   killed, 12 of 12 runs
``register.load_stuck_1``          held open   survived
``register.allocate_stuck_0``      cut short   killed, 12 of 12 runs
``register.allocate_stuck_1``      held open   killed, 12 of 12 runs
``register.update_stuck_0``        cut short   killed, 12 of 12 runs
``register.update_stuck_1``        held open   killed, 7 of 12 runs
``register.count_without_reset``   cut short   killed, 1 of 12 runs
``register.count_stuck_1``         held open   killed, 9 of 12 runs
=================================  ==========  ======================

Every mutant that cuts an SRAM enable short is killed by all twelve runs,
and the wrapper's assertion fires in each. The two that cut the twiddle
read short and survive the bench (``twiddle.held_kept_on_load`` and
``twiddle.compare_without_bit_7``) are killed by ``make
lp-twiddle-tests``, run again on the final patch: its three directed cases
fail them, and the unchanged copy passes. The target itself exits with a
failure while those two survive the bench, by design. The survivors that
hold a gate open longer cost power, not function, with their reasons in the
table file: the SRAM gates stuck open or opened by an address bit, the
inverted test enable (``test_mode`` is low in every run), the twiddle read
on every issue, and the issue, address and load gates stuck open, whose
registers are read only behind a valid bit or an enable.
``register.pending_stuck_1`` is not proved harmless, only seen to be, and
``twiddle.capture_every_read`` reloads a word that the stopped macro clock
holds.

Sign-off of release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The released layout of release 1.4.1 is that of ``make lp`` (run ``a2``,
routed DEF ``513fa416...``). Its whole run (``lp141_whole``, folder
``build/lp/signoff/grasse_prs_lp``, with ``--record``, three threads beside
four other whole runs) gives **SIGNOFF PASS**, 29 checks passed, the goals
of power and cell area among them, and ``frozen`` 4 of 4 against release
1.1's DEF. Setup at SS is +60.7 ps, hold at FF +9.5 ps, power 63.96 mW,
cell area 8,166.2 um², static drop 1.47% (10.3 mV), port skew 12.6 ps,
50,968 placed cells. Coverage is 100% of lines (1,253) and 99.65% of
branches (576 of 578), mutants 96.7% (29 of 30) and 100% of control
(20 of 20), with mutant 9 of the result queue the survivor as before.
Gate-level runs: 24 of 24 items. With the release bars (``lp141_release``, folder
``build/lp/release/grasse_prs_lp``, on the committed record) it gives
**SIGNOFF PASS**, 30 checks passed.

The own checks ran with ``GRADE=lp`` on the routed layout: scan shift
through 16 chains of 631 to 632 flops (10,110 in all), the four-state reset
check (control outputs known 200 cycles after reset), input hold on
sign-off's parasitics (worst +8.9 ps, FF, no driver), clock gating (665
gates, 92.0% of flops), the spare check and ``scripts/check_floorplan.py``
at the routed stage (60 of 60). The first partial run of ``a2``
(``--only`` the layout and timing checks, folder ``build/lp_checks/a2``)
gave the same figures; its goals check could not read the bench figures,
which a partial run does not make.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- a1 kept 68 hold cells at SRAM inputs although every SRAM met its goal
  when its taps were chosen: setup repair moved the writers' clocks
  afterwards, and the legaliser had placed ``u_acc``'s gate 24 um from its
  pin.
- The result queue property was first listed in ``design.json``. Sign-off's
  design check then failed on every configuration ("the bench reaches
  inside the design", at the bind), so the first whole runs were stopped
  and the property runs as ``make queue-space`` instead (testbench notes,
  Result queue property). Mutant 9 still survives sign-off's mutants
  check.
