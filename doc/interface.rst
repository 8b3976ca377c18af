=====================
wsg_slice interface
=====================

``wsg_slice`` grids radio visibilities with w-stacking. It takes one
visibility per AXI4-Stream beat from the west, accumulates it into four
resident w-layer grids, and sends retiring layers east on a valid-only
stream. Software loads the kernel table and reads the slice's counters over
APB. This page gives what is seen at the ports and registers, fully enough to
verify the block from. It describes the four-lane macro ``wsg_slice``. The
two-lane macro ``wsg_slice_lanes2`` has the same ports and behaviour but for
the few points in the last section, Two-lane slice.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west stream ready
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - one visibility a beat
   * - ``m_drain_valid``
     - out
     - 1
     - clk
     - east beat valid (no ready)
   * - ``m_drain_last``
     - out
     - 1
     - clk
     - beat 255 of a layer
   * - ``m_drain_layer``
     - out
     - 9
     - clk
     - layer number L of the beat
   * - ``m_drain_data``
     - out
     - 256
     - clk
     - four grid words
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - not used
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer failed
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 in test, with the internal resets held inactive
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, clock-gate test enable
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs, chains 0 to 14 on ``clk`` and 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, tied low in the RTL

Every data port is registered at the boundary. ``s_axis_tready`` is its
register ANDed with the core domain's internal reset, and ``apb_pready``
and ``apb_pslverr`` likewise in the ``pclk`` domain.

West stream
===========

A beat is transferred on a rising ``clk`` edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. Outside reset and the post-reset clear,
``s_axis_tready`` falls only when the two-entry input buffer is full. The
sorter therefore sees a stall of the slice only as back-pressure through that
buffer. In a long stall up to four accepted beats wait before
``s_axis_tready`` falls: two in the buffer, one in the head's front register
and one visibility that the head has started but not yet issued.

.. list-table:: Input beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - I, signed
   * - 31:16
     - Q, signed
   * - 36:32
     - u cell
   * - 45:40
     - u kernel phase
   * - 52:48
     - v cell
   * - 61:56
     - v kernel phase
   * - 71:64
     - w first layer (0 to 255)
   * - 77:72
     - w kernel phase
   * - 80
     - tile close

Other bits are ignored.

Gridding
--------

A gridded visibility adds to 8 x 8 cells in each of the four layers
``w_first + k`` (k = 0 to 3). Cell (X, Y) of layer L with X = u + x and
Y = v + y (x, y = 0 to 7) receives, separately for I and Q::

   r(y,k)  = rhe(vtap(y) * wweight(k), 15), saturated to 0xFFFF     (unsigned Q1.15)
   wv(y,k) = rhe(D * r(y,k), 15)                                    (18 bits signed, D = I or Q)
   p(x,y,k)= rhe(wv(y,k) * utap(x), 10)                             (24 bits signed)
   cell    = sat32(cell + p)

``rhe(a, n)`` drops the low n bits of the exact product with rounding half to
even. ``utap(x)`` is coefficient x of the u phase, ``vtap(y)`` coefficient y
of the v phase, and ``wweight(k)`` coefficient k of the w phase. ``sat32``
clamps to the signed 32-bit range.

Kernel table
------------

256 words of 64 bits, coefficient i of a word in bits 16i+15:16i, unsigned
Q1.15. Words 2p and 2p+1 hold taps 0 to 3 and 4 to 7 of kernel phase p (u
and v share them). Word 128+p holds the four layer weights of w phase p.
Words 192 to 255 are read and written like the others and are not used. The
table is not cleared by any reset.

For each visibility the evaluator reads five words in this order: 2p and
2p+1 of the u phase, 2p and 2p+1 of the v phase, and 128+p of the w phase.

Window, retire and drain
------------------------

The window has a base B (9 bits) or is empty. It is empty after the core
reset and after every tile close. Resident layers are B to B+3.

A beat is out of contract, and is dropped, when its u cell or v cell is
above 24, or when the window is not empty and its w first is below B.
A dropped beat is counted in BEATS_DROPPED and sets STATUS.DROPPED. It does
not set or move the window, and it is no hazard predecessor. If it carries
tile close, the resident layers drain (nothing if the window is empty) and
the window becomes empty.

