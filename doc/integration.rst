grasse_prs integration notes
============================

These notes are for the team that places grasse_prs in the modem. The
ports and registers are in ``doc/interface.rst``.

Clock and enable
----------------

- One clock, ``clk``, enters the macro at the north edge near x 94 um. The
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
5 fF on every output. The west and east port registers are balanced within
30 ps of the mean clock arrival.

Firmware sequence
-----------------

1. Write ``CONTROL.NUMEROLOGY``.
2. Load the 256 twiddle words: ``TW_INDEX = 0``, then ``TW_DATA0``,
   ``TW_DATA1``, ``TW_DATA2`` for each word.
3. Write words 1 to 3 of each resource entry, then word 0 with VALID set.
4. Set ``IRQ_ENABLE``.
5. At the start of every slot, write ``DOORBELL`` with the slot number. Wait
   for ``IRQ_STATUS.EVAL_DONE`` before changing the table.

The demodulator sends each scheduled resource's REs with the tag of
``doc/specification.rst`` (RE intake) and sets FIRST on the first beat of
every symbol.

Power
-----

The macro has one supply pair, VDD and VSS, on an M8/M9 mesh that the
modem's grid joins at the die edges. The static drop inside the macro is
held to 3% of the supply, as the specification asks. That limit is
the macro's share; the modem's own grid down to the macro's edge must fit
its drop on top of it, since the two add.

Scan
----

Every flop except the SRAMs' is scanned in 16 chains, with heads on
``scan_in`` and tails on ``scan_out`` at the north edge. In the shift mode
``test_mode`` and ``scan_en`` are both high and ``clk`` runs at up to
200 MHz. The chains are stitched by placement, and the scan cell's output is
inverted, so the order and polarity of every chain are written out by the
flow with the netlist.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, the netlist, Liberty and
SPEF at SS, TT and FF, and the SDC of both modes (``flow/README.rst``).

- The Liberty views carry no on-chip-variation derate. The integrating level
  applies its own, as the macro's sign-off applied 5% (10% on the SRAMs).
- The clock tree is held in the views as clock-tree-path arcs, so the
  integrating level must time them with a propagated clock.
- The views were written from the functional SDC without its driving cell.
  Timed flat that way, hold on the ``scan_in`` inputs misses by up to 10 ps
  at SS, where the macro's own SDC, with ``BUFx2_ASAP7_75t_L`` driving every
  input, meets it by 16 ps. The integrator's own drivers decide this, so
  the scan inputs want a driver no stronger than that buffer, or a hold
  buffer at the integrating level.
- The LEF obstructs M8 and M9 over the whole die, supply pins included. The
  modem's grid joins the mesh at the die edges, as the power plan states,
  and not by vias dropped inside the outline.
- The macro is flat, so there is no hierarchy inside it to time across.
