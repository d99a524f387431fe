ECO 3 (release 1.6)
===================

ECO 3 mends the RE intake of the three released layouts and times the shift
mode at every register. The patches, the copies and the bench are described
in ``eco/README.rst`` (ECO 3). Each released layout was laid out anew from
its patched copy in its grade's flow. The shift-mode constraints changed for
every configuration.

Cause
-----

The intake looked a FIRST beat up only at the head of its input and skid
registers, only while no evaluation ran and only once a bank set and the
correlator were free. ``re_ready`` is the register of the intake's ready
term, so the port still took a beat in the first cycle of an evaluation,
and in the cycle in which a start took the last free bank set. The
evaluation then missed, moved or closed the context, and the beat was looked
up afterwards against the changed contexts, missed, and its symbol was
discarded as stray beats.

In the shift mode ``constraints/shift.sdc`` held ``scan_en`` and
``test_mode`` at 1 on the ports. ``scan_en`` drives the test enable of every
inferred clock gate, and with SE constant at 1 OpenSTA takes the kit gate's
conditional falling arc only. On release 1.4.1 a rising edge reached 1,049
of its 10,156 register clock pins in the shift mode, and 293 ports had no
timed path. Both controls were constants in both modes, so their networks
into about 10,100 flop SE pins and the gates' test pins were never timed.

Fix
---

- The intake looks a FIRST beat up in the cycle after the port takes it,
  and the beat carries the answer (hit, context, ``ns``) until its symbol
  starts. The scheduler accepts the symbol at its lookup: it updates the
  context (last symbol, partial on a gap, closing on the last symbol) and
  counts the symbol in flight from there, so a closing or missed context
  waits for it. The start reads N_RE, SEQUENCE_ID and WINDOW_START of the
  held context, which cannot be freed while a symbol is in flight.
- A FIRST beat in mid-symbol abandons that symbol at once, during an
  evaluation too (added after the review below).
- ``re_ready`` falls at the edge at which the evaluation starts, so the last
  beat taken ahead of it is looked up in the evaluation's first step, which
  changes no context. The scheduler asserts that no lookup falls later in
  an evaluation and that no context counts more than seven symbols in
  flight.
- The shift SDC leaves both controls free. Both inputs of every scan mux are
  then timed at 200 MHz, shift and capture, and both controls are timed
  into their SE pins.

Layouts
-------

==============  ====================================  ========  =======  ========  =====  =======  =========
Run             Change                                Setup,    Hold,    Overflow  DRC    Cells    Cell area
                                                      SS        FF
==============  ====================================  ========  =======  ========  =====  =======  =========
lp_eco3_r1      the low-power flow on the first       +54.9 ps  +9.6 ps  2,657     0      52,074   8,151 um²
                patch of release 1.4.1's copy
1200_eco3_r1    the 1.2 GHz flow on the first patch   +20.6 ps  +7.8 ps  1,852     0      54,472   -
                of release 1.3's copy
1200_eco3_r2    r1 with each chain's tail the         +27.8 ps  +8.8 ps  1,868     0      54,002   8,397 um²
                northernmost flop of its strip
m64_eco3_r1     the derivative's flow on the first    +60.0 ps  +8.4 ps  1,802     0      52,225   8,189 um²
                patch of release 1.5.1's copy
lp_eco3_r2      r1 on the mended patch (abandon in    +70.0 ps  +8.7 ps  1,804     0      52,743   8,211 um²
                an evaluation; released)
1200_eco3_r3    r2 on the mended patch (released)     +37.8 ps  +8.7 ps  1,782     0      54,900   8,466 um²
m64_eco3_r2     r1 on the mended patch (released)     +61.6 ps  +9.8 ps  1,905     0      51,897   8,213 um²
==============  ====================================  ========  =======  ========  =====  =======  =========

Setup and hold are the router's timer on the flow's extraction (``make
lp-eco3-timing TIMING_STAGE=final`` and so on). Overflow is the total of the
global router's congestion report, and DRC the router's markers after
detailed routing. Cell area is the standard cells without taps, from the
flow's final report. The sign-off figures of the released runs are below.

