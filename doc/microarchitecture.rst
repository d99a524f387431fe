grasse_prs microarchitecture
============================

This note fixes the unit boundaries of the RTL and the handshakes between the
control units and the datapath. Behaviour is defined in
``doc/specification.rst``.

Units
-----

===================  ===================================================  =======
Module               Job                                                  Domain
===================  ===================================================  =======
grasse_prs           top: units, macros, the two reset registers          both
prs_clk_div          ``axi_clk`` gate (``aclken``, ``test_mode``)          both
prs_clock_gate       clock gate wrapper (ICG cell)
prs_axil_regs        AXI4-Lite slave, register file, ``irq``               AXI
prs_resource_table   ``NUM_ENTRIES`` entries, write checks, read port      AXI
prs_scheduler        evaluation, remainder unit, ranking, eight contexts   core
prs_result_queue     four result words, result port                       core
prs_intake           skid register, tag lookup, symbol framing            core
prs_gold_seq         c_init, Nc jump, eight sequence bits a cycle          core
prs_correlator       conjugate multiply, four REs a cycle                  core
prs_ifft_ctrl        pass sequencing, bank and twiddle pins               core
prs_ifft_xbar        read and write crossbars                              core
prs_cmul             one complex twiddle multiplier (three instances)      core
prs_radix4           radix-4 butterfly, scaling                            core
prs_power_acc        tap power, window accumulation                        core
prs_peak_detect      peak and first-path scan                              core
prs_passthrough      two register stages, 257 bits, no reset               core
prs_sram_256x32      ``fakeram7_256x32`` wrapper (eight banks)
prs_sram_256x128     ``fakeram_256x128`` wrapper (twiddle, accumulator)
===================  ===================================================  =======

Registers are written with plain enables; synthesis turns the enables of
wide groups into clock gates. Every macro input comes from a register and
every macro output goes to a register before any wide logic.

Resets
------

``rst_n`` is registered once on ``clk`` and ``s_axi_aresetn`` once on
``axi_clk`` in the top; every unit then sees a synchronous active-low reset
of its own domain. The core keeps ``aclken_q``, ``aclken`` of the cycle
before, which is high in exactly the core cycle that follows an AXI edge.
An AXI-domain request (``doorbell_req``, ``tw_write_req``,
``irq_clear_req``) is held for one AXI cycle and acted on only while
``aclken_q`` is high.

AXI domain to core
------------------

===================  =====  ====================================================
Signal               Width  Meaning
===================  =====  ====================================================
doorbell_req         1      a doorbell was accepted
doorbell_slot        17     its slot number
numerology           2      ``CONTROL.NUMEROLOGY``
tw_write_req         1      a twiddle word was committed
tw_index             8      its index
tw_data              96     its contents
irq_clear_req        1      an ``IRQ_STATUS`` write
irq_clear_mask       5      its data
axi_in_reset         1      the AXI domain is in reset
table read port      \      the scheduler's ``table_index`` selects an entry,
                            whose fields come back in the same cycle
===================  =====  ====================================================

Core to AXI domain: ``core_in_reset``, ``eval_busy``, ``ifft_busy``,
``context_busy[7:0]``, ``irq_status[4:0]``, ``miss_count``,
``abandon_count`` and ``drop_count`` for every entry, all levels.

Scheduler and datapath
----------------------

The contexts live in the scheduler. The datapath asks them for symbols and
reports progress with single-cycle pulses.

===================  ======  ===================================================
Signal               Dir     Meaning
===================  ======  ===================================================
eval_start           to D    an evaluation starts at this edge; ``re_ready``
                             falls with it
eval_busy            to D    an evaluation runs; the intake starts no symbol
lookup_valid,        to S    the tag of a first beat, from the input register
_entry, _slot,               in the cycle after the port took it
_symbol
lookup_hit, _ctx,    to D    combinational answer: an open context accepts
_ns                          the symbol, and the ``ns`` of its current slot
start_ctx            to S    the context of the symbol at the head of the
                             intake
