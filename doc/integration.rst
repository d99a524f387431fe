grasse_prs integration notes
============================

These notes are for the team that places grasse_prs in the modem, and
describe release 1.0 (run r7, signed off) and, in a section of their own,
the 1.2 GHz grade of releases 1.2 and 1.3. The ports and registers are in
``doc/interface.rst``.

Layouts and revisions
---------------------

Firmware tells the layouts apart by ``INFO.REVISION`` (bits 15:12).

=======  ======================================  ==========  ========  ====================
Release  Layout                                  Core clock  REVISION  ``STATUS[2]``
=======  ======================================  ==========  ========  ====================
1.0.1    run r7                                  941 ps      0         0
1.1      ECO 1 on run r7 (released)              941 ps      1         0
1.2      the 1.2 GHz grade, run a1               833 ps      1         0
1.3      ECO 2 on the 1.2 GHz grade              833 ps      2         RESULT_FULL
1.4      the low-power layout                    941 ps      1         0
1.4.1    the low-power layout, laid out again    941 ps      1         0
1.5      the derivative grasse_prs_m64, two      941 ps      1         0
         256x64 SRAMs for each 256x128
1.5.1    the derivative, signed off              941 ps      1         0
1.6      ECO 3 on 1.4.1 (released)               941 ps      1         0
1.6      ECO 3 on 1.3 (released)                 833 ps      2         RESULT_FULL
1.6      ECO 3 on 1.5.1 (released)               941 ps      1         0
=======  ======================================  ==========  ========  ====================

The released layouts are those of release 1.6: ECO 3 on release 1.4.1 at
1.0625 GHz, on release 1.3 at 1.2 GHz and, for a memory library without a
256x128 SRAM, on the derivative of release 1.5.1 (below). ECO 3 mends the
RE intake (the specification, Evaluation and RE intake): ``re_ready`` is
last high at T+5 after the ``DOORBELL`` write handshake, and every beat
taken while it is high is matched against the contexts as they stood. ECO 3
leaves ``INFO.REVISION`` as it was, so firmware cannot tell a release 1.6
layout from the one it replaces. Its views are in ``build/lp_eco3/views``,
``build/1200_eco3/views`` and ``build/m64_eco3/views``. Releases 1.4 and 1.4.1 have the function of release 1.1, bit
for bit at the ports, ``INFO`` included, with less power, and replace it;
release 1.4.1 differs from 1.4 only in its layout. All have the die,
ports, pin positions and pin order of release 1.1, so one footprint serves
any of them.

Clock and enable
----------------

- One clock, ``clk``, enters the macro at the north edge at x 103.068 um. The
  macro is closed at 941 ps at SS, 0.63 V, 100 C, with hold also checked at
  FF.
- ``aclken`` must be high in every other ``clk`` cycle, in the cycle whose
  closing edge is to be an AXI clock edge. Inside the macro it opens the gate
  that makes ``axi_clk``, so the AXI4-Lite ports and ``irq`` are timed
  against the rising edges of ``clk`` at which ``aclken`` was high in the
  cycle before. The AXI master must be clocked by the same edges, that is by
  ``clk`` with the same enable.
- ``aclken`` may also be held low for longer. The AXI domain then stops, and
  the core still takes every AXI request exactly once.

Resets
------

- ``rst_n`` and ``s_axi_aresetn`` are synchronous, active low and
  independent. Each must be low for at least two cycles of its own clock
  (for ``s_axi_aresetn``, two AXI edges).
- During a core reset the RE stream and the result port stall, AXI accesses
  that need the core return SLVERR, and the pass-through keeps running.
- During an AXI reset the AXI ports show no ready or valid and ``irq`` is
  low. The core finishes the occasions that it has already scheduled.