The mended RTL synthesized to 46,296 cells for the low-power layout
(44,691 before), 45,892 for the derivative (44,693) and 48,954 for the
1.2 GHz grade (48,099), with 14, 14 and 22 more sequential cells.

``1200_eco3_r1`` failed the floorplan check's ``scan/ends``: chain 15 ended
at ``u_power_acc.write_data_q[66]``, 59 um below the north edge beside the
accumulator SRAM, outside the northern third. The grade's stitch orders a
strip by clock branch and ends it at the northern end of the last branch,
which lay there. ``r2`` moves the strip's northernmost flop after the head to
the tail (``SCAN_TAIL_NORTHMOST`` in ``flow/config_1200_eco3.mk``), and the
check passed 60 of 60. The variable is set for that layout alone, so every
other layout rebuilds as before.

Hold cells by class (``flow/hold_cells.py`` on the routed netlists):

==========  =============  ==========  ==========  ============  ===========
Class       release 1.4.1  lp_eco3_r2  lp_eco3_t1  1200_eco3_r3  m64_eco3_r2
==========  =============  ==========  ==========  ============  ===========
scan link   980            967         991         1,130         901
SRAM input  8              90          0           6             2
input port  1,160          1,491       1,619       990           1,316
register    669            444         480         474           404
all         2,852          3,021       3,122       2,614         2,643
==========  =============  ==========  ==========  ============  ===========

The clock-gate and other classes (under 40 cells) are left out of the
table but counted in the totals.

On ``lp_eco3_r2`` the low-power layout's taps stopped with three SRAMs'
inputs 0.8 to 3.1 ps over the 10 ps hold margin after the tree (banks
``a[1]``, ``b[2]``, ``b[3]``), and hold repair padded 90 SRAM inputs, as in
the derivative's trial ``a0``. Trial ``lp_eco3_t1`` (``make ECO3=1 GRADE=lp
ECO3_BUILD=build/lp_eco3_t finish`` with the derivative's tap hook,
``flow/m64/post_cts.tcl``, and ``SRAM_TAP_HEADROOM`` 8) left no SRAM input
to repair, with setup +63.3 ps at SS and hold +8.7 ps at FF, but its
input-port class grew by 128 cells on the ``re_data`` inputs and its total
by 101. It was not kept, and the settings were not committed. The input-port
class moves by hundreds of cells between layouts of one netlist (1,160 to
1,619 here), which no run has traced.

Whole sign-off runs of ``lp_eco3_r1``, ``m64_eco3_r1`` and ``1200_eco3_r2``
were stopped after about an hour, with 25 checks passed and none failed,
when the review below changed the RTL.

Review
------

A reading that took no part in the patch worked the intake's hazards
through the first patch (design review, E3-R1 and E3-R2). It found one
case still handled after the evaluation. With all eight contexts busy and
a closing context waiting for its only symbol, a stray FIRST beat taken at
T+5 abandoned that symbol only once the evaluation had ended, because the
abandon waited for ``eval_busy`` to fall. The evaluation found no free
context and dropped entry 1 (``DROP_COUNT[1]`` 1, ``IRQ_STATUS`` 0x1B
against 0x19). The abandon now acts at once. The case became the fifth
first-beat case of the bench, which the first patch fails alone (seven
failures) and the mended one passes. The review also showed the
specification's ``re_ready`` sentence false at the cycle level, and it was
rewritten from the ready term. The in-flight count reached at most 3 of
its 7 over every bench run.

Shift mode
----------