For a beat in contract, in this order:

1. If the window is empty, B becomes w first.
2. If w first is above B, the layers B to min(w first, B+4) - 1 retire. They
   drain, and B becomes w first.
3. The visibility is gridded.
4. If it carries tile close, layers B to B+3 drain and the window becomes
   empty.

For example, with B = 10 a beat in contract with w first 12 retires layers 10
and 11, which drain in that order. B becomes 12, the resident layers are 12 to
15, and the beat is gridded into them. A later beat with w first 11 is
dropped. A beat with w first 20 would have retired all four layers 10 to 13.

A drain sends each layer as 256 beats on consecutive ``clk`` cycles, beat a
at address a (0 to 255), layers in ascending L. Beat a carries the grid words
at address a of the layer's four banks, that is cells X = 4(a mod 8) to
4(a mod 8)+3 of row Y = a div 8, cell X in bits 64(X mod 4)+63:64(X mod 4).
A grid word is {Q[31:0], I[31:0]}. ``m_drain_layer`` carries L and
``m_drain_last`` is 1 on beat 255. A drained layer reads as zero when it is
next used. Layers that no visibility touched drain as zeros. While
``m_drain_valid`` is 0, ``m_drain_layer``, ``m_drain_last`` and
``m_drain_data`` are 0, except in the first cycle after the core registers
take their reset (see Resets).

Every drain beat is fixed by the sequence of accepted beats and the table
alone, whatever the stalls, APB traffic or timing. The one thing that timing
decides is which table state a visibility in flight at the start of load mode
uses (see Table access).

A drain starts when the hazard unit stops the head for it, in the cycle in
which the drain event reaches issue stage P9. Its first bank read comes 6
cycles later, 5 of them for the tail's flush, and its first beat leaves
exactly 3 cycles after that read, so 9 cycles after the drain starts. The
requirements allow at most 6, which this design misses (see the README's
open points).

Hazard stall
------------

Visibilities are issued row by row, four cycles a row, two cells a cycle,
so a visibility takes 32 cycles. Only row 7 of visibility n can meet row 0
of visibility n+1, when ``v(n+1) = v(n) + 7`` and
``|u(n+1) - u(n)| <= 7``. The slice then holds visibility n+1 for::

   S = max over X in both column ranges of 2*(o(n,X) - o(n+1,X)) + 2, at least 0

where ``o(m,X)`` is 1 if ``X - u(m) >= 4`` and 0 otherwise, and u(m) is the
u cell of visibility m. S is 0, 2 or 4. The hold is S less the cycles that
have already passed between the last read issue of n and the first of n+1,
stall cycles of other causes included. For v(n+1) = v(n) + 7 the formula
gives:

.. list-table::
   :header-rows: 1

   * - u(n+1) - u(n)
     - S
   * - 1 to 7
     - 4
   * - -3 to 0
     - 2
   * - -7 to -4
     - 0

For example, with S = 4, if the head has no visibility to issue for the first
two cycles after the last read of n, those two cycles count as CYC_IDLE and
the head then holds n+1 for two more cycles, which count as STALL_HAZARD. A
two-cycle table access in the same place counts as STALL_TABLE and shortens
the hold in the same way.

Resets
======

Both resets are synchronized in their own domain, in assertion and release,
so a reset takes effect at the second or third rising edge of its clock after
the pin falls (the third when the pin falls close to the first edge). Just
after that edge the domain's internal reset is asserted and its ready output
falls. The registers behind the port take their reset values one or two edges
later, so ``m_drain_valid`` may still carry one or two beats of a drain in
progress. Release is delayed in the same way. In ``scan_mode`` both internal
resets are held inactive, whatever the pins do.

``rst_n`` alone. The core's registers are reset. A drain in progress stops
with ``m_drain_valid`` low, and the beats not yet sent are lost. The input
buffer and the head empty, and the beats in them are lost. The window becomes empty,
load mode ends and the counters become zero. After release the slice writes
zero to every grid bank (256 cycles) with ``s_axis_tready`` low, then raises
``s_axis_tready``. The kernel table keeps its contents. On the APB side
STATUS.CORE_RESET reads 1 from reset until the clear is done, and a transfer
that needs the core ends with PSLVERR while it is seen.