At start-up, ``clk`` runs with ``aclken`` high in every other cycle while
both resets are held low, for at least two cycles of ``clk`` and two AXI
edges. Each reset is registered once, so it takes effect, and ends, one
cycle of its clock late. They may be released in either order. Until
``rst_n`` is released, AXI accesses that need the core complete with
SLVERR. The twiddle RAM is then loaded over AXI before the first doorbell
(Firmware sequence), because no reset clears or fills it.

Pins
----

The pins below are read from the hand-off abstract by ``make pin-table``.
Every signal pin is a single shape on the die edge.

.. include:: pins.rst

Port timing
-----------

Port budgets are the outside share of the cycle, counted from the mean
clock arrival at the macro's registers. Every port is registered at the
macro's edge, so the inside share is one register with its input or output
wiring.

==================  ======  =====================
Interface           Budget  Clock
==================  ======  =====================
RE intake           400 ps  ``clk``, both ways
Pass-through        470 ps  ``clk``, both ways
Result port         380 ps  ``clk``, both ways
AXI4-Lite, ``irq``  900 ps  ``axi_clk``, both ways
Other inputs        470 ps  ``clk``
==================  ======  =====================

The timing was derived with ``BUFx2_ASAP7_75t_L`` driving every input and
5 fF on every output. The port registers are balanced within 30 ps of the
mean clock arrival (10.4 ps in run r7).

Every input has a minimum delay of 0 at the mean clock arrival. Because the
modem's drivers are not known, input hold is closed inside the macro both
with the stated driver and with an ideal input transition, in both modes at
SS, TT and FF (``make input-hold``). In run r7 the worst case is +11.9 ps,
ideal transition at TT, so no input needs a hold buffer at the integrating
level, whatever drives it.

Firmware sequence
-----------------

1. Read ``INFO``. ``REVISION`` (bits 15:12) gives the layout (table above).
   From revision 1 on a MISSED result word sets no ``IRQ_STATUS.RESULT``,
   so a handler that serves every revision takes missed occasions from
   ``IRQ_STATUS.MISS`` and ``MISS_COUNT``. From revision 2 on
   ``STATUS.RESULT_FULL`` shows that the result queue is full, so that a
   ``DROP`` seen with it set comes from result backpressure (grasse_prs
   interface, Registers).
2. Write ``CONTROL.NUMEROLOGY``.
3. Load the 256 twiddle words: ``TW_INDEX = 0``, then ``TW_DATA0``,
   ``TW_DATA1``, ``TW_DATA2`` for each word.
4. Write words 1 to 3 of each resource entry, then word 0 with VALID set.
5. Set ``IRQ_ENABLE``.
6. At the start of every slot, write ``DOORBELL`` with the slot number. Wait
   for ``IRQ_STATUS.EVAL_DONE`` before changing the table.

The demodulator sends each scheduled resource's REs with the tag of
``doc/specification.rst`` (RE intake) and sets FIRST on the first beat of
every symbol.

Power
-----

The macro has one supply pair, VDD and VSS, on a mesh of 1.6 um straps on M8
(horizontal) and M9 (vertical) that carries nothing else. Every strap is a
pin of the abstract, open along its whole length. The power plan joins the
modem's grid at the strap ends on the die edges (116 points for VDD and 118
for VSS), and sign-off's static analysis is fed there. The drop inside the
macro is held to 3% of the supply, as the specification asks. That limit is
the macro's share; the modem's own grid down to the macro's edge must fit
its drop on top of it, since the two add.

Sign-off's figures for release 1.0 (run r7), at TT with the activity of the
sustained workload:

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Total power                        75.8 mW
SRAMs                              55.2 mW (estimate)
Static drop, VDD and VSS           1.68% (11.8 mV), at bank B 2's supply pin
=================================  ==========================================