start_re_count,      to D    that context's N_RE, SEQUENCE_ID and WINDOW_START
_sequence_id,
_window_start
sym_abandon, _ctx    to S    the intake abandons the context's current symbol
p5_start, p5_ctx     to S    pass 5 of a symbol of the context begins
p5_discard,          to D    combinational answer: the context is missed, or
p5_first                     no symbol of it has been accumulated yet
sym_done, _ctx       to S    the symbol left the accumulator (or was discarded)
scan_start, _ctx,    to D    scan the context's slot (only while the queue has
_shift                       room and no scan runs)
scan_done, _peak_    to S    the scan's peak power, peak tap and first-path tap
power, _peak_tap,
_first_tap
===================  ======  ===================================================

A symbol is accepted when its first beat is looked up, one cycle after the
port takes it. The lookup updates the context at once (last symbol seen,
partial on a gap, closing on the last symbol of the last repetition), and
the answer travels with the beat through the skid register until its symbol
starts. ``re_ready`` falls at the edge at which ``eval_busy`` rises, so the
last beat taken ahead of an evaluation is looked up in the evaluation's
first step, which changes no context. A first beat that arrives before the
current symbol is complete abandons that symbol at once, during an
evaluation too, so that evaluation can allocate a context that it frees. A
context counts its symbols in flight
(accepted, not yet done or abandoned) and is drained when that count is
zero. Releases before ECO 3 look a first beat up only when it reaches the
head of the intake outside an evaluation, and count a symbol from its start.

IFFT banks
----------

Two sets of four ``fakeram7_256x32`` banks, ``u_bank_a[0..3]`` and
``u_bank_b[0..3]``. ``prs_ifft_ctrl`` owns the bank and twiddle pin
registers. For each pass it alternates the sets, the intake writes the set
that the IFFT does not need, and the twiddle load takes a cycle of the
twiddle RAM in place of an issue.

Result delay
------------

``RESULT_DELAY`` is 74 cycles: from the rising edge at which the
accumulator writes a context's last word to the edge after which
``res_valid`` is high, with the queue empty and no other scan running.

=====================================  ======
Step                                   Cycles
=====================================  ======
last write to ``sym_done``             1
``sym_done`` to ``scan_start``         1
peak pass, 32 reads and 2 to settle    34
first-path pass, 32 reads, pipeline    37
``scan_done`` to ``res_valid``         1
=====================================  ======

The bench takes ``latency_cycles`` as the time from the first accepted
beat to ``res_valid`` less this number.

Derivative grasse_prs_m64
-------------------------

