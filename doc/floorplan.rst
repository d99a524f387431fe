grasse_prs floorplan
====================

The macro is a rectangle 1.6 times as wide as high. Nine SRAMs stand on the
south edge and the accumulator RAM in the north-east corner. The datapath
sits between the IFFT banks and the twiddle RAM, and
the neighbour bus crosses the whole block in a band along the south edge. The
AXI slave, the resource table, the scheduler and the contexts fill the north
strip, under the north pins. The layout scripts find every object by master
and instance name and derive all positions from the core that the flow
settings give.

Outline
-------

The outline is the die, the rectangle that the modem places. We size it so
that the die is 1.6 times as wide as high and the synthesized cells and the
SRAMs start at 53% of the core, which sits inside an equal 4.32 um margin. ``flow/size_outline.py`` (``make outline OUTLINE_FOR=24``) does the
arithmetic below, and the flow takes its ``DIE_AREA`` and ``CORE_AREA``.

- Macro area: 8 x 8.36 x 42 um plus 2 x 16.72 x 84 um, 5,618 um².
- With the planned 6,040 um² of cells the core would have been
  (5,618 + 6,040) / 0.53 = 22,000 um².
- The synthesis at NUM_ENTRIES 24 has 6,970 um² of cells, so the core must be
  (5,618 + 6,970) / 0.53 = 23,750 um².
- A die of height h and width 1.6h around that core solves
  (1.6h - 8.64)(h - 8.64) = 23,750, so h = 128.86 um. The core height is
  rounded to whole 0.27 um rows (445 rows, 120.150 um), the die height is
  128.790 um and the die width 1.6 times that, 206.064 um. The core width,
  206.064 - 8.64 = 197.424 um, is exactly 3,656 sites.
- The die is 206.064 x 128.790 um (26,539 um², 1.6000:1), within the
  26,562 um² fixed at the RTL freeze, and the core of 23,720 um² starts at
  53.07%. After repair and the clock tree the cells, taps and macros fill
  59.3% of it (run r7).
- Until run r5 the ratio was applied to the core, which made the die
  203.574 x 130.474 um, 1.560:1. The floorplan check now measures the die.
- The bank stacks are 84 um high and need at least 14 um of rows above them,
  so the core must be at least 98 um high (156.8 x 98 um, 15,370 um²). At 53%
  that needs 2,530 um² of cells or more. A smaller netlist makes the macro
  script stop with an error rather than leave short rows without taps.

Regions
-------

Regions are drawn on the 188 x 117 um outline and scale with the real core.
They guide the scripts; no placement region is set (see Bit-slice columns).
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

Rows are 0.27 um high. D holds 334 rows, the south band 107 and the strip
above the banks 36 um, or 133 rows.

Macros
------

- Each column pair serves lanes 0 and 1, or 2 and 3, of both bank sets. Bank
  A stands on the south edge and bank B on top of it, 0.192 um higher than
  abutment, because the router found four M4 spacing markers at each abutted
  seam (run r3). The left stack is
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
  north-east corner with its pins facing west into P. Its foot is set so that
  its pin centres lie on the M4 tracks (foot at y 40.464 um of the die),
  because 267 of its pins had no access point off the tracks (run r1). The
  sliver of 0.04 um above it holds no row.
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
global placement, so that no long wire forms between a column and its logic,
as the reference *Boosting min-cut placement with improved signal delay*
describes for nets around fixed objects. An inclusive region over D for the
datapath cone was tried and dropped: it packed 13,853 cells between the
banks and the twiddle RAM and global routing overflowed by 9,814 tracks
(run r2), while without it the design routed with no overflow (run expA).

The scan enables of the slice registers cannot be buffered by repair, since
the registers are dont-touch, so the stitch gives every 16 of them a buffer
of their own (722 slew misses at sign-off before, run r4).

The columns on the real netlist (run r7, routed):