The released layouts of release 1.6 gate each SRAM's clock with its
access (the 1.2 GHz grade does not) and most wide register groups with
their enables. Sign-off's figures, at TT, with the activity of the
sustained workload (whole runs ``lp_eco3_whole``, ``1200_eco3_whole``,
``m64_eco3_whole`` and, for release 1.1, ``rel161_eco1_whole``); for the
idle window, of its quietest stretch (cycles 79,024 to 81,967 of the
``workload`` run: no AXI transfer, RE beat or result, the pass-through
still moving); and for standby, of an own bench that boots the block and
then holds every port still for 2,944 cycles:

==================================  ===========  ============  ============  ============
Figure                              Release 1.1  lp_eco3       1200_eco3     m64_eco3
==================================  ===========  ============  ============  ============
Core clock                          941 ps       941 ps        833 ps        941 ps
Total power, workload               75.95 mW     64.24 mW      86.35 mW      68.75 mW
SRAMs (stated figures included)     55.22 mW     46.02 mW      62.58 mW      50.47 mW
Clock                               4.76 mW      4.26 mW       5.54 mW       4.23 mW
Sequential cells                    8.51 mW      6.43 mW       9.62 mW       6.48 mW
Leakage                             1.39 mW      1.37 mW       1.38 mW       1.64 mW
Idle window, from the flow's        38.37 mW     6.80 mW       43.20 mW      7.04 mW
analysis (SRAM Liberty only)
Standby, no traffic, from the       37.68 mW     6.15 mW       42.49 mW      6.36 mW
flow's analysis (SRAM Liberty
only)
Static drop, VDD and VSS            1.69%        1.51%         1.92%         1.49%
==================================  ===========  ============  ============  ============

The stated SRAM figures are 25.0 mW (2.0 mW for each 256x32 and 4.5 mW for
each 256x128) and, on the derivative, 27.3 mW (2.83 mW for each 256x64
half). The idle and standby figures come from ``make idle-power`` and
``make -f flow/idle_power.mk standby-power`` for release 1.1 and from
``idle-power-lp-eco3``, ``standby-power-lp-eco3`` and the like for the
others; both price a gate-level simulation of their window with the TT
parasitics of a sign-off run (``flow/idle_power.tcl``). The standby bench
boots the block over AXI as firmware would (``CONTROL``, the twiddle
table, the resource table, the interrupt enables), then leaves the clock
and ``aclken`` running with no RE beat, pass-through beat, AXI transfer or
result, and fails if any port moves. The pass-through's traffic makes the
difference between the idle window and standby (0.65 to 0.70 mW), because
the pass-through's 512 flops load in every cycle of the idle window. Both
leave out the stated SRAM figures, because they are fixed with no activity.
With its SRAM clocks stopped, an idle ``lp_eco3`` draws the SRAMs' leakage
(1.29 mW) and no clock-pin power, where the ungated layouts draw 28.6 mW
(release 1.1) and 32.3 mW (``1200_eco3``, at 833 ps) in them.

The SRAM share is an estimate and a pessimistic one. Sign-off adds the
figures that the specification states for the analysis (2.0 mW for each
256x32 and 4.5 mW for each 256x128, 25.0 mW in all) to the power that the
SRAMs' typical Liberty gives of itself, about 30.2 mW more. The
specification's assumption is the 25.0 mW alone, so the drop above is
higher than that assumption gives.

Routing over the macro
----------------------

The abstract obstructs M1 to M9 over the whole die, apart from the pin
shapes, so the modem routes no signal over the macro. Signal pins are on M4
to M6 at the die edges (see Pins), the macro's own signals use M2 to M7, and
M8 and M9 carry its supply mesh, which the modem's grid may join along any
strap. Where the modem's grid runs M8 or M9 straps of its own across the
macro, they must line up with the macro's straps of the same net.

SRAM figures that are estimates
-------------------------------

The SRAMs (eight ``fakeram7_256x32`` and two ``fakeram_256x128``) have a
typical timing and power view only. Every path through them and their power
are estimates:

- Their timing is taken from the typical view at every corner, with a 10%
  derate (5% on the cells).