The derivative ``grasse_prs_m64`` has the function of release 1.4.1
(release 1.1's function with the power patch), bit for bit at the ports,
for a memory library whose widest 256-deep word is 64 bits. Each
256 x 128 RAM, the twiddle RAM ``u_twiddle`` and the accumulator RAM
``u_acc``, is built from two ``fakeram_256x64`` halves; the eight
``fakeram7_256x32`` banks stay. The block has twelve SRAMs: the eight banks
and two pairs of halves.

Only the wrapper ``prs_sram_256x128`` changes (``eco/m64.patch``, applied to
a copy of the low-power layout's patched RTL). Its ports are those of
release 1.4.1, so no unit, no instance of the top and no pin register
changes: the units already drive and capture the whole 128-bit word from
registers, and the wrapper splits it.

===========  ==================  ===================================  ===========================
RAM          Half (instance)     Word bits held (word of the unit)     Fed by / feeds
===========  ==================  ===================================  ===========================
twiddle      ``u_macro_low``     63:0: w1 (31:0), w2 (63:32)           multipliers 1 and 2
twiddle      ``u_macro_high``    127:64: w3 (95:64), 127:96 zero       multiplier 3
accumulator  ``u_macro_low``     63:0: tap fields 0 to 3               taps 8k to 8k+3 of a group
accumulator  ``u_macro_high``    127:64: tap fields 4 to 7             taps 8k+4 to 8k+7 of a group
===========  ==================  ===================================  ===========================

Bit ``b`` of a half is bit ``b`` of the word in the low half and bit
``64 + b`` in the high half: the halves keep the word's order, so that every
16-bit field and every 32-bit twiddle lies inside one half, and no field is
cut at the seam.

Chip enable and write mask
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fakeram_256x64`` has no bit write mask: a write writes the whole half.
The wrapper therefore gives each half a chip enable and a write enable of
its own (``enable_low``/``enable_high``, ``write_low``/``write_high``), which
together are the per-half write mask, and a clock gate of its own opened by
that half's chip enable. An access opens only the halves whose bits it
needs. Worked through every access of the two RAMs, every access needs both:

- Twiddle read: every issue's word feeds all three multipliers of the
  radix-4 butterfly (w1, w2 from the low half, w3 from the high half).
- Twiddle write (boot load; a ``TW_DATA2`` write commits word ``TW_INDEX``):
  the commit writes the whole triple ``{TW_DATA2, TW_DATA1, TW_DATA0}``; the high half's bits 127:96 are
  written with zeros, as in release 1.4.1, where they are never read.
- Accumulator write: the write of a group carries all eight saturated sums
  of the group at once (the first symbol writes without reading).
- Accumulator read of the old word, and each word of the peak and
  first-path passes: all eight fields are added or compared (the peak's
  first stage pairs fields 2k and 2k+1, both in one half).

So in the derivative both halves' enables equal the unit's enable and both
write enables the unit's write; the split wires them apart so that each half
has its own gate, and each half's enable is a place where a gate-enable
mutant can cut an access short (derivative run record, Gate-enable mutants). A
half that opened alone would read or write a half word, and no access of the
design asks for one.

Clock gates
~~~~~~~~~~~

Each of the twelve SRAMs has its own ``prs_clock_gate`` behind its own
enable, and ``test_mode`` opens every one of them, as in release 1.4.1 and
as the specification (Clocking) says. In the shift mode both ``test_mode``
and ``scan_en`` are high, so every SRAM is clocked in every shift cycle. The wrapper's both-edge assertion is kept
for each half: an access seen at a rising edge must show a rising clock at
that half's macro before the next falling edge. The two gates of one RAM
take the same enable; the wrapper instantiates the gate cell twice, and the
synthesized netlist keeps four gates for the four halves, each driving one
clock pin (``u_twiddle.u_clock_gate_low.u_icg`` and its like).

Reset and scan
~~~~~~~~~~~~~~

The units' pin registers are reset as before, so a core reset closes both
halves of a RAM in the same cycle and neither half sees an access that the
other misses. The SRAMs are not in the scan chains; in shift their clocks
run and their inputs follow the shifting pin registers, so they read and
write at random and the twiddle and accumulator contents are lost across a
scan test, as in release 1.4.1: firmware loads the twiddles again after one.

Timing and power
~~~~~~~~~~~~~~~~

The 256 x 64 view has the 256 x 128 view's clock-to-output, setup, hold and
pin loads; both are a single typical view that the flow and sign-off use at
every corner, so SRAM timing and power at SS and FF are estimates. Each
data pin still has one driver and one load, but each address, enable and
write pin register of a RAM now drives two macros whose pins stand 42.192 um
apart, and each half's hold is judged on its own tap, from inputs that it
shares with the other half. The sign-off run's SRAM gate table lists setup
and hold at the inputs of each half. Each clock pin still draws 1.345 pJ at each edge,
so the split doubles the clock energy of the two RAMs: with release 1.4.1's
duties (twiddle 61.5%, accumulator 4.2%) the second halves add about
2 x 1.345 pJ x 1.0627 GHz x (0.615 + 0.042) = 1.9 mW of Liberty power, and
the stated SRAM power rises from 2 x 4.5 to 4 x 2.83 mW (+2.32 mW). The
derivative has no locked power goal; the measured figures are compared with
release 1.4.1 in ``runs/m64.rst``.
