grasse_prs interface
====================

The ports and registers of grasse_prs, as seen by the chip integrator and by
firmware. Behaviour behind them is defined in ``doc/specification.rst``.

Ports
-----

All timing is against the rising edge of ``clk``, except the AXI4-Lite
ports and ``irq``, which are timed against ``axi_clk`` (``clk`` with
``aclken``). Budgets are the outside share of the cycle.

==================  =====  =====  ========  ======  ==============================================
Port                Dir    Width  Clock     Edge    Meaning
==================  =====  =====  ========  ======  ==============================================
clk                 in     1      (root)    north   core clock, 941 ps
rst_n               in     1      clk       north   core reset, active low, synchronous
aclken              in     1      clk       north   AXI clock enable, high in every other cycle
re_valid            in     1      clk       west    RE beat valid (400 ps)
re_ready            out    1      clk       west    RE beat accepted (400 ps)
re_data             in     128    clk       west    four REs, RE i in [32i+31:32i], I upper
re_tag              in     16     clk       west    beat tag
pt_in_valid         in     1      clk       west    neighbour bus valid (470 ps)
pt_in_data          in     256    clk       west    neighbour bus data (470 ps)
pt_out_valid        out    1      clk       east    ``pt_in_valid`` two cycles later (470 ps)
pt_out_data         out    256    clk       east    ``pt_in_data`` two cycles later (470 ps)
res_valid           out    1      clk       east    result word valid (380 ps)
res_ready           in     1      clk       east    result word accepted (380 ps)
res_data            out    64     clk       east    result word
s_axi_aresetn       in     1      axi_clk   north   AXI reset, active low, synchronous
s_axi_awvalid       in     1      axi_clk   north   write address valid (900 ps)
s_axi_awready       out    1      axi_clk   north
s_axi_awaddr        in     12     axi_clk   north   byte address
s_axi_wvalid        in     1      axi_clk   north
s_axi_wready        out    1      axi_clk   north
s_axi_wdata         in     32     axi_clk   north
s_axi_wstrb         in     4      axi_clk   north   must be 1111
s_axi_bvalid        out    1      axi_clk   north
s_axi_bready        in     1      axi_clk   north
s_axi_bresp         out    2      axi_clk   north   OKAY (00) or SLVERR (10)
s_axi_arvalid       in     1      axi_clk   north
s_axi_arready       out    1      axi_clk   north
s_axi_araddr        in     12     axi_clk   north
s_axi_rvalid        out    1      axi_clk   north
s_axi_rready        in     1      axi_clk   north
s_axi_rdata         out    32     axi_clk   north
s_axi_rresp         out    2      axi_clk   north
irq                 out    1      axi_clk   north   level interrupt (900 ps)
scan_en             in     1      clk       north   scan shift enable
test_mode           in     1      clk       north   holds the AXI and SRAM clock gates open
scan_in             in     16     clk       north   chain heads
scan_out            out    16     clk       north   chain tails
==================  =====  =====  ========  ======  ==============================================

The AXI slave takes a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high, and asserts ``s_axi_awready`` and ``s_axi_wready`` together for
one cycle. It handles one write and one read at a time. Address bits 1:0 are
ignored. A write with ``s_axi_wstrb`` other than 1111, or to an address not
listed below, is refused with SLVERR; a read of such an address returns zero
with SLVERR. ``s_axi_awprot`` and ``s_axi_arprot`` are not ports, because
every access is treated alike.

Registers
---------

"AXI" registers live in the AXI domain and survive a core reset. "Core"
registers live in the core domain; an access to them while the core is in
reset completes with SLVERR (reads return zero).

=================  ======  ======  ======  ==============================================
Register           Offset  Access  Domain  Contents
=================  ======  ======  ======  ==============================================
INFO               0x000   RO      AXI     [7:0] NUM_ENTRIES, [11:8] contexts (8), [15:12] REVISION, [31:16] 0x5052
CONTROL            0x004   RW      AXI     [1:0] NUMEROLOGY (mu)
DOORBELL           0x008   RW      AXI     [16:0] slot number; a read returns the last one accepted
STATUS             0x00C   RO      core    [0] EVAL_BUSY, [1] IFFT_BUSY, [2] RESULT_FULL, [15:8] CONTEXT_BUSY
IRQ_STATUS         0x010   RW1C    core    [0] EVAL_DONE, [1] DROP, [2] MISS, [3] RESULT, [4] ABANDON
IRQ_ENABLE         0x014   RW      AXI     [4:0], one bit for each IRQ_STATUS bit
MISS_COUNT         0x018   RO      core    [15:0] contexts closed as missed, saturating
ABANDON_COUNT      0x01C   RO      core    [15:0] symbols abandoned, saturating
TW_INDEX           0x020   RW      AXI     [7:0] twiddle index k of the next commit
TW_DATA0           0x024   RW      AXI     W^k, I in [31:16], Q in [15:0]
TW_DATA1           0x028   RW      AXI     W^2k
TW_DATA2           0x02C   RW      AXI     W^3k; a write commits the word (below)
ENTRY_W0[e]        0x100   RW      AXI     entry e word 0, at 0x100 + 16e
ENTRY_W1[e]        0x104   RW      AXI     entry e word 1
ENTRY_W2[e]        0x108   RW      AXI     entry e word 2
ENTRY_W3[e]        0x10C   RW      AXI     entry e word 3
DROP_COUNT[e]      0x400   RO      core    [15:0] drops of entry e, saturating, at 0x400 + 4e
=================  ======  ======  ======  ==============================================