- Their hold time is the view's 50 ps on every input. The flow clocks each
  SRAM 25 to 50 ps ahead of the registers that write it, to meet it.
- Their power is the view's own plus the stated figures, as above.

Size
----

The statement of work estimated about 50,000 placed cells. The measured
figure at ``NUM_ENTRIES = 24`` (run r7) is 53,804 standard cells, plus 4,377
taps and the ten SRAMs, and this is the corrected planned size. The design
was neither padded nor cut to move it.

=====================================  ======
Cells of run r7                        Count
=====================================  ======
Logic (inverters included)             37,395
Flops (scan)                           10,107
Clock gates                            571
Tie cells                              41
Buffers and delay cells: hold          3,175
Buffers: setup repair                  1,331
Buffers: ports                         576
Buffers: clock tree                    357
Buffers: SRAM clocks                   20
Buffers: scan enable and chain tails   200
Buffers: slew and capacitance          31
Placed cells                           53,804
Taps                                   4,377
=====================================  ======

Synthesis gives 47,561 cells. Placement adds the port buffers, and repair,
the clock tree and the scan stitch add the other buffers. Scan itself adds
no cells, because each flop is replaced by its scan twin.

Scan
----

Every flop except the SRAMs' is scanned in 16 chains, with heads on
``scan_in`` and tails on ``scan_out`` at the north edge. In the shift mode
``test_mode`` and ``scan_en`` are both high and ``clk`` runs at up to
200 MHz. The chains are stitched by placement, and the scan cell's output is
inverted, so the order and polarity of every chain are written out by the
flow with the netlist (``grasse_prs_scan.txt`` in the views).

================  =====  ===================================
Chains            Flops  ``scan_out`` after that many shifts
================  =====  ===================================
0, 3, 6, 9, 12    631    complement of ``scan_in``
the other eleven  632    ``scan_in``
================  =====  ===================================

Chains 8 and 9 also have inverter pairs on some links, which the file lists
stage by stage.

The 1.2 GHz grade
-----------------

The grade ``grasse_prs_1200`` is the function of release 1.1 laid out anew
for an 833 ps core clock, as a drop-in: its die, ports, pin positions and
pin order are those of release 1.1 (sign-off's ``frozen`` check against the
routed DEF of 1.1). Everything in these notes holds for it, with the
figures below in place of those of the 1.0625 GHz grade. The record is
``runs/grade1200.rst``.

- Clocks: ``clk`` at 833 ps, ``axi_clk`` at 1,666 ps (``clk`` with
  ``aclken`` as before), and scan shift at 5.0 ns. Uncertainty is 28 ps
  for setup and 8 ps for hold, and the derate 5% (10% on the SRAMs).
- Port budgets keep their share of the period:

  ==================  ======  =====================
  Interface           Budget  Clock
  ==================  ======  =====================
  RE intake           355 ps  ``clk``, both ways
  Pass-through        417 ps  ``clk``, both ways
  Result port         337 ps  ``clk``, both ways
  AXI4-Lite, ``irq``  797 ps  ``axi_clk``, both ways
  Other inputs        417 ps  ``clk``
  ==================  ======  =====================

- Sign-off timing of the grade's layout (whole run ``g1200_whole``):
  setup +55.9 ps at SS and hold +9.0 ps at FF. The port registers lie
  within 9.7 ps of the mean clock arrival at SS (limit 30 ps), and input
  hold holds with the stated driver and with an ideal transition, worst
  +13.5 ps at FF (``make g1200-input-hold``).
- Power at TT with the activity of the sustained workload, and static drop:

  =================================  ====================  ====================
  Figure                             1.0625 GHz (1.1)      1.2 GHz
  =================================  ====================  ====================
  Total power                        75.95 mW              86.54 mW
  SRAMs (estimate)                   55.2 mW               62.6 mW
  Standard cells                     20.7 mW               24.0 mW
  of which leakage                   0.10 mW               0.13 mW
  Static drop, VDD                   1.69% (11.8 mV)       1.92% (13.4 mV)
  =================================  ====================  ====================

  The SRAM figures are Liberty's own plus the stated figures for the
  analysis, which the grade scales with the clock (2.3 mW for each 256x32
  and 5.1 mW for each 256x128, 28.6 mW in all).