========  ======  =========  ==========================
Column    Flops   Rows used  Rows available
========  ======  =========  ==========================
write     256     128        334
capture   256     128        334
operand   128     128        334
product   576     116        334
sum       198     99         334
level1    272     91         334
level2    280     94         334
scaled    128     128        334
stage1    257     86         106
stage2    257     86         106
========  ======  =========  ==========================

Every slice register is still on its scripted site after routing
(floorplan check on the routed DEF).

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

Figures are from a floorplan run on a stand-in netlist with the real ports
and SRAMs, made before the RTL was complete. The bank share follows the SRAM
pin positions and does not change with the real netlist.

Power grid
----------

- M1 and M2 rails follow the rows.
- M5 straps 0.12 um wide at a 2.16 um pitch, and M6 straps 0.288 um wide at a
  4.32 um pitch. An SRAM grid adds M5 straps over every SRAM to reach its
  horizontal M4 supply pins.
- M7 straps 0.544 um wide at a 10.8 um pitch. They take about 11% of the M7
  tracks.
- An M8 and M9 mesh of 1.6 um straps, VDD and VSS 1.0 um apart as the
  wide-metal spacing rule asks (0.4 um gave 58 router markers, run r3),
  which carries nothing else. Signals route on M2 to M7 only.
- The mesh ends in block pins on M8 and M9 at the die edges, where the
  modem's grid joins it. These points are the IR sources.
- M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um,
  because the default via arrays break the cut spacing above M6.

IR drop
-------

Before the RTL existed we estimated the drop on a stand-in netlist at TT,
fed only at the edge points of the mesh, at about 18 mV (2.6%) for the
planned cell power. Sign-off's static analysis of the routed design (run r7)
gives 11.8 mV (1.68%) against the limit of 3% per rail, at 75.8 mW of which
55.2 mW is the SRAMs' share (the stated 25.0 mW on top of their Liberty's
own power), fed at 116 strap ends for VDD and 118 for VSS on the die edges.
The worst point is a supply pin of bank B 2. Because the
modem's grid adds its own drop down to the macro's edge, the macro keeps its
share within the 3% of the specification.

Floorplan check
---------------

The floorplan and scan check reads the placed or routed DEF, the flow
settings and the slice report, and fails on:

- an outline not given as ``DIE_AREA`` and ``CORE_AREA``, unequal core
  margins, a die off 1.6:1 by more than 0.1% (the placement grid), or a die
  over the 26,562 um² fixed at the RTL freeze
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

On the routed layout of run r7 all 60 items pass, and the scan part traces
16 chains of 631 to 632 flops through their buffers. A DEF with a cut chain
and one with an odd number of inverters on a chain link each fail it, and
the routed DEF of run r5, whose die was 1.560:1, fails the outline items.

The 1.2 GHz grade
-----------------

The grade keeps this floorplan: the same outline, macro positions, pins,
power grid, slice columns and scan stitch (``flow/config_1200.mk``
includes the settings of the 1.0625 GHz grade). It adds 540 spare cells
after global placement, in 36 clusters at the centroids of the 36 fullest
of 9 x 5 bins (``flow/hooks/spares.tcl``; positions in
``doc/integration.rst``, Spare cells). The floorplan check passes all 60
items on its routed layout too.

Open items
----------

- The figures of the south-band track budget come from the stand-in netlist;
  the bank share follows the SRAM pin positions and does not change.
- Whether global placement reads the net weights was not measured
  separately.

Derivative grasse_prs_m64
-------------------------

The derivative keeps release 1.1's outline, pins, pin order, bank stacks,
regions, slice columns, scan stitch and power grid. Each 256 x 128 RAM
(16.72 x 84 um) becomes a stack of two ``fakeram_256x64`` halves
(16.72 x 42 um each) at the same place, so the twelve SRAMs cover the
footprint's macro area of 5,618 um² as before (8 x 8.36 x 42 plus
4 x 16.72 x 42 um). The macro script of the derivative
(``flow/m64/macros.tcl``) places the banks as ``flow/floorplan/macros.tcl``
does and the halves as below; the low-power layout's hooks, spares and
settings stay (``flow/config_m64.mk``).

