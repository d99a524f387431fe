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
eval_busy            to D    an evaluation runs; the intake takes no beat
lookup_entry/slot/   to S    the tag of a first beat, from intake registers
symbol
lookup_hit, _ctx     to D    combinational answer: an open context accepts it
lookup_re_count,     to D    that context's N_RE, SEQUENCE_ID, ``ns`` of its
_sequence_id, _ns,           current slot and WINDOW_START
_window_start
sym_start, _ctx,     to S    the intake begins a symbol for the context (same
_symbol                      cycle as the hit; never while ``eval_busy``)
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

A context counts its symbols in flight (started, not yet done or abandoned)
and is drained when that count is zero.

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