- The bench figures are those of release 1.1: at most 1,316 cycles a
  symbol and 1,587 of latency, against 1,600 each. At 833 ps a symbol
  then takes at most 1.10 us.

Spare cells
~~~~~~~~~~~

The grade carries 540 spare cells for later metal-only ECOs, about 1% of
its 54,242 placed cells, in 36 clusters of 15: two ``INVx2``, one
``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AND2x2``,
``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``NAND3x1`` and ``XOR2x1``, one
``DFFHQNx1`` and the ``TIELOx1`` that holds every gate input of its
cluster low. All are LVT, and their outputs are open. The gates and ties
are dont_touch in the database. The spare flops are not: their clock pins
are on ``clk`` and the tree builder balanced them as sinks, so a spare flop
can take a register's place on the ungated clock. They are not in a scan
chain.

The clusters stand where the logic is: the core is cut into 9 x 5 bins,
and each of the 36 bins with the most placed cells has one at the centroid
of its cells (``flow/hooks/spares.tcl``, after global placement; detailed
placement then made them legal). By the unit with the most registers in
each bin: resource table 8, IFFT control 7, scheduler 6, intake 5, IFFT
datapath 4, power accumulator 2, pass-through 2, result queue 1 and peak
detect 1. ``doc/images/units_1200.png`` marks them in green. Their boxes
on the routed layout (``make g1200-spares``, from the routed DEF):

========  ==============  ==============  ================  =====
Cluster   x (um)          y (um)          Unit of its bin   Cells
========  ==============  ==============  ================  =====
spare_00  8.5 to 9.3      11.9 to 14.0    u_passthrough     15
spare_01  8.3 to 11.4     45.9 to 46.7    u_intake          15
spare_02  8.8 to 10.6     58.9 to 59.7    u_intake          15
spare_03  10.7 to 13.2    89.9 to 91.0    u_resource_table  15
spare_04  12.0 to 14.7    110.2 to 111.2  u_resource_table  15
spare_05  34.0 to 36.2    43.2 to 44.0    u_intake          15
spare_06  32.9 to 36.3    91.0 to 91.8    u_resource_table  15
spare_07  32.8 to 35.3    111.0 to 111.8  u_resource_table  15
spare_08  62.4 to 64.8    41.6 to 43.2    u_intake          15
spare_09  62.4 to 64.8    66.2 to 67.0    u_intake          15
spare_10  57.9 to 60.6    91.0 to 92.1    u_resource_table  15
spare_11  55.0 to 57.7    111.8 to 112.6  u_resource_table  15
spare_12  83.5 to 86.5    21.9 to 22.4    datapath          15
spare_13  83.3 to 86.0    40.0 to 40.8    u_ifft            15
spare_14  83.3 to 86.5    59.1 to 59.9    u_ifft            15
spare_15  80.4 to 82.6    91.8 to 92.9    u_resource_table  15
spare_16  76.6 to 79.3    110.4 to 111.0  u_resource_table  15
spare_17  99.9 to 102.3   16.5 to 17.3    datapath          15
spare_18  98.5 to 102.4   40.0 to 41.0    u_ifft            15
spare_19  99.0 to 102.0   64.5 to 65.1    u_ifft            15
spare_20  99.7 to 103.0   87.5 to 88.0    u_ifft            15
spare_21  98.8 to 101.1   112.0 to 112.6  u_scheduler       15
spare_22  119.6 to 122.3  17.0 to 18.1    u_ifft            15
spare_23  120.4 to 125.9  32.4 to 41.3    datapath          15
spare_24  120.5 to 123.4  65.1 to 65.9    datapath          15
spare_25  120.1 to 122.6  87.5 to 88.3    u_ifft            15
spare_26  120.6 to 123.2  112.6 to 113.1  u_scheduler       15
spare_27  143.0 to 146.3  95.3 to 96.1    u_scheduler       15
spare_28  143.4 to 146.2  111.2 to 112.3  u_scheduler       15
spare_29  161.2 to 163.5  23.8 to 24.3    u_power_acc       15
spare_30  166.4 to 169.5  38.3 to 39.1    u_peak_detect     15
spare_31  168.0 to 171.3  66.4 to 67.2    u_power_acc       15
spare_32  163.9 to 166.6  88.8 to 89.6    u_scheduler       15
spare_33  160.9 to 163.3  107.2 to 108.3  u_scheduler       15
spare_34  191.5 to 194.7  18.4 to 18.9    u_passthrough     15
spare_35  183.9 to 186.6  34.6 to 35.9    u_result_queue    15
========  ==============  ==============  ================  =====