The register clock pins that a rising edge reaches (``make clock-reach``,
OpenSTA on the flow's SPEF at SS, flops and SRAM clock pins):

=====================  ==================  ==================
Layout                 Func                Shift
=====================  ==================  ==================
release 1.4.1, old     10,156 of 10,156    1,049 of 10,156
SDC
lp_eco3                10,168 of 10,168    10,168 of 10,168
1200_eco3              10,165 of 10,165    10,165 of 10,165
m64_eco3               10,170 of 10,170    10,170 of 10,170
=====================  ==================  ==================

The check failed on release 1.4.1 with the old SDC, as it must.

Sign-off
--------

The three whole runs, recorded, side by side at four jobs each, in 1 hour
30 minutes on the inputs of ``639989e``::

  lp_eco3_whole    SIGNOFF PASS grasse_prs_lp_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  1200_eco3_whole  SIGNOFF PASS grasse_prs_1200_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  m64_eco3_whole   SIGNOFF PASS grasse_prs_m64_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their folders are ``build/NAME/signoff/grasse_prs_NAME``. The release bars
then passed on the committed record, side by side in 1 hour 30 minutes::

  lp_eco3_release    SIGNOFF PASS grasse_prs_lp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1200_eco3_release  SIGNOFF PASS grasse_prs_1200_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
  m64_eco3_release   SIGNOFF PASS grasse_prs_m64_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every ``frozen`` item passed against the layout each replaces (ports,
pins, pin order, outline).

==============================  ==================  ==================  ==================
Figure                          lp_eco3_whole       1200_eco3_whole     m64_eco3_whole
==============================  ==================  ==================  ==================
Period                          941 ps              833 ps              941 ps
Setup at SS, func               +77.7 ps            +42.7 ps            +66.9 ps
Hold at FF, func                +8.1 ps             +8.7 ps             +9.7 ps
Setup at SS, shift              +575.4 ps           +993.9 ps           +1,225.2 ps
Hold at FF, shift               +8.1 ps             +8.7 ps             +9.7 ps
Port-register skew              17.0 ps             22.4 ps             17.8 ps
Power at TT, workload           64.24 mW            86.35 mW            68.75 mW
Cell area                       8,210.6 um²         8,466.2 um²         8,213.2 um²
Static IR drop                  1.51% (10.5 mV)     1.92% (13.4 mV)     1.49% (10.4 mV)
Placed cells                    52,733              54,890              51,885
Symbol interval, latency        1,316, 1,587        1,316, 1,587        1,316, 1,587
Coverage, lines and branches    100%, 99.67%        100%, 99.67%        100%, 99.67%
Mutants, all and control        29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
==============================  ==================  ==================  ==================

The released layouts gave, in their own whole runs: setup +60.7, +55.9 and
+56.7 ps, hold +9.5, +9.0 and +7.9 ps, power 63.96, 86.54 and 68.58 mW. The
limit of the low-power layout's power is 68.3 mW and of its cell area
8,312 um²; the other two configurations state no power or area limit.
Hold is now the same in both modes, since the shift mode times the same
registers on the same clock tree. The survivor of the mutants check is
mutant 9 of every release, ``word_valid_q[i]`` stuck at 1 in the result
queue's free-word count.

Own checks and views
--------------------

On the three released runs (``make ECO3=1 GRADE=lp own-checks`` and the
like, and ``clock-reach``), all passed:

======================  ======================  ======================  ======================
Check                   lp_eco3_r2              1200_eco3_r3            m64_eco3_r2
======================  ======================  ======================  ======================
Scan shift              16 chains, 10,122       16 chains, 10,119       16 chains, 10,122
                        flops                   flops                   flops
Four-state reset        PASS                    PASS                    PASS
Input hold, worst       +3.9 ps (FF, no         +5.4 ps (FF, no         +7.0 ps (FF, no
                        driver)                 driver)                 driver)
Clock gating            92.0% of flops          76.2% of flops          92.0% of flops
Spares                  540 in 36 clusters      540 in 36 clusters      540 in 36 clusters
Floorplan check         60 of 60                60 of 60                66 of 66
Clock reach, each mode  10,168 of 10,168        10,165 of 10,165        10,170 of 10,170
======================  ======================  ======================  ======================

Input hold is timed on sign-off's parasitics in both modes at SS, TT and FF,
with the stated driver and with none. ``make views`` wrote the views of the
three layouts (``build/lp_eco3/views`` and the like) on sign-off's
parasitics, and every check of the views passed; in both modes every port
has a timed path with the hand-off SDC and with the committed one. The
Liberty views and flat timing of the hand-off netlist differ by at most
3.3 ps (``lp_eco3``, FF hold of ``s_axi_wvalid``), 0.8 ps (``1200_eco3``, FF
hold of ``s_axi_bready``) and 5.5 ps (``m64_eco3``, SS setup of
``res_ready``), flat timing reading less each time.

Mutants, directed cases and power at rest
-----------------------------------------

Run on the copies and layouts of release 1.6, unchanged since; all passed
as described:

- ``make lp-eco3-gate-mutants`` (44 mutants and the unchanged copy, 26.4
  minutes, two side by side) and ``make m64-eco3-gate-mutants`` (66
  mutants, 37.8 minutes), each judged by sign-off's ``design`` and
  ``bench`` checks of the copy's configuration (tables in
  ``build/lp_eco3/tests/gate_mutants.txt`` and
  ``build/m64_eco3/tests/gate_mutants.txt``). The unchanged copies pass.
  Every mutant that cuts an enable short is killed by the bench (23 of 25
  and 37 of 39) except ``twiddle.held_kept_on_load`` and
  ``twiddle.compare_without_bit_7``, so both targets exit non-zero, as on
  releases 1.4.1 and 1.5.1. Every verdict of the low-power table is that of
  release 1.4.1 (``runs/lp.rst``); ``register.update_stuck_1`` and
  ``register.count_stuck_1`` are killed by 8 and 10 runs of 12 (7 and 9
  there). The derivative's table gives the
  verdicts of release 1.5.1 class by class (``runs/m64.rst``, Gate-enable
  mutants).
