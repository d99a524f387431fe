Layout runs: placement to GDS
=============================

grasse_prs at ``NUM_ENTRIES = 24`` was taken from global placement (941 ps,
50,316 placed cells, -23 ps) through the clock tree, global and detailed
routing and fill to a merged GDS. Every run was made with ``make`` from the
committed scripts, eight threads. Each row of the table of runs is one run
that decided something. The router's own lines for each finding are kept with
the tool notes. Slack in that table is read with ``make timing`` (one
session a corner, SS setup and FF hold) where it is given with a TNS, and from
the stage summary or the flow's own repair log otherwise.

Accumulator RAM off the M4 tracks (r1)
--------------------------------------

The clock tree built and met timing after repair, but global routing stopped
at pin access: none of the 267 pins of the accumulator RAM had an access
point. The floorplan snapped the accumulator RAM's foot to the M4 track grid. Its
pin centres lie 0.060 um above the foot, which is not a multiple of the
0.048 um pitch, so every pin fell between two tracks. The foot is now snapped
so that the pin centres land on the tracks (y 42.048 um). The twiddle RAM
stands on the core edge at 4.32 um, which already puts its pins on tracks.

Datapath region and congestion (r2, expA, expB)
-----------------------------------------------

With the pins reachable, global routing stopped on congestion. After repair
9,814 tracks were over capacity, and up to 139% of the tracks were asked for
near (136.8, 52.4) um. The router named the area from (79.8, 0.0) to
(137.4, 56.4) um, which 3,333 nets had to cross.

The congestion report put all of the overflow between the bank stacks and the
twiddle RAM, in the box where the floorplan drew an inclusive region for the
logic cone behind the datapath columns (13,853 cells, 46% of the free area).
The worst path at that point was a complex multiplier's sum
(``g_cmul[2].u_cmul.product_low_q[24]`` to ``sum_real_q[32]``, -48 ps), long
because of the detours.

Two floorplans were run side by side to global route, four threads each:

==========================  ==============  ============  ==============
Run                         Overflow        SS setup      FF hold
==========================  ==============  ============  ==============
r2, region over the box     9,814           -48.0 ps      0.4 ps
expB, region 20 um taller   stopped         -68.8 ps      (placement)
expA, no region             0 after repair  +16.2 ps      +9.9 ps
==========================  ==============  ============  ==============

The taller region only stretched the datapath wires, so it was stopped after
placement. Without a region the cone spreads north into the empty part of the
slave strip, and after repair every gcell edge stays within its free tracks
(1,485 edges go over the adjusted capacity, by 1,561 tracks in all, but none
over the free tracks). The region is no longer drawn. The net weights on the slice
nets stay.

Detailed routing (r3)
---------------------

Detailed routing took 15 s and left 62 spacing markers after six rounds: 4
on M4, 22 on M8 and 36 on M9. The 58 markers on M8 and M9 sit between each VDD strap and its VSS neighbour.
The straps are 1.6 um wide and stood 0.4 um apart, but the technology's
spacing table asks for 1.0 um between wires over 1.0 um wide that run side by
side for more than 1.8 um. The mesh now keeps 1.0 um between them, at the
same 5.4 um pitch. The four M4 markers were at the seam of each bank stack
(y 46.32 um), where the router's wire to a pin met the bank below. Bank B now
stands 0.192 um (four M4 tracks) above bank A. Run r4 then routed with no
violation.

Sign-off of r4 and its fixes (r5)
---------------------------------

The whole sign-off of r4 passed slack in every mode and corner, and failed on
the slew of the scan enable and on the clock slew at TT (see Sign-off runs).
Both were flow faults:

- The slice registers are dont-touch, so repair could not move their ``SE``
  pins onto new buffers. Three nets kept up to 544 of them, at 0.91 ns of
  slew. After the scan stitch, each run of 16 neighbours in a slice column now
  gets a ``BUFx4`` of its own (184 buffers for 2,608 registers), and the
  placement repair builds the tree above them.
- Three banks hung on one clock leaf, and its five flops saw 100 ps of clock
  slew at TT. Each SRAM now gets its own ``BUFx12`` beside its clock pin, fed
  from the net that feeds the nearest leaf.

Run r5, with both, routed with no violation:

=====================  ==========  ==========
Figure                 r4          r5
=====================  ==========  ==========
cells (no fill, taps)  56,857      57,383
buffers                8,483       8,975
SS setup WNS           +35.6 ps    +32.1 ps
FF hold WNS            +3.5 ps     +8.3 ps
tree latency, skew     214-238 ps  199-221 ps, 22.2 ps
router violations      0           0
=====================  ==========  ==========

Slack is from the flow's own extraction. The tree's latency and skew are the
builder's report at SS, before repair. At both corners the port registers
stay within 10.3 ps of the mean clock arrival.

The picture of the routed layout, ``doc/images/layout.png``, was drawn from
the r5 DEF by ``make doc/images/layout.png``, with the supply nets and M8 and
M9 left out. It now shows r7 (``runs/closure.rst``).

Not checked here
----------------

- ``make equiv EQUIV_STAGE=final`` proved the r5 netlist equal to the RTL,
  with ``scan_en`` held at 0 and the scan outputs left out, as sign-off's
  equiv and rtl checks did. The shift mode is not proved.
- A clean build of r5 in an empty build folder, from synthesis to global
  routing, gave the same stage summaries and the same congestion table. The
  later stages were not rebuilt clean.
- The scan chains of the routed DEF were traced (16 chains of 631 or 632
  flops, no link with an odd inverter count) but not simulated in the shift
  mode.
