Closure on the 1.6:1 die (runs r6a to r7)
==========================================

The layout of r5 signed off, but its die was 1.560:1, because the 1.6:1
ratio had been applied to the core inside an equal margin. It also carried
8,975 buffers for 47,413 synthesized logic cells. These runs moved the
layout to a 1.6:1 die, found where the buffers came from and removed the
causes, and closed input hold for any driver. The RTL and the synthesized
netlist are those of the freeze (the netlist's checksum is unchanged). Every
run was made with ``make finish`` from the committed scripts, eight threads or
four side by side, and timed with ``make timing TIMING_STAGE=final`` (one
session a corner, the flow's own extraction).

Outline (r6a)
-------------

The outline script now solves the die for 1.6:1 at the frozen core area and
snaps the core to whole rows and sites (see the floorplan notes). The
floorplan check measures the die against 1.6:1 within 0.1%::

  FAIL outline/aspect: die 203.574 x 130.474 um, 1.5603:1 (planned 1.6:1 within 0.1%)   (r5)
  PASS outline/aspect: die 206.064 x 128.790 um, 1.6000:1 (planned 1.6:1 within 0.1%)   (r6a on)

The die is 26,539 um², under the locked 26,562 um², and the core is
197.424 x 120.150 um, which the synthesized cells and SRAMs fill to 53.07%.
Nothing else changed in r6a, and it routed with no violation.

Where the buffers came from
---------------------------

The buffers of r5 were sorted by the names that the flow gives them, and
each hold buffer was traced forward to the pin that it serves:

==============================  =======  =====================================
Buffers of r5                   Count    Notes
==============================  =======  =====================================
Hold repair                     6,607    see below
Setup repair                    1,131
Port buffers                    576      211 inputs, 365 outputs
Clock tree                      432      422 tree buffers, 10 SRAM buffers
Scan enable of the slices       184
Slew and capacitance repair     29
Scan chain tails                16
==============================  =======  =====================================

==============================================  ======  ======
Hold buffers, by the pin at the end of the run  r5      r7
==============================================  ======  ======
Scan links (``SI``)                             2,697   1,111
SRAM inputs, direct or through the inverter     1,572   47
Register ``D`` pins behind input ports          1,208   882
Register ``D`` pins behind registers            864     1,117
Other logic                                     266     18
All                                             6,607   3,175
==============================================  ======  ======

Three causes stood out in the paths of r5:

- Scan links. 6,002 of the 10,091 links join flops behind different clock
  gates, because the stitch followed placement alone. Such a link shares
  little of the tree, so the early and late derates apply to most of both
  clock paths, and 2,106 of them (35%) needed buffers. Of the links within
  one gate's branch, 5% did.
- SRAM inputs. Each SRAM's own clock buffer stood at the end of a leaf
  branch, so its pin came about 20 ps after the registers that write it,
  against the SRAM view's 50 ps hold time. The worst case at FF before
  repair::

    u_ifft.bank_address_q[3]/CLK   122.54   clock at the writer
    .../QN, inverter                169.74
    u_bank_a[0] clk                145.52   clock at the SRAM, 23 ps later
    library hold time               50.00
    slack without a hold cell      -25.7

- Input ports. An input with a minimum delay of 0 at the mean clock arrival
  reaches a register clocked about 20 ps after the mean, so each such
  register needs about 30 ps at FF. This is the constraint, not a fault, and
  closing it for an ideal input transition (below) adds to it.

``HOLD_SLACK_MARGIN`` stays at 10 ps. r5 lost 4 ps of it between the flow's
last repair and sign-off (flow +10, sign-off +6.0 ps at FF), so a smaller
margin would leave hold to chance. The SRAM view's hold time is not derated
(the 10% derate applies to its cell delays).

Fixes, one run each
-------------------

- r6b: the HB delay cells are no longer excluded from layout repair. Repair
  then takes HB1xp67 for most hold cells (0.058 um² against 0.073 for a
  BUFx2, at a similar delay), so the count fell less than the area.
- r6c: the scan stitch walks each strip branch by branch, so that the flops
  behind one clock gate, or in one 10 um band of the free clock, are
  neighbours in the chain.
- r6d: input hold is repaired with an ideal input transition (``make
  input-hold`` below).
- r6e, r6: after the tree, each SRAM's buffer is moved up the tree until its
  pin arrives 25 ps before the mean of the registers that write it at FF.
  Reads launch earlier too, which the crossbar paths can use.
- r6f: in r6, the wire from each moved buffer to its SRAM loaded a net high
  up the tree, the latest register came at 175.6 ps at FF (142.3 in r5), and
  port-register skew at sign-off rose to 21.6 ps. Standing the buffer beside
  the tree instead left 131 ps of slew at an SRAM clock pin at TT, over the
  60 ps limit. It was judged on the flow's timing and not signed off.
- r7: each SRAM keeps its buffer at its pin, and a second ``BUFx12`` beside
  the tree buffer whose net it joins drives the wire between them. The SRAM
  pins now arrive 25 to 50 ps ahead of their writers at FF, with about
  20 ps of slew at TT.

=====================  ========  ========  ========  ========  ========  ========  ========
Figure                 r5        r6a       r6b       r6c       r6d       r6        r7
=====================  ========  ========  ========  ========  ========  ========  ========
Change                 -         die       HB cells  stitch    ideal in  SRAM tap  driver
Placed cells           57,373    56,484    55,702    53,942    54,316    54,135    53,804
Buffers and delays     8,975     8,198     7,513     5,759     6,248     6,050     5,690
Hold cells             6,607     5,901     5,076     3,304     3,927     3,586     3,175
Cell area (um²)        8,657.8   8,568.3   (lost)    8,330.2   (lost)    8,336.1   8,312.0
SS setup WNS (ps)      +32.1     +21.5     +35.3     +49.1     +19.6     +31.6     +49.1
FF hold WNS (ps)       +8.3      +7.4      +6.5      +8.5      +9.3      +2.8      +9.2
=====================  ========  ========  ========  ========  ========  ========  ========

Slack is from the flow's extraction, one session a corner. Each column adds
its change to the one before (r6e, with one level of SRAM tap and no lead,
is left out: 3,755 hold cells, +38.0 and +9.3 ps). The cell area of r6b and
r6d was not kept, as their builds were overwritten by the next run. Placed
cells count standard cells without taps and fill. Setup moves by 15 ps or so
between runs that differ in placement alone, so only the hold and buffer
counts are read as the effect of each change. The +2.8 ps of r6 at FF was on
a scan output, launched from a chain's last flop, which the SRAM wires had
pushed away from the mean clock arrival.

Sign-off of r6
--------------

The whole sign-off of r6 passed every check but the record, whose cell area
had moved by more than 2% (8,336.1 against 8,657.8 um²)::

  PASS  slack        36 of 36 items passed, 149 s
  PASS  clocks       16 of 16 items passed, 716 s
  PASS  ir           2 of 2 items passed, 827 s
  PASS  drc          3 of 3 items passed, 830 s
  FAIL  record       15 of 16 items passed, 0 s
          fail cell_area_um2: 8336.1, recorded as 8657.8 (within 173)
  SIGNOFF FAIL grasse_prs (not signed off): 28 passed; failed: record

It gave setup +40.5 ps at SS, hold +9.3 ps at FF and port-register skew of
21.6 ps, which r7 was made to bring down.

Input hold with any driver
--------------------------

``make input-hold`` times hold from every data input in both modes at SS,
TT and FF, once with the stated ``BUFx2`` driver and once with an ideal
transition, one session each. On r5 it fails::

  input_hold: func FF ideal: 700 paths from 489 inputs, worst slack -7.51 ps, 5 below 0
  input_hold: FAIL func FF ideal

On r7, with sign-off's parasitics of r7, every case passes. The worst is
an ideal transition at TT, where a scan input reaches an AXI register's
``SI`` through one ``HB4xp67``::

  input_hold: func SS ideal: 700 paths from 489 inputs, worst slack 28.49 ps, 0 below 0
  input_hold: func TT ideal: 700 paths from 489 inputs, worst slack 11.89 ps, 0 below 0
  input_hold: func FF stated: 700 paths from 489 inputs, worst slack 17.36 ps, 0 below 0
  input_hold: func FF ideal: 700 paths from 489 inputs, worst slack 12.83 ps, 0 below 0
  input_hold: shift TT ideal: 700 paths from 489 inputs, worst slack 11.89 ps, 0 below 0
  input_hold: shift FF ideal: 700 paths from 489 inputs, worst slack 12.83 ps, 0 below 0
  input-hold: PASS

     0.00  148.04 v scan_in[2] (in)
    51.42  208.61 v hold5921/Y (HB4xp67_ASAP7_75t_L)
           208.66   data arrival time
   180.78  180.78   clock network delay (propagated)
     8.00  188.78   clock uncertainty
     7.99  196.77   library hold time
            11.89   slack (MET)

Sign-off of r7
--------------

The whole sign-off of r7, with ``--record``, gave SIGNOFF PASS::

  PASS  slack        36 of 36 items passed, 165 s
  PASS  clocks       16 of 16 items passed, 642 s
  PASS  ir           2 of 2 items passed, 911 s
  PASS  drc          3 of 3 items passed, 968 s
  figures: ... die_area_um2=26539 core_area_um2=23720 cell_area_um2=8312 setup_slack_ns=0.055325 hold_slack_ns=0.009101 ...
  SIGNOFF PASS grasse_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Sign-off figure             r5              r7
==========================  ==============  ==============
Die                         203.574 x       206.064 x
                            130.474 um      128.790 um
Setup at SS                 +38.8 ps        +55.3 ps
Hold at FF                  +6.0 ps         +9.1 ps
Port-register skew          11.5 ps         10.4 ps
Clock skew                  not kept        29.6 ps
Placed cells                57,373          53,804
Cell area                   8,657.8 um²     8,312.0 um²
IR drop                     1.72%           1.68%
Power                       76.5 mW         75.8 mW
==========================  ==============  ==============

The own checks passed on r7 (``make own-checks``): the scan shift through
16 chains of 631 to 632 flops, the four-state reset check, input hold as
above, and the clock-gating share (571 gates, 7,582 of 10,107 flops behind
one, 75.0%). The clock-gating check was seen to fail on a copy of the
netlist with one gate's output net renamed (14 flops whose clock no longer
traces to ``clk``) and with a floor of 76%; the input-hold check on r5, as
above; and the floorplan check on the r5 DEF, whose die is 1.560:1.

Not checked here
----------------

- The hold buffers that remain on register ``D`` pins behind registers
  (1,117 in r7) were not traced to their causes.
- r6b to r6f were judged by the flow's extraction only. r6 and r7 went
  through the whole sign-off.

Targets and results of release 1.0.1
------------------------------------

The README gave this table until release 1.4.1, which replaced it with
that of the released 1.0625 GHz layout.

=================================  =======================  =========================  =====
Target                             Limit                    Measured                   Run
=================================  =======================  =========================  =====
Core clock, setup at SS            941 ps                   +55.3 ps slack             r7
Hold at FF                         0                        +9.1 ps slack              r7
Input hold, any driver             0                        +11.9 ps, no driver        r7
AXI clock, scan shift              1,882 ps, 5.0 ns         met, +2,022 ps in shift    r7
Port budgets                       400/470/380/900 ps       met                        r7
Port-register skew                 30 ps of the mean        10.4 ps                    r7
Sustained symbol interval          1,600 cycles             1,316 cycles               bench
Latency, first RE to last tap      1,600 cycles             1,587 cycles               bench
Static IR drop                     3% per rail              1.68% (11.8 mV)            r7
SLVT share                         at most 25% of cells     3.3%                       r7
Signal layers                      M1 to M7, M8/M9 power    M2 to M7, M8/M9 power      r7
Outline (die)                      1.6:1, 53% at start      1.6000:1, 53.07%           r7
Die area                           frozen, 26,562 um²       26,539 um²                 r7
Placed cells                       about 50,000             53,804                     r7
Scan                               16 chains                16 of 631 to 632 flops     r7
Clock gating                       throughout               75.0% of flops, 571 gates  r7
Bit-slice columns                  on their sites           all, after routing         r7
=================================  =======================  =========================  =====

The runs before r7 are in ``runs/layout.rst`` and ``runs/signoff.rst``. The bench figures come from
sign-off's bench check in the release 1.0.1 run, on 1,024-RE symbols. Input hold is the own check ``make input-hold``
(both modes, SS, TT and FF, with the stated BUFx2 and with no driver), and
clock gating is ``make clock-gating``. The 2,525 flops without a clock gate
are listed by unit and reason in its report: 1,546 whose wide enable
synthesis kept as a multiplexer, 541 that load every cycle (pass-through
stages among them), 372 whose enable serves fewer than 8 bits, 64 valid and
handshake bits and 2 synchronizers. Of the 53,804 placed cells, 37,395 are
logic, 10,107 flops, 571 clock gates, 41 ties and 5,690 buffers (3,175 for
hold, 1,331 for setup, 576 at ports, 377 in the clock tree, 200 for scan and
31 for slew); 4,377 taps come on top. The SRAMs have a typical timing view
only, so every path through them and the SRAM power (2.0 mW per 256x32,
4.5 mW per 256x128, as the specification states) are estimates.