- ``make lp-eco3-twiddle-tests`` and ``m64-eco3-twiddle-tests`` (1.2
  minutes each): the unchanged copies pass the three directed cases, and
  each of the two mutants fails every case aimed at it.
- ``make queue-space-eco3`` (2.8 minutes): the result queue property passes
  all twelve runs of each copy; four words are held for 1,274 cycles in
  ``backpressure``, 8 in ``entries`` and, on ``1200_eco3``, 2,599 in
  ``core_reset``. It is not in CI, which runs ``make queue-space`` on the
  older RTLs.
- Idle and standby power, ``make -f flow/idle_power.mk
  standby-parasitics-lp-eco3``, ``standby-power-lp-eco3`` and
  ``idle-power-lp-eco3`` and the like (``build/standby``), on the TT
  parasitics of a sign-off run of the ``parasitics`` check alone:

  =================  ==========  ==========  ==========  ==========  ==========  ==========
  Group (TT)         lp_eco3     1200_eco3   m64_eco3    lp_eco3     1200_eco3   m64_eco3
                     standby     standby     standby     idle        idle        idle
  =================  ==========  ==========  ==========  ==========  ==========  ==========
  SRAMs (Liberty)    1.289 mW    33.582 mW   1.547 mW    1.289 mW    33.582 mW   1.547 mW
  Clock network      2.805 mW    4.088 mW    2.741 mW    2.805 mW    4.088 mW    2.741 mW
  Clock gates        0.419 mW    0.487 mW    0.435 mW    0.419 mW    0.487 mW    0.435 mW
  Flops              1.573 mW    4.262 mW    1.573 mW    1.715 mW    4.418 mW    1.717 mW
  Other              0.063 mW    0.075 mW    0.066 mW    0.568 mW    0.621 mW    0.604 mW
  All                6.149 mW    42.494 mW   6.362 mW    6.796 mW    43.195 mW   7.043 mW
  =================  ==========  ==========  ==========  ==========  ==========  ==========

  Releases 1.4.1 and 1.5.1 read 6.042 and 6.369 mW in standby; the
  low-power layout's 0.107 mW more is on its clock network (2.805 against
  2.694 mW), which was not traced further. The 1.2 GHz grade gates no SRAM
  clock, so its SRAMs' clock pins draw 32.3 mW at 833 ps.
  ``idle-power-faults-lp-eco3`` and ``-1200-eco3`` (with another layout's
  SPEF as the wrong one) and ``standby-power-faults-lp-eco3`` catch every
  bad input.
- The power script prices the clock network at the SDC's period. A first
  run of the 1.2 GHz grade read the 941 ps SDC and gave 37.88 mW in
  standby; the script now fails when the SDC clocks ``clk`` at another
  period than the run (bad input ``other_sdc``, caught on both periods).

Not run on the copies: ``make m64-held-open-proof``. The derivative's copy
differs from release 1.5.1's only in ``grasse_prs.sv``, ``prs_intake.sv``
and ``prs_scheduler.sv`` (compared file by file), none of which the proof
reads.
