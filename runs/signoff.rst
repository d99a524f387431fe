Sign-off runs
=============

The whole sign-off ran twice on the routed layout, both times in the func and
shift modes at SS, TT and FF with parasitics that it extracted itself, eight
jobs. In between, ``--only slack,electrical,clocks,structure`` judged the
fixed layout. The layouts r4 and r5 and the flow changes between them are
described in Layout runs: placement to GDS.

First run, layout r4
--------------------

::

  FAIL  structure    6 of 7 items passed, 44 s
          fail listed: 7 [[allow]] names that match no finding: constant_output s_axi_bresp[0], ...
  FAIL  electrical   7 of 13 items passed, 268 s
          fail slew/func/SS: 722 pins over; worst u_ifft.u_datapath.g_cmul[3].u_cmul.sum_real_q[30]$_DFFE_PP_/SE 0.9132 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 269 s
  FAIL  clocks       14 of 16 items passed, 713 s
          slew/func/TT: 100.35 ps (at most 60), u_ifft.bank_enable_q[0]$_DFF_P_/CLK; 5 of 10107 pins over
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL grasse_prs (not signed off): 25 passed; failed: structure, clocks, electrical, record

Causes and fixes:

- structure: synthesis keeps every register, so the reserved result bits
  (``res_data[46:42]``) and bit 0 of the AXI responses come from registers
  that never leave zero, and the netlist has no constant output there. The
  ``constant_output`` entries matched nothing and were removed. The
  ``unread_input`` entry for address bits 1:0 is needed and stays.
- electrical: the ``SE`` pins of the dont-touch slice registers, fixed in the
  flow with buffers of their own.
- clocks: three banks on one clock leaf, fixed with a buffer for each SRAM.
- record: there was no row in ``runs/signoff.csv``. The second run wrote it
  with ``--record``.

Between layouts, layout r5
--------------------------

::

  PASS  structure    7 of 7 items passed, 25 s
  PASS  electrical   13 of 13 items passed, 138 s
  PASS  slack        36 of 36 items passed, 138 s
  PASS  clocks       16 of 16 items passed, 497 s
  SIGNOFF PARTIAL grasse_prs (not signed off): 4 passed

Second run, layout r5
---------------------

::

  PASS  drc          3 of 3 items passed
          note: the deck ran on 59 of the die's 294 windows; --seed draws others
          note: 77164 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 1242 s
  PASS  mutants      2 of 2 items passed, 1276 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS grasse_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========  ==========
Figure                      func        shift
==========================  ==========  ==========
setup slack at SS           38.8 ps     2,084 ps
setup slack at TT           222.6 ps    2,196 ps
setup slack at FF           263.6 ps    2,254 ps
hold slack at SS            15.8 ps     15.8 ps
hold slack at TT            11.0 ps     11.0 ps
hold slack at FF            6.0 ps      6.0 ps
==========================  ==========  ==========

======================  ==========================================
Figure                  Value
======================  ==========================================
placed cells            57,373 (47,413 logic cells synthesized)
cell area               8,658 um² in a core of 23,731 um², 60.7%
wire                    509,000 um, 620,134 vias, no router marker
clock                   latency 198 ps, skew 27.8 ps, slew 25 ps at TT
port registers          within 11.5 ps of the mean clock arrival
power at TT             76.5 mW, of which 55.2 mW the SRAMs' stated share
IR drop                 12.1 mV (1.72%) against 3%, at bank B 2
======================  ==========================================

The drop is fed only at the strap ends of the M8 and M9 mesh at the die
edges, where the parent grid joins it (116 points for each rail, written by
``make power-sources`` from this layout's DEF). A source on every strap would
show less drop than the block will see.

Left unjudged
-------------

- drc ran on 59 of 294 windows, as it does for a die of this size.
- The SRAMs have a typical timing view only, so paths through them are
  estimates, and their power is the figure stated in the configuration.
- Equivalence compared the functional mode only (``scan_en = 0``,
  ``test_mode = 0``), and 754 of 31,308 compare points of the rtl check rest
  on random cycles, not on a proof.
- Two mutants survive (result queue space count, scheduler drop counter),
  which the bench has to catch.

Own checks
----------

The project's own scripts cover what sign-off does not measure. Each was
seen to fail once on a bad input.

=======================  ===========================================  ==========================================
Check                    Result on run r5 (or the placed netlist)     Bad input that failed it
=======================  ===========================================  ==========================================
scan shift, every chain  PASS: 16 chains of 631 to 632 flops, 10,107  a chain with one SI tied low; a wrong
                         flops (placed netlist)                       expected length
four-state reset check   PASS with seeds 1 to 3                       either reset left out
floorplan and scan       PASS on the routed DEF: outline 1.600:1,     a flipped twiddle RAM and a moved slice
check                    53% starting utilization, macro places and   register; a cut chain; a chain link with
                         orientations, pin sides, slices on their     an odd number of inverters
                         sites, 16 chains, M2 to M7 signals, 5.5%
                         SLVT
placed checks in CI      PASS: no unconstrained endpoint, no          an SDC with a misspelt port; a missing
                         unmatched SDC name, legal macros, every      output delay; overlapping banks; an SRAM
                         supply pin connected                         with its VDD pin cut
=======================  ===========================================  ==========================================

The scan shift is zero-delay and checks shifting only, not capture. The
four-state check holds the inputs idle after reset.

Layouts r6 and r7
-----------------

The whole sign-off ran on r6 (all checks but the record passed) and, with
``--record``, on r7 (SIGNOFF PASS). Both runs and the changes between them
are in Closure on the 1.6:1 die (``runs/closure.rst``).

Release 1.0.1, layout r7
------------------------

With the bench of 1.0.1 the first whole run on r7 failed one item::

  FAIL  gatesim      23 of 24 items passed, 2759 s
          fail final/test=low_bits: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
  SIGNOFF FAIL grasse_prs (not signed off): 28 passed; failed: gatesim

``low_bits`` now drives 2,048 drops of one entry, 1.2 million cycles, and on
the routed netlist it needs about 25 minutes. The configuration sets
``patience = 2``, and the whole run and the release run then passed
(``runs/release.rst``). Power at TT moved from 75.82 to 75.95 mW with the
1,024-RE workload, within the record's 2%.