Release 1.3 (ECO 2)
~~~~~~~~~~~~~~~~~~~

Release 1.3 is the released layout of the 1.2 GHz grade. It is the layout
of release 1.2 with five spare cells rewired by a metal-only ECO
(``runs/eco2.rst``): ``STATUS.RESULT_FULL`` is new and ``INFO.REVISION``
reads 2. Every cell keeps its place, so the die, pins, clock tree, power
grid and fill are those of release 1.2 (sign-off's ``frozen`` check with
base layers kept). Sign-off figures of run ``eco2_whole``: setup +55.9 ps
at SS, hold +9.0 ps at FF, port-register skew 9.6 ps, 86.54 mW at TT and
1.92% of static drop, as for release 1.2. Input hold holds with either
driver, worst +13.5 ps at FF (``make eco2-own-checks``).

The ECO took these spares:

================  =======  ==============================
Spare             Cluster  Serves
================  =======  ==============================
spare_34_inv_0    34       RESULT_FULL, inverter
spare_21_and2_0   21       RESULT_FULL, AND with the read
spare_16_or2_0    16       ``STATUS`` bit 2 of read data
spare_21_xor2_0   21       ``INFO`` bit 12 of read data
spare_21_or2_0    21       ``INFO`` bit 13 of read data
================  =======  ==============================

535 spares are left, all tied and with open outputs (``make
eco2-spares-check``): 71 ``INVx2``, 36 ``BUFx4``, 72 ``NAND2x1``, 72
``NOR2x1``, 35 ``AND2x2``, 34 ``OR2x2``, 36 ``AOI21x1``, 36 ``OAI21x1``,
36 ``NAND3x1``, 35 ``XOR2x1``, 36 ``DFFHQNx1`` and the 36 ties. Every
cluster keeps its other cells. Cluster 21 has no ``AND2x2``, ``OR2x2`` or
``XOR2x1`` left, cluster 16 no ``OR2x2``, and cluster 34 one ``INVx2``.

The derivative grasse_prs_m64
-----------------------------

``grasse_prs_m64`` (release 1.5, signed off in 1.5.1) is release 1.4.1 for a memory library
whose widest 256-deep word is 64 bits. Its function, ``INFO`` included
(REVISION 1), clocks, port budgets, die, ports, pin positions and pin order
are those of release 1.4.1 and so of release 1.1 (sign-off's ``frozen``
check against release 1.1's routed DEF), and everything in these notes
holds for it with the figures below. The record is ``runs/m64.rst``.

- Memories: twelve SRAMs. The eight ``fakeram7_256x32`` banks as before;
  the twiddle RAM and the accumulator RAM are each two ``fakeram_256x64``
  (16.72 x 42 um), word bits 63:0 in the low half and 127:64 in the high
  half, stacked where the 256 x 128 RAM stood, 0.192 um apart. Each SRAM
  has its own clock gate. The SRAM area is 5,618 um² as before.
- Firmware: no change. The twiddle table is loaded as before and is lost
  across a scan test, as the accumulator contents are, since every SRAM is
  clocked in shift.
- Power at TT on the sustained workload: 68.58 mW against 63.96 mW for
  release 1.4.1 (+4.62 mW: +2.32 mW of stated SRAM power, four halves at
  2.83 mW against two RAMs at 4.5 mW, and +1.88 mW on the second clock pin
  of each RAM, which toggles with the first), sign-off's figure (whole run
  ``m151_whole``). Standby is 6.37 mW and the workload's idle window
  7.06 mW, against 6.04 and 6.71 mW (``runs/m64.rst``).