``presetn`` alone. The APB registers return to their reset values, and
``apb_pready`` and ``apb_pslverr`` are low. A core request already sent survives the reset, runs
to its acknowledge in the core and has its response discarded, so a table
write cut short this way may or may not be done. The core goes on gridding,
and load mode is unchanged. After release the APB side sends nothing until
the core's acknowledge of the earlier request has fallen.

Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles, ``presetn`` low for
8 ``pclk`` cycles. Each clock must run while its reset is low. ``pclk`` must
also run while ``rst_n`` is low and through the post-reset clear, at least
until STATUS.CORE_RESET has read 1, because a core transfer waiting on a core
reset that the APB side never sees does not end. At other times either clock
may stop. The core grids and drains without ``pclk``, and a core transfer
waits while ``clk`` is stopped.

For example, let ``rst_n`` fall between edges 0 and 1, away from edge 1:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - effect
   * - 1
     - the first synchronizer stage samples the low pin
   * - 2
     - a beat offered here can still be accepted (it is then lost), and
       ``s_axis_tready`` falls just after this edge
   * - 3
     - no beat is accepted
   * - 3 or 4
     - the core registers take their reset values, and ``m_drain_valid`` is
       low after this edge

If ``rst_n`` rises between edges r and r+1, the internal reset is released
just after edge r+2 (r+3 near an edge), and the post-reset clear follows with
``s_axis_tready`` low. ``presetn`` works the same way on ``pclk`` edges, with
``apb_pready`` in place of ``s_axis_tready``.

A core transfer that is waiting when ``rst_n`` falls ends normally if the
core's acknowledge reaches the APB side before STATUS.CORE_RESET does, and
otherwise with PSLVERR 1. Both outcomes are correct. A table write can
therefore end with PSLVERR 1 although its word was written, when the core
finished it just before its reset. The word of a table write cut by
``rst_n`` holds either its old or its new value, and the new one whenever
the write ended with PSLVERR 0.

A core transfer whose setup phase comes after ``rst_n`` has taken effect ends
with PSLVERR 1 and no effect if it is set up more than two ``pclk`` cycles
before ``s_axis_tready`` rises after the clear. This also holds for a
transfer that starts in the first ``pclk`` cycle after a minimum-length
``rst_n`` rises, while STATUS.CORE_RESET may still read 0, because the
transfer reaches the core only after the flag is seen. A core transfer set
up later, until STATUS.CORE_RESET has read 0, may end either way, and takes
effect exactly when it ends with PSLVERR 0. Local registers answer as usual
throughout.

A table read that ends with PSLVERR leaves TABLE_RDATA unchanged. A counter
read that ends normally returns the snapshot taken before the reset.
``rst_n`` clears the snapshot with the counters, so every counter reads 0
until the first SNAPSHOT write after the clear. A SNAPSHOT or CTRL write cut
by ``rst_n`` leaves no trace in the core after the clear, whichever way the
transfer ended.

With both resets at their minimum lengths, a core transfer in flight is
abandoned by the master or ends with PSLVERR, a cut table write leaves its
word with the old or the new value, and the APB registers read their reset
values. The first core transfer after ``presetn`` is released ends with
PSLVERR while the post-reset clear runs.

APB registers
=============

Transfers follow APB4 with wait states. ``apb_pprot`` is ignored. PSLVERR
is 1 only together with PREADY, in every cycle, an APB reset included.
Release 1.0 of ``wsg_slice`` differed in one cycle: where ``presetn`` took
effect in the cycle in which a transfer's error was registered, its PSLVERR
stayed 1 for that cycle while PREADY was already 0.

