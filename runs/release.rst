Release records
===============

Release 1.3
-----------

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

Release 1.2 adds the 1.2 GHz grade, ``signoff/grasse_prs_1200.toml``:
SIGNOFF PASS on the whole run (``g1200_whole``, 29 checks, recorded) and
with the release bars (``g1200_release``, 30 checks). Its record is
``runs/grade1200.rst``. Release 1.1 gave SIGNOFF PASS again with the release
bars (``rel12_eco1_release``, 30 checks) and whole (``rel12_eco1_whole``,
30 checks), and release 1.0.1 whole (``rel12_101_whole``, 29 checks), each on
its routed DEF rebuilt byte for byte.

Release 1.1
-----------

Release 1.1 is ECO 1 on the layout of release 1.0.1, signed off with
``signoff/grasse_prs_eco1.toml``: SIGNOFF PASS on the whole run
(``eco1_whole``, 29 checks) and with the release bars (``eco1_release``, 30
checks). Its record, with the edit list, the frozen figures and the timing
before and after, is ``runs/eco1.rst``. Release 1.0.1 below still signs off
with its own configuration (run ``rel11_base``, 29 checks).

Release 1.0.1
-------------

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