=====================  ============================================  ==========================
SRAM                   Place                                         Faces
=====================  ============================================  ==========================
twiddle low half       TW, flush south, west edge at D's east end    west, multipliers 1 and 2
twiddle high half      on the low half, 0.192 um (four M4 tracks)    west, multiplier 3
                       higher than abutment
accumulator high half  north-east corner, pin centres on M4 tracks   west, tap power and peak
accumulator low half   under the high half, 0.192 um below           west, tap power and peak
                       abutment, pin centres on M4 tracks
=====================  ============================================  ==========================

- By the data flow: the twiddle halves face the multiplier columns of D
  that they feed (the twiddle capture register sits between them and the
  operand column), and both accumulator halves face P, where the
  accumulation and the peak scan of their fields sit; the four fields of a
  half reach its pins within P's height.
- Channels and halos: the stack seam is 0.192 um, as at the bank stacks,
  because abutted M4 pin and supply shapes of two macros broke the M4
  spacing at every abutted seam (run r3); no row fits in it. Halos and
  channels to the logic are those of release 1.1 (the halo of 4 um is the
  flow's, the pins face open rows).
- Pin access: a half has 139 signal pins on its west edge at a 0.288 um
  pitch on M4, as the 256 x 128 RAM has (267), so the pin density at the
  edge is unchanged. The accumulator stack's foot is snapped so that the
  pin centres of both halves lie on the M4 tracks: the half height, 42 um,
  and the seam, 0.192 um, are whole multiples of the 0.048 um M4 pitch.
  The twiddle stack stands flush south as the 256 x 128 RAM did.
- Pins on the footprint: the two RAMs had 534 signal pins and now have 556
  (two more clock, enable and write pins each and eight more address pins
  per RAM, 11 per RAM). The block's own ports are unchanged.
- Power grid: the SRAM grid of ``flow/floorplan/pdn.tcl`` already puts
  M5 straps over every SRAM master that the floorplan holds, crossing each
  half's horizontal M4 supply rails and meeting the core's M6 straps. The
  stack seam carries no strap.
- IR drop: the stated power of the derivative's limits is 2.83 mW for each
  ``fakeram_256x64`` against 4.5 mW for each 256 x 128 RAM of release
  1.4.1, so 2.32 mW more is drawn at the two stacks (27.32 mW of stated SRAM
  power against 25.0), and the second clock pin of each RAM adds about
  1.9 mW of Liberty power (microarchitecture notes, Timing and power): about
  4.2 mW in all, 6.6% of release 1.4.1's 63.96 mW. Release 1.4.1 dropped
  1.47% with its worst point at a bank; scaled by the power the derivative's
  drop is expected at 1.5 to 1.6%, half of the specification's 3%, which
  leaves the modem's grid the other half down to the macro's edge.
- Clock gates: each of the twelve gates is placed beside its SRAM's clock
  pin (the top end of each half's west edge, so the twiddle low half's gate
  stands at the stack's middle), its tap is moved up by the SRAM inputs'
  worst hold, and the taps are checked again after setup repair, with the
  hooks of release 1.4.1 unchanged.
- Feet on the frozen outline (die coordinates): twiddle low half at
  (138.726, 4.320) um, high half at (138.726, 46.512), accumulator low half
  at (185.004, 40.272), high half at (185.004, 82.464), whose top leaves a
  0.006 um sliver under the core's top edge. Rows above the twiddle stack:
  35.958 um; below the accumulator stack: 35.952 um; both at least 14 um.
- The floorplan check of the derivative expects eight banks as in release
  1.1 (left stacks MY, right stacks R0) and four halves, R0, in two stacks
  with a seam of 0.192 um: the twiddle stack flush south east of the banks
  and the accumulator stack in the north-east corner.
