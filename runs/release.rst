Release 1.0
===========

Release 1.0 is built from commit ``6ff3e55``. The commits after it change
only documents and tool notes. A fresh clone of that commit, with an empty
build folder, ran::

  make signoff THREADS=6 SIGNOFF_JOBS=6     # flow to GDS, sign-off, own checks, views
  make release SIGNOFF_JOBS=8               # sign-off with the release bars

The routed DEF of the clone is byte for byte that of run r7, and so are the
sign-off figures, so every figure of r7 stands for the release.

make signoff
------------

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
------------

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
----------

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
-----------------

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
