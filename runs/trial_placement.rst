Trial placement at 941 ps
=========================

These runs took the full-size RTL through synthesis, floorplan, scan swap,
global placement, scan stitch and detailed placement at the slow corner,
with scan flops, inferred clock gates, 5% derates and 28 ps of setup
uncertainty in, and judged setup at the placement wire estimate
(``make place``, then an OpenSTA report on the placed DEF).

Run P1: NUM_ENTRIES 16, stock synthesis margin
----------------------------------------------

The placed design missed by 124 ps (TNS -4,036 ps). Every failing path was
in the IFFT datapath, from the twiddle multipliers' partial products into
the product sums and from the product sums into the first radix-4 level::

  u_ifft.u_datapath.g_cmul[1].u_cmul.sum_real_q[17]        (startpoint)
  ... 8 x AO32 / AO33 ...  10 x FAx1 CON ...  FAx1 SN
  u_ifft.u_datapath.u_radix4.level1_diff13_real_q[32]/D    slack -123.6

Synthesis had estimated the same path as met by 4 ps. It had built the
34-bit sums as full-adder ripple chains (FAx1, about 40 ps a bit), which
its wire estimate allowed; scan cells, wire loads and the fan-out of the
operand bits then took the margin. The sizing figures of this run gave
NUM_ENTRIES 24 (estimated 47,600 placed cells, against 43,600 at 16 and
39,000 at 8), and the top's default was set to 24.

Run P2: NUM_ENTRIES 24, synthesis setup margin 120 ps
-----------------------------------------------------

Synthesis now sees 148 ps of setup uncertainty in place of 28. The placed
WNS improved to -89 ps, with the same adders still partly ripple chains of
FAx1 cells.

Run P3: NUM_ENTRIES 24, margin 120 ps, no FAx1 cells
----------------------------------------------------

With FAx1 set dont-use, the sums are built from plain gates as prefix
networks. The first placement stopped in the scan stitch, because the
larger outline left the two eastern strips under the accumulator RAM with
no flop in the northern sixth; the stitch now borrows northern flops from
the nearest strip that can spare them. The accumulator RAM was also moved
onto the M4 track grid, after the router had found no access point for 267
of its pins in the first routing attempt at 16 entries (DRT-0073).

=======  =======  ========  =========  ===========  ========  =====
Run      Entries  Cells     WNS (ps)   TNS (ps)     SLVT      Notes
=======  =======  ========  =========  ===========  ========  =====
P1       16       44,140    -124       -4,036       11.2%     ripple adders
P2       24       47,922    -89        -1,142       8.1%      margin 120 ps
P3       24       50,316    -23        -124         4.4%      no FAx1
=======  =======  ========  =========  ===========  ========  =====

The nine endpoints still failing in P3 are product registers of the
second twiddle multiplier and bits 32 and 33 of the first radix-4 level.
That is within 5% of the period (-47 ps) at placement, which the trial asks
for; the clock tree's repair is left to close them. Synthesized cell area
went up from 6,470 to 6,970 um2 without FAx1.

Not checked in these runs: hold (meaningful only after the tree), the fast
corner, routability.