Writes to CTRL, SNAPSHOT and TABLE_CMD and reads of the counters are core
transfers (marked *core* in the table). Every other access, to these
registers too, is local. A local register answers with one wait state. A
core transfer completes only after a request to the core and its
acknowledge, with PREADY low meanwhile, and around a core reset it can end
with PSLVERR 1 and no effect (see Resets). Writes to read-only registers are
ignored, and reads of the write-only SNAPSHOT and TABLE_CMD return 0, both
with PSLVERR 0. Byte strobes apply to CTRL, TABLE_ADDR and the two
TABLE_WDATA registers, and not to SNAPSHOT or TABLE_CMD.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - RO
     - 0x57534704
     - block identity, low byte LANES
   * - 0x004
     - CTRL
     - RW, core
     - 0
     - bit 0 LOAD: 1 enters table load mode, 0 leaves it
   * - 0x008
     - STATUS
     - RO
     -
     - bit 0 CORE_RESET (core in reset or post-reset clear), bit 1 LOAD_ACTIVE, bit 2 DROPPED (a beat was dropped since the last snapshot)
   * - 0x00C
     - SNAPSHOT
     - WO, core
     -
     - any write copies the counters into the snapshot, and clears DROPPED
   * - 0x010
     - TABLE_ADDR
     - RW
     - 0
     - table word address, bits 7:0
   * - 0x014
     - TABLE_WDATA_LO
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x018
     - TABLE_WDATA_HI
     - RW
     - 0
     - bits 63:32 of the word to write
   * - 0x01C
     - TABLE_CMD
     - WO, core
     -
     - bit 0 = 1 writes TABLE_WDATA to TABLE_ADDR, 0 reads TABLE_ADDR into TABLE_RDATA
   * - 0x020
     - TABLE_RDATA_LO
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x024
     - TABLE_RDATA_HI
     - RO
     - 0
     - bits 63:32 of the last word read
   * - 0x040
     - VIS_GRIDDED
     - RO, core
     - 0
     - gridded visibilities
   * - 0x044
     - CYC_ACTIVE
     - RO, core
     - 0
     - read-issue cycles
   * - 0x048
     - CYC_IDLE
     - RO, core
     - 0
     - cycles with no stall and no read to issue, pipeline bubbles included
   * - 0x04C
     - STALL_HAZARD
     - RO, core
     - 0
     - hazard stall cycles
   * - 0x050
     - STALL_DRAIN
     - RO, core
     - 0
     - drain stall cycles, the flush before it included
   * - 0x054
     - STALL_TABLE
     - RO, core
     - 0
     - table access and load mode stall cycles
   * - 0x058
     - STALL_CLEAR
     - RO, core
     - 0
     - post-reset clear cycles
   * - 0x05C
     - BEATS_DRAINED
     - RO, core
     - 0
     - east beats sent
   * - 0x060
     - BEATS_DROPPED
     - RO, core
     - 0
     - out-of-contract beats dropped

Bits that the table does not name read 0, and writes to them are ignored.

STATUS has no reset value of its own. Its bits come from the core through a
two-flop synchronizer in the ``pclk`` domain, so they follow the core two or
three ``pclk`` edges late.

CTRL reads the LOAD value of the last CTRL write that ended without PSLVERR,
and STATUS.LOAD_ACTIVE shows whether the core is in load mode. The two can
differ after a single reset. After ``rst_n`` alone CTRL can read 1 while
LOAD_ACTIVE reads 0, and after ``presetn`` alone the reverse.

Counters are 32 bits and wrap. Every ``clk`` cycle after the core reset ends
adds one to exactly one of CYC_ACTIVE, CYC_IDLE and the four STALL counters,
taking the first that applies in the order CLEAR, DRAIN, TABLE, HAZARD,
ACTIVE, IDLE. A cycle is TABLE in load mode, while a table access holds the
head, and in the access cycle and the capture cycle after it even when a
hazard hold already stops the head. A read of a counter returns its value at
the last SNAPSHOT write (0 before the first). The sustained throughput figure
is CYC_ACTIVE / VIS_GRIDDED.

Examples of the classification:

- Each gridded visibility adds exactly 32 to CYC_ACTIVE, one for each cycle
  in which its lanes issue a read.
- Each drain event passes through the head as two cycles without a read,
  counted as CYC_IDLE, and a visibility that starts after a drain can add a
  few more.
- A dropped beat takes two head cycles. When no visibility is issuing
  meanwhile, they count as CYC_IDLE unless the head is stalled.
- With the next visibility waiting, a hazard hold of S = 4 adds 4 to
  STALL_HAZARD.
- A table read while the slice grids adds exactly 2 to STALL_TABLE, wherever
  it falls. A cycle that the read waits for an even phase counts as what the
  head does in it.