- Static drop: 1.49% on VDD and 1.48% on VSS at sign-off (limit 3%).
- Timing: setup +56.7 ps at SS and hold +7.9 ps at FF (whole run
  ``m151_whole``); input hold holds with either driver, worst +8.3 ps.
- Spares: 540 spare cells in 36 clusters, as in release 1.4.1, placed by
  the same script on this layout's bins (``build/m64/orfs/reports/asap7/
  grasse_prs/base/spares.txt``; ``doc/images/layout_m64.png`` marks them).
- Views: ``make views`` writes the derivative's GDS, LEF, netlist, Liberty
  and SPEF at SS, TT and FF, both modes' SDC and the scan order in
  ``build/m64/views``. Its Liberty ``res_ready`` hold arc asks 123.3 ps at
  SS, 12.9 ps more than flat timing (5.1 ps more at FF), because the
  views' timer takes the two pins of one gate on the buffered ``res_ready``
  as switching together; meet the Liberty figure. Every other port group
  agrees within 0.7 ps.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, the netlist, Liberty and
SPEF at SS, TT and FF, and the SDC of both modes (``flow/README.rst``).

- The Liberty views carry no on-chip-variation derate on their clock to
  output arcs. The integrating level applies its own, as the macro's sign-off
  applied 5% (10% on the SRAMs). Setup and hold arcs are written from paths
  that already carry the macro's 5%, and a cell derate at the integrating
  level does not touch them.
- ``make views`` times the hand-off netlist and SPEF flat at SS and FF with
  the SDC of the models and compares the worst arc of every port group with
  the Liberty. With the clock to output arcs derated by 5%, every group
  agrees within 0.5 ps at both corners.
- The clock tree is held in the views as clock-tree-path arcs, so the
  integrating level must time them with a propagated clock.
- The views were written from the functional SDC without its driving cell,
  so that no driver is counted into the arcs. Input hold holds with an ideal
  transition too (see Port timing).
- The LEF obstructs M1 to M9 over the whole die except around its pin
  shapes. Each pin is kept clear on its own layer by that layer's least
  spacing (24 nm on M4 and M5, 32 nm on M6, 40 nm on M8 and M9). The VDD and
  VSS straps are therefore open along their whole length, not only at the
  die edges where the power plan joins them.
- The SDC files ``grasse_prs_func.sdc`` and ``grasse_prs_shift.sdc`` are the
  committed mode files as read in OpenSTA on the hand-off netlist and SS
  SPEF, and written back. Their clocks, generated AXI clock, uncertainty,
  derates, case analysis, drivers, loads and port budgets are sign-off's.
  Two things differ. The port delays count from one named register clock
  pin, where the committed files find the mean clock arrival when they are
  read, and the named pin lies within 2 ps of that mean at SS and FF. The
  files also set propagated clocks, which sign-off sets outside its SDC.
  The committed files beside them need the sign-off procedures to be read.
- The shift files hold neither ``scan_en`` nor ``test_mode``. Both inputs
  of every scan mux are therefore timed at 200 MHz, shift and capture alike,
  and both controls are timed into the ``SE`` pins of the scan flops and
  clock gates. Every port has a timed path in that mode with either file.
- The macro is flat, so there is no hierarchy inside it to time across.