Bits not listed read as zero and are not written. A write to a read-only
register is refused with SLVERR. Counters and interrupt status are cleared
by a core reset only. Reads of ``DOORBELL`` and ``TW_DATA2`` return AXI
registers, so they complete with OKAY during a core reset; only their
writes need the core.

- ``CONTROL``: a write while any entry is valid is refused with SLVERR.
  ``NUMEROLOGY`` must not change while ``STATUS.CONTEXT_BUSY`` is non-zero.
- ``DOORBELL``: a write starts an evaluation for the slot in bits 16:0
  (bits 31:17 are ignored). It is refused
  with SLVERR, and nothing starts, while the core is in reset, while an
  evaluation runs, or when the slot is ``SLOTS`` or more.
- ``IRQ_STATUS``: writing 1 to a bit clears it. The clear acts at the first
  ``clk`` edge after the AXI edge at which ``s_axi_bvalid`` rises; an event
  at that edge keeps the bit set. ``RESULT`` is set by a result word that
  enters the result queue, in revision 0 by every word and from revision 1
  on only by a word with MISSED clear. A MISSED word then sets no
  ``RESULT``, and firmware learns of the miss from ``MISS``, which is set
  when the context closes.
- ``STATUS``: the bits are levels of the core domain, sampled when the read
  completes. ``IFFT_BUSY`` is 1 from the end of a symbol's intake until its
  last window tap has left the IFFT, and 0 when no symbol is there.
  ``RESULT_FULL`` (revision 2 on) is 1 while the result queue holds four
  words, so that new occasions may be dropped because results are not
  taken, and 0 otherwise. It is 0 after a core reset. Revisions 0 and 1
  read 0 in bit 2.
- ``INFO.REVISION``: 0 in releases 1.0 and 1.0.1, 1 in release 1.1 (ECO 1)
  and in the 1.2 GHz layout of release 1.2, and 2 in release 1.3 (ECO 2 on
  the 1.2 GHz layout). Firmware that serves several reads it once to tell how
  ``RESULT`` behaves and whether ``RESULT_FULL`` exists.
- ``TW_DATA2``: the write stores ``{TW_DATA2, TW_DATA1, TW_DATA0}`` in bits
  95:0 of twiddle word ``TW_INDEX`` (bits 127:96 are written as zero) and
  increments ``TW_INDEX`` modulo 256. In core reset it is refused with
  SLVERR, nothing is stored, the ``TW_DATA2`` register included, and
  ``TW_INDEX`` holds. The twiddle RAM cannot be read back.
- A write to the resource table or to ``CONTROL`` while an evaluation runs
  is held until it ends.

Resource entry words
--------------------

=====  =======  ============  ============================================
Word   Bits     Field         Range
=====  =======  ============  ============================================
W0     0        VALID
W0     2:1      LAYER         0 to 3
W0     7:4      PRIORITY      0 (highest) to 15
W0     13:8     REPETITIONS   1 to 32
W0     19:16    START_SYMBOL  0 to 13
W0     23:20    NUM_SYMBOLS   1 to 14
W0     27:24    COMB          2, 4, 6 or 12
W0     31:28    COMB_OFFSET   below COMB
W1     16:0     PERIOD        REPETITIONS to SLOTS
W1     27:24    FP_SHIFT      0 to 15
W2     16:0     SLOT_OFFSET   below PERIOD
W2     31:24    DEADLINE      REPETITIONS to 255
W3     9:0      PRB_COUNT     N_RE = PRB_COUNT x 12 / COMB from 1 to 1,024
W3     21:10    SEQUENCE_ID   0 to 4,095
W3     31:22    WINDOW_START  0 to 1,023
=====  =======  ============  ============================================

The write rules of ``doc/specification.rst`` (Resource entries) apply: W0
with VALID set is checked against every field, also when the entry is
already valid, W0 with VALID clear is stored unchecked, and W1 to W3 are
writable only while VALID is clear. A write held during an evaluation is
held even when it will be refused. ``s_axi_aresetn`` clears every entry to zero.

RE tag and result word
----------------------

Both are defined in ``doc/specification.rst`` (RE intake, Result word).