- Each cycle in load mode adds to STALL_TABLE, unless a drain is running,
  which counts as STALL_DRAIN first.
- A drain event of n layers (4 for a tile close) adds exactly
  (n + 1) x 256 + 6 to STALL_DRAIN, 518 for one layer and 1,286 for a tile
  close.
- The post-reset clear adds 258 to STALL_CLEAR, 256 writes and two cycles of
  start-up.

Table access
------------

A table read (TABLE_CMD bit 0 = 0) can happen at any time. The core stalls
the head for two cycles, starting on an even phase, reads the word and
acknowledges. The visibilities around it are unaffected.

A core transfer holds ``apb_pready`` low while the request crosses to the
core and the acknowledge crosses back, through synchronizers of two or three
edges of the receiving clock each. In the core a table read waits at most one
cycle for an even phase and then stalls the head for two. The number of wait
states is not fixed, and a testbench must accept any number.

A table write is accepted only in load mode. Outside it the transfer ends
with PSLVERR 1 and the table is unchanged. A CTRL write with LOAD = 1 enters
load mode. The head stops at its next even phase and stays stopped until a
CTRL write with LOAD = 0. The transfer that enters load mode ends as soon as
the head is stopped, for whatever cause, so during a drain or a hazard hold it
needs no extra wait. LOAD = 1 written in load mode changes nothing. A CTRL
write with ``apb_pstrb[0]`` = 0 leaves LOAD as it is, but it is still a core
transfer that sends the current value. A visibility whose five table words
were not all read when load mode began reads all five again after it ends, so
every visibility is gridded with coefficients from one table state. Drains,
the post-reset clear and the input buffer go on in load mode.

Which of the visibilities accepted before load mode began use the old table
depends on how far each had got when the head stopped. Each uses one table
state whole, and a visibility accepted after the CTRL write that entered load
mode has completed uses the table as it stands when load mode ends.

Unmapped addresses
------------------

The register map holds the addresses 0x000 to 0x024 and 0x040 to 0x060
(section APB registers), one 32-bit word each, selected by PADDR bits 11:2. From
release 1.4, every transfer to a word outside them, read or write, ends
with one wait state, PRDATA 0, no effect on any register or on the core,
and PSLVERR 1 together with PREADY.
Such a transfer never goes to the core, so it answers the same way during
and after a core reset. An access held in its access phase while ``presetn``
is released, mapped or not, is answered as a new transfer once the internal
reset ends.

Releases 1.0 to 1.3 answered an unmapped transfer in the same cycle with
PRDATA 0 and no effect, but with PSLVERR 0, so software saw a read of 0 and
a write that was silently dropped. For example, a read of byte address
0x030 (word 0x00C) ends with PREADY, PRDATA 0 and PSLVERR 1 in release 1.4,
and with PSLVERR 0 before.

Two-lane slice
==============

``wsg_slice_lanes2`` has the ports, clocks, resets, modes, registers, budgets
and drain format of ``wsg_slice``, PSLVERR's gating by the APB reset
included. A lane holds two slots and works on them one after the other, so
only the rate and what follows from it differ:

.. list-table::
   :header-rows: 1

   * - item
     - ``wsg_slice``
     - ``wsg_slice_lanes2``
   * - cycles a visibility, outside stalls
     - 32
     - 64
   * - CYC_ACTIVE added by each gridded visibility
     - 32
     - 64
   * - hazard hold S
     - 0, 2 or 4 (Hazard stall)
     - always 0, so STALL_HAZARD stays 0
   * - ID register
     - 0x57534704
     - 0x57534702

The hold is 0 because a slot is read in cycles 0 to 31 of a visibility, or
32 to 63, and next in the same cycles of the following visibility, so its
last read of visibility n comes 33 cycles before its first read of n+1,
long after the write-back 5 cycles behind each read.

The drain beats are the same as at four lanes for the same sequence of
accepted beats and the same table, and the drain keeps its latencies: the
first bank read comes 6 cycles after the drain starts and the first beat
exactly 3 cycles after that read, 9 after the start. Stalls of the other
causes count as at four lanes. ``s_axis_tready`` follows the same rules,
but the input buffer is popped at most once per 64 cycles, so under the same
stream it is low more often and the same beats leave east later.

