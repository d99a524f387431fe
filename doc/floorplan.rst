grasse_prs floorplan
====================

The macro is a rectangle 1.6 times as wide as high. Ten SRAMs stand along the
south edge, the datapath sits between the IFFT banks and the twiddle RAM, and
the neighbour bus crosses the whole block in a band along the south edge. The
AXI slave, the resource table, the scheduler and the contexts fill the north
strip, under the north pins. The layout scripts find every object by master
and instance name and derive all positions from the core that the flow
settings give.

Outline
-------

We size the core so that cells, taps and macros start at 53% of it
(``CORE_UTILIZATION = 53``, ``CORE_ASPECT_RATIO = 0.625``).

- Macro area: 8 x 8.36 x 42 um plus 2 x 16.72 x 84 um, 5,618 um².
- With the planned 6,040 um² of cells the core is
  (5,618 + 6,040) / 0.53 = 22,000 um², so 187.6 x 117.3 um.
- The bank stacks are 84 um high and need at least 14 um of rows above them,
  so the core must be at least 98 um high (156.8 x 98 um, 15,370 um²). At 53%
  that needs 2,530 um² of cells or more. A smaller netlist makes the macro
  script stop with an error rather than leave short rows without taps.

Regions
-------

Regions are drawn on the 188 x 117 um outline and scale with the real core.
The south band and the pin bands keep their distance from the south edge,
because the pin count and not the area sets them.

==========  ==================  =====================================================
Region      x, y (um)           Contents
==========  ==================  =====================================================
W           0-18, 0-86          intake, correlator, pass-through stage 1
Banks       18-80, 0-86         eight ``fakeram7_256x32`` in two column pairs
D           82-128, 0-88        crossbars, multipliers, butterfly, slice columns
S           0-128, 88-117       AXI slave, table, scheduler, contexts
TW          128-145, 0-84       twiddle RAM ``fakeram_256x128``, R0, flush south
P           147-171, 33-117     tap power, accumulation, peak
ACC         171-188, 33-117     accumulator RAM ``fakeram_256x128``, R0, north-east
E           147-188, 0-31       result queue, pass-through stage 2
==========  ==================  =====================================================

Rows are 0.27 um high. D holds 326 rows, the south band 107 and the strip
above the banks 33 um, or 122 rows.

Macros
------

- Each column pair serves lanes 0 and 1, or 2 and 3, of both bank sets. Bank
  A stands on the south edge and bank B on top of it. The left stack is
  mirrored (MY) and the right one is not (R0), so both face a 12 um channel
  with their M4 pins.
- The channel keeps 2 um of halo at each macro, which leaves rows of 7.94 um
  (147 sites) with end-cap taps at both ends. They hold the hold buffers of
  the SRAM inputs, which need about five buffers an input. The 168 inputs
  that face one channel take about 75 um² of its 667 um².
- The two pairs stand back to back, so no row shorter than 14 um lies
  between them. The gap to D goes to D.
- The twiddle RAM stands flush south at the east side of D with its pins
  facing west into the multiplier columns. The accumulator RAM fills the
  north-east corner with its pins facing west into P.
- Macros are never rotated. Any orientation other than R0 or MY is an error.

Pins
----

=====  =====  ================================================  ==========================
Edge   Layer  Ports                                             Position
=====  =====  ================================================  ==========================
west   M4     ``pt_in_data``, ``pt_in_valid``                   y 2 to 31, 0.096 um apart
west   M4     ``re_*``                                          y 35 to 80, 0.288 um apart
east   M4     ``pt_out_data``, ``pt_out_valid``                 y 2 to 31, 0.096 um apart
east   M6     ``res_*``                                         y 2 to 31, 0.384 um apart
north  M5     ``clk``                                           x 94 (scaled)
north  M5     ``s_axi_*``, ``irq``                              x 4 to 90
north  M5     ``scan_*``, ``test_mode``, resets, ``aclken``     x 98 to 124
=====  =====  ================================================  ==========================

Buses go in bit order from the south or the west, so that bit ``b`` of the
neighbour bus meets row ``b / 3`` of its register column.

Bit-slice columns
-----------------

The registers between the banks, the crossbars, the multipliers and the
butterfly are placed by script before global placement, as one column a
pipeline register, and stay fixed. Rows go by bit and the lanes are stacked,
so a 128-bit stage is one flop a row over 128 rows (34.6 um). A stage of
more than 128 flops puts several flops in each row. The columns are centred
on the bank stacks, in the order write data, capture, operand, products,
sum, level 1, level 2 and scaled, from west to east. The multipliers get the
widest gap, between the operand and the product columns.

The pass-through stages are columns at the west and the east edge, three
flops a row over y 2 to 31 (86 of 107 rows), next to their pins.

The slice script reports every column's pattern, flop count, flops a row,
rows used and rows available, and stops if a pattern matches no register or
a column does not fit. The slice registers are set dont-touch, so that
repair neither resizes nor removes them.

Nets into and out of the slices (fanout up to 16) get a weight of 4 in
global placement, so that no long wire forms between a column and its logic.
The logic cone behind the datapath columns, traced back to the first
register or macro, becomes an inclusive region over D, which other cells may
still use. The script makes no region when that cone would fill more than
60% of the free area of D.

South band
----------

The 257-bit neighbour bus runs straight along y 2 to 31. Over the banks and
the twiddle RAM only M6 is open, because the SRAMs block M1 to M4. In D the
bus shares M4 and M6 with the bank buses whose pins lie in the band. The
floorplan stops if either share goes over 75% of the free tracks.

=====================  ======  ======  =====================================
Layer                  Tracks  Straps  Free
=====================  ======  ======  =====================================
M4 (0.048 um)          604     0       604
M6 (0.064 um)          453     81      372
Over the macros        \       \       257 bits on M6, 69.1%
In D                   \       \       257 + 216 bank bits on M4 and M6, 48.5%
=====================  ======  ======  =====================================

Figures are from the floorplan run on the stand-in netlist of the next
section. The bank share follows the SRAM pin positions and does not change
with the real netlist.

Power grid
----------

- M1 and M2 rails follow the rows.
- M5 straps 0.12 um wide at a 2.16 um pitch, and M6 straps 0.288 um wide at a
  4.32 um pitch. An SRAM grid adds M5 straps over every SRAM to reach its
  horizontal M4 supply pins.
- M7 straps 0.544 um wide at a 10.8 um pitch. They take about 11% of the M7
  tracks.
- An M8 and M9 mesh, 1.6 um wide at a 5.4 um pitch, which carries nothing
  else. Signals route on M1 to M7 only.
- The mesh ends in block pins on M8 and M9 at the die edges, where the
  modem's grid joins it. These points are the IR sources.
- M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um,
  because the default via arrays break the cut spacing above M6.

IR estimate
-----------

We ran a static analysis of the placed stand-in netlist at TT (0.7 V), fed
only at the 56 (VDD) and 58 (VSS) edge points of the mesh, with 2.0 mW for
each ``fakeram7_256x32`` and 4.5 mW for each ``fakeram_256x128``, a switching
activity of 0.1 for the cells, and 0.01 for the resistance of M8 and M9,
which the kit leaves without one.

=============  ===========  ============  ============
M8/M9 pitch    Power        Worst VDD     Worst VSS
=============  ===========  ============  ============
10.8 um        29.2 mW      20.2 mV 2.9%  19.8 mV 2.8%
5.4 um         29.2 mW      13.1 mV 1.9%  13.0 mV 1.9%
=============  ===========  ============  ============

The worst point is a bank B supply pin in the middle of the bank columns.
The drop scales with the current, and the stand-in has 4.2 mW of cell power
where the planned cells will have about 15 mW, so we expect about 18 mV
(2.6%) against the limit of 3% per rail. The figure must be confirmed on the
real netlist with the sign-off IR analysis.

Stand-in netlist
----------------

Until the RTL is complete, the scripts ran on a stand-in netlist with the
real ports, the ten SRAM wrappers and registers named as in the RTL
(12,992 cells, 1,739 um² of cells, 2,397 registers). It is too small for the
planned outline: at 53% it gives a 149 x 93 um core, and the macro script
stopped with 8.88 um of rows above the B banks. We therefore ran it at 33.4%,
which gives the planned 187.65 x 116.91 um core.

========  ======  ========  =========  ==========================
Column    Flops   A row     Rows used  Rows available
========  ======  ========  =========  ==========================
write     128     1         128        325
capture   128     1         128        325
operand   128     1         128        325
product   384     3         128        325
sum       132     2         66         325
level1    128     1         128        325
level2    128     1         128        325
scaled    128     1         128        325
stage1    257     3         86         106
stage2    257     3         86         106
========  ======  ========  =========  ==========================

The product column of the stand-in has 3 flops a row. The real multiplier
stages are planned at four to six.

Floorplan check
---------------

The floorplan and scan check reads the placed or routed DEF, the flow
settings and the slice report, and fails on:

- a starting utilization other than 53% or an outline off 1.6:1 by more
  than 2%
- a macro that is not fixed, not R0 or MY, off its place, or a channel other
  than 12 um, or rows above a macro between 0 and 14 um deep
- a cell overlapping a macro
- a port off its edge or its band
- a slice register that moved, left its site or row orientation, or a column
  that matched nothing or does not fit its rows
- fewer or more than 16 scan chains, chains that differ by more than one flop
  in length, or chain ends outside the northern third of the core (from the
  DEF's scan chains, or traced from ``scan_in`` over SI and Q or QN)
- signal routing outside M1 to M7, or anything but the supplies on M8 and M9
- more than 25% SLVT cells

A check that cannot run (a missing file, an unparsed line) fails. On the
stand-in it passed 54 items and failed the scan chains, which the stand-in
does not have. A copy of the DEF with the twiddle RAM flipped to MX and one
pass-through register moved by 0.54 um failed four items, and a missing
slice report failed the slice group.

Open items
----------

- The scripts ran in a stand-alone session in the flow's order, not yet in
  the flow itself. That the macro placer keeps fixed macros and that pin
  placement keeps fixed pins is not yet seen there.
- Whether global placement reads the net weights is not yet measured.
- The scan part of the check has seen only a hand-made set of 16 traced
  chains, not a stitched netlist.
- Routing layers were judged on a placed DEF, which has no signal wires.
- The IR figures come from the stand-in netlist with an assumed activity.
- The column patterns now follow the register names of the RTL
  (``bank_write_data_q``, ``capture_a_q`` and ``capture_b_q``, ``operand_q``,
  ``product_high_q`` and ``product_low_q``, ``sum_real_q`` and
  ``sum_imag_q``, ``level1_*_q``, ``level2_*_q``, ``scaled_q``). On the
  stand-in, whose names differ, six of them match nothing and the slice
  script stops, as it must. The table above was made with the stand-in's
  names. The real product stage has 576 flops, five a row.
