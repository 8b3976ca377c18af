=======================
wsg_slice specification
=======================

The slice grids radio visibilities with w-stacking. Each visibility comes in
from the sorter on one AXI4-Stream beat at the west edge, is spread over an
8 x 8 kernel footprint in each of the four w-layers that it touches, and is
added into four resident 32 x 32 layer grids held in sixteen SRAM banks. When
the w window moves on, or a tile closes, the retiring layers are read out east
on a valid-only stream and cleared. The chip carries 32 slices, each a copy of
the hard macro ``wsg_slice``, built in ASAP7 and closed at 709 ps (1.41 GHz)
at SS, 0.63 V, 100 C with 5% OCV.

The size of the design is set by ``LANES``, the number of layer lanes. We
build 4 lanes, which accept one visibility per 32 cycles outside stalls and
come to about 49,000 synthesized cells (the plan estimated 80,000) and 17 SRAM
macros (``fakeram_256x64``). Two lanes take 64 cycles a visibility and
synthesize to about 34,700 cells (the plan estimated 52,000, later 34,000).
They are built as a second macro, ``wsg_slice_lanes2``, which the section
Two-lane slice describes. All other sections assume 4.

Release 1.3 rebuilds both macros with a clock gate on each of the sixteen
grid banks, to take out the power that idle banks burn, and with spare cells
for later metal-only changes. The ports, pins, outline, constraints,
latencies and throughput of each macro stay as released, and the testbench
stays as it was at release 1.2. The four-lane top now carries release 1.1's
PSLVERR gate in its RTL, as the two-lane top already did, so neither macro
needs an ECO. *wsg_slice releases* says how the earlier releases are
rebuilt from their own commits.

What the ports and registers show is specified in *wsg_slice interface*. This
document explains how the slice produces that behaviour and derives its
floorplan, clocking and budgets. Time and power figures below are budgets
and estimates made before layout, unless a run is named. Measured results
stand in the README, each with the run that made it.

Data formats
============

The beat, table word and drain beat layouts are given in *wsg_slice
interface*, sections West stream, Kernel table and Window, retire and drain.
Inside the slice we add the following.

Layer numbers are 9 bits wide. A visibility with w first 255 touches layers
255 to 258, and an 8-bit number would send layers 256 to 258 east as 0 to 2,
where the tile combiner would add them into the wrong grids. Window
comparisons and the drain order use all 9 bits.

Layer L lives in resident slot L mod 4, and lane j owns slot j. Cell (X, Y) of
a slot lies in bank X mod 4 of that slot, at address 8Y + X div 4. One address
of a slot's four banks therefore holds four neighbouring cells of one row,
which is one drain beat. A grid word is {Q[31:0], I[31:0]}.

The arithmetic keeps one or two bits more than the values need:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - how it is formed
   * - tap or layer weight
     - unsigned Q1.15
     - read from the kernel table
   * - row weight r(y,k)
     - unsigned Q1.15
     - vtap(y) x wweight(k) is Q2.30, rounded half to even and saturated at 0xFFFF
   * - weighted visibility
     - 18 bits signed
     - I or Q times r(y,k), 15 bits dropped (17 bits would be enough)
   * - lane product
     - 24 bits signed
     - weighted visibility times utap(x), 10 bits dropped (23 bits would be enough)
   * - cell
     - 32 bits signed, I and Q apart
     - sum with the sign-extended lane product, saturated

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - what it does
   * - ingress
     - ``wsg_ingress``
     - AXI4-Stream slave with a two-entry skid buffer, field unpacking and the contract checks
   * - window
     - ``wsg_window``
     - keeps the window base and tile state, and decides which layers retire
   * - hazard
     - ``wsg_hazard``
     - computes the next stall and registers it in one copy per consumer group
   * - kernel evaluator
     - ``wsg_kernel``
     - five table reads per visibility, row weights, the broadcast registers
   * - layer lane (four)
     - ``wsg_lane``
     - weighted visibility, lane products and the read-modify-write of its four banks
   * - drain
     - ``wsg_drain``
     - reads and clears retiring layers, clears all banks after reset, drives the east stream
   * - APB
     - ``wsg_apb``
     - APB4 slave and register file in the ``pclk`` domain
   * - request
     - ``wsg_request``
     - core side of the register requests: table access, load mode, snapshot and counter reads
   * - crossing
     - ``wsg_cdc_handshake``, ``wsg_sync``
     - four-phase request and acknowledge between ``pclk`` and ``clk``, two-flop synchronizers
   * - counters
     - ``wsg_counters``
     - visibilities, active, idle and stall cycles by cause, drained and dropped beats
   * - wrappers
     - ``wsg_sram_256x64``, ``wsg_clock_gate``, ``wsg_reset_sync``
     - the only modules that instantiate the SRAM macro, the ICG cell and the reset synchronizer flops

Pipeline
========

Issue schedule
--------------

With 4 lanes a visibility touches all four slots, so all lanes work on each
visibility, lane j on layer offset k = (j - w first) mod 4. A lane walks
its slot's footprint row by row, four cycles a row and two cells a cycle, so a
visibility takes 32 cycles.

The two cells of a cycle sit in a bank pair. The first and third cycles of a
row use banks 0 and 1, the second and fourth use banks 2 and 3. The first two
cycles take the cells with X - u below 4, the last two the others. For u = 5
the row covers X = 5 to 12 and is issued as the cell pairs (8, 5), (6, 7),
(12, 9) and (10, 11), each written as (bank 0 or 2, bank 1 or 3). Each row
starts on an even value of a free-running phase bit, whatever the alignment
of u.

Head and tail
-------------

The head is everything from the pop of the skid buffer up to the bank read:
the front register and its table reads, row weights, the broadcast and the
weighted visibility. The tail is everything behind the bank read, that is the
lane products and the read-modify-write. A stall freezes the head and the
bank and table read enables. Four things do not take the stall:

- the skid buffer's write side and its TREADY flop, so that a stall only holds
  the pop, the buffer fills and TREADY falls,
- the tail, so that writes in flight always complete,
- the drain unit with its bank accesses and east registers,
- the capture of SRAM read data.

The read data of each SRAM is captured one cycle after its read, on a clock that
the stall does not gate, into a holding register that the head or tail reads
later. The macro's output is valid only in that cycle, because any access
replaces it and the project's model of the macro drives X after an edge
without ``ce_in``.

Each read carries its weighted visibility and its two u taps into the tail,
which forms the lane products beside the read. The tail therefore needs
nothing from the head once the read has been issued.

Cycle plan
----------

The evaluator turns a visibility into 32 slots, one for each read cycle, which
move in lockstep through stages P0 to P10 on the head clock. Slot s = 4y + i
makes the row weight of row y for lane i on its way through P0 to P3, and at
P10 it issues read i of row y in every lane. A visibility is started in an odd
cycle, so slot 0 is in P0, and later in P10, on an even phase.

In the table, head cycles count from the cycle in which slot 0 is in P0 and
stop in a stall. Tail cycles count from the read in cycle t and never stop.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - step
   * - before 0
     - front register
     - the five table words are read, one a cycle, each captured in its own
       holding register one cycle after its read
   * - s
     - P0
     - the v tap of row y and the layer weight of lane i enter the
       multiplier from registers loaded a cycle ahead
   * - s+1 to s+3
     - P1 to P3
     - half products, the full product and the rounded row weight, which is
       strobed into lane i's broadcast register at P3 (I and Q with slot 0)
   * - 4y+7 to 4y+9
     - lane head
     - weighted visibility of row y (partial products, their sum, rounding),
       held through the row's read cycles 4y+10 to 4y+13
   * - 7
     - P7
     - slot 0 loads the visibility's eight u taps into the issue side
   * - s+8
     - P8
     - slot s becomes two bank addresses and two u taps
   * - s+9
     - P9
     - the lanes take them into their broadcast registers, and with slot 0
       the hazard unit decides the hold
   * - s+10 = t
     - P10
     - each lane reads the bank pair of slot s (banks 0 and 1 for even s,
       2 and 3 for odd s)
   * - t+1
     - tail
     - SRAM read (218 ps) into the holding register in the lane's channel,
       and the partial products of weighted visibility and u tap
   * - t+2
     - tail
     - the old cell moves to the operand register in the central band, and
       the lane products are summed and rounded
   * - t+3
     - tail
     - two saturating 32-bit adds per cell (I and Q)
   * - t+4
     - tail
     - the sum moves back to the write register beside the bank
   * - t+5
     - tail
     - the bank writes the cell

A read in cycle t is thus written back in cycle t+5. Five is odd on purpose.
Banks 0 and 1 of a slot are read in even cycles and written in odd ones,
banks 2 and 3 the reverse, so no single-port bank sees a read and a write in
one cycle. For example, bank 0 read in cycles 100 and 102 is written in 105
and 107, between reads in 104, 106 and 108.

The phase rule holds only while the head pauses for even numbers of
cycles. The stall register may therefore rise and fall only on an even phase,
whatever the cause, so each stall starts on an even phase and lasts an even
number of cycles. A table access waits at most one cycle for that.

Hazard
------

A cell written back in cycle t+5 can be read again from cycle t+6 on. Under the
schedule above only row 7 of visibility n can meet row 0 of visibility n+1 in
the same slot, when v(n+1) = v(n) + 7 and the columns overlap. Row 7 of n is
issued in cycles 28 to 31 of n. Row 0 of n+1 would follow in cycles 32 to 35,
which is two cycles too early for a cell that takes the same position in both
rows. A cell that n issues in the second half of its row and n+1 in the first
half needs two cycles more, and one issued the other way round needs none.
The hold S is therefore 0, 2 or 4 cycles, as the formula in *wsg_slice
interface*, section Hazard stall, gives.

The hazard unit computes S from the u and v cells of n and n+1 when n+1 is
started, while n is still issuing. It also counts the cycles since the last
read of n. When slot 0 of n+1 reaches P9, the head is held for S less that
count, because any cycle that has already passed, stalled or not, serves the
write-back just as well. Only the immediate predecessor matters, because a
visibility takes 32 cycles. A dropped beat is no predecessor, since it writes
nothing.

Stall
-----

The next-stall logic in ``wsg_hazard`` combines the causes (hazard, drain with
the flush before it, table access and load mode, post-reset clear) with the
even-phase rule. Its result is registered once, in six copies with the same
input: one per lane, one for the kernel evaluator and one for the skid
buffer's pop. Synthesis must keep all six, and each is placed beside its
loads. A copy drives the clock-gate enables of its head group and the read
enables of the banks nearby. The drain unit does not take the stall. It
starts on a pulse from the hazard unit when a drain event reaches P9, waits
five cycles for the tail to flush, and keeps the stall up while it runs.

Bank clock gates
----------------

The SRAM's Liberty charges every clock edge whether or not the macro is
enabled (see Power plan), so from release 1.3 a grid bank is clocked only in
the cycles in which it can be accessed. Each bank's wrapper
(``wsg_sram_256x64`` with ``GATED`` = 1) holds an enable register
``open_q`` and a ``wsg_clock_gate``, ``u_gate``, an ICGx2 whose test enable
is ``scan_en``, and the gate clocks the macro. The kernel table keeps its own
gate in the evaluator and uses the wrapper with ``GATED`` = 0.

.. list-table::
   :header-rows: 1

   * - register
     - where
     - reset
     - high in cycle c when
   * - ``open_q``, one per grid bank
     - the bank's wrapper, next to its gate
     - 1
     - the bank's CE can be high in cycle c
   * - ``lane_open_q[3:0]``, one bit per slot
     - ``wsg_drain``
     - all ones
     - the drain reads or clears the slot in cycle c+1

Because ``open_q`` is high in every cycle in which CE can be high, the gate
passes the edge at which the macro samples that CE. The lane computes the
next value for each bank. It is 1 when the bank's pair is carried by one of
these:

- the kernel's broadcast into the lane (``lane_valid``), or the lane's
  broadcast register while it holds the read (``bcast_valid_q``), which
  opens the gate in the cycle of the read and keeps it open through a stall,
- a tail stage from issue to sum (issued, partial, product and sum valid),
  which keeps the gate open up to the write-back five cycles after each read.

It is also 1 while the drain's window for the bank's slot is high.
The drain unit decodes its own next state into ``lane_open_q``, so the
window is high exactly one cycle ahead of each of the slot's read and clear
commands. For example, a drain of one layer in slot 2 reads slot 2 in its
first sweep and clears it in its second, so the four banks of slot 2 stay
clocked for the 512 cycles of the drain, while the other twelve close as
soon as the tail has flushed.

The enable never takes the stall. A stall leaves an open gate open and only
drops CE, as in earlier releases, so the stall register still reaches the
seventeen SRAM enables in the next cycle and reaches no bank gate. Both
enable registers reset to 1, so every gate is open in reset and for the
post-reset clear, which starts right after it. The enable and CE registers
reset on the same edge, so a reset in mid-traffic never leaves CE high
behind a closed gate. Two assertions at each bank check the gates in every
bench run (see Verification and sign-off).

Broadcast
---------

The kernel evaluator, at the west end of the central band beside the kernel
table, produces for each row the visibility, its u taps and the row weights
of the four layers. These fan out to all four lanes, across stripes that lie
between the input and the drain. Each lane receives them through a separate
copy of the broadcast registers, placed where the stripe's datapath begins.
The long wire therefore ends at a register, and the fanout inside a stripe
starts fresh in the next cycle.

Kernel table and load mode
==========================

For each visibility the evaluator reads five table words: 2p and 2p+1 for the
u phase, the same pair for the v phase, and 128+p for the w phase. Each of the
five has a separate holding register, loaded only by that word's read, one
cycle after it. A shared register would fail as follows. The evaluator reads
tap word A in cycle 1, and a stall covers cycles 2 and 3 for an APB read of
word B. A is captured at the end of cycle 2, B one cycle after its read, and
the head resumes to find B where A belongs. A hazard stall can do the same
without APB traffic. With evaluator reads in cycles 0 and 1 and a stall from
cycle 2, the second word replaces the first before the head has used it.

An APB table read becomes a core request through the handshake. The core
raises a two-cycle stall at the next even phase, reads the word in the stall
and captures it into a separate register, apart from the five above, then
acknowledges. The visibilities around it are unaffected.

Table writes are accepted only in load mode. A CTRL write with LOAD = 1 stops
the head at its next even phase, and its APB transfer ends once the head has
stopped. The head stays stopped until a CTRL write with LOAD = 0. A visibility
whose five words were not all read when load mode began reads all five again
after it ends. For example, if the evaluator has read the four tap words of
visibility n+1 but not its weight word, n+1 starts its reads over, so no
visibility mixes old and new coefficients. Drains, the post-reset clear and
the input buffer go on in load mode.

A table load costs four APB writes a word (TABLE_ADDR, the two TABLE_WDATA
halves and TABLE_CMD). Three are local transfers of three ``pclk`` cycles,
and TABLE_CMD, which waits for the core, takes about ten, so a word takes
about 190 ns. Reloading the 192 used words then keeps the head stopped for
about 37 us, or 52,000 core cycles.

The table's clock is gated, open only in cycles with a read or an APB access,
to keep it within its 1 mW budget (see Power plan).

Window and drain
================

The window rules are given in *wsg_slice interface*, section Window, retire
and drain. In short, the first beat in contract after reset or a tile close
sets the base B, a beat whose w first is above B retires the layers below it,
and a beat with tile close drains all four after it is gridded.

A drain starts by stopping the head and letting the tail flush, which takes
at most five cycles. The drain unit then reads a retiring layer in 256
consecutive cycles, one word from each of the slot's four banks a cycle, and
clears it with 256 writes of zero. The clear of one layer overlaps the reads
of the next, which lie in another slot, so the beats of successive layers
follow each other without a gap. With n retiring layers (4 for a tile close)
the head waits exactly (n + 1) x 256 + 6 cycles, 518 for one layer and 1,286
for a tile close.

For example, with B = 10 a beat with w first 12 retires layers 10 and 11. They
leave as 512 beats, layer 10 first, while slots 2 and 3 are cleared to become
layers 14 and 15. B becomes 12 and the beat is then gridded.

The drain's first bank read comes six cycles after the drain starts, five
of them for the flush, and the beat path adds three: the bank read, the
holding register in the lane's channel and one more register in the east
column. The first beat therefore leaves 9 cycles after the drain starts,
against the 6 that the requirements allow. The last read before the head
stops, in the start cycle t, is written back in t+5, and until then the
write-backs take each bank pair on alternate cycles, so a read of all four
banks can come no earlier than t+6 and its beat no earlier than t+8, even
without the holding register. Reaching 6 would take reading the first two
addresses pair by pair between the write-backs and a direct path from the
SRAM outputs to the east registers, and would put the first beat 4 cycles
after the first read, where the testbench's east port check is built for
exactly 3. The miss stands in ``signoff/pending``.

After the core reset the drain unit writes zero to all sixteen banks at once,
256 cycles with TREADY low.

Out-of-contract beats (u or v cell above 24, or w first below B while the
window is set) are dropped, counted and flagged. A dropped beat neither sets
nor moves the window and is no hazard predecessor. If it carries tile close,
the resident layers drain, or none if the window is empty, and the window
becomes empty so that the next tile starts clean.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 709 ps
     - 5 ns
     - datapath, SRAMs, counters, core side of the handshake
   * - ``pclk``
     - 10 ns
     - 5 ns
     - APB slave and register file, pclk side of the handshake

The two clocks are asynchronous. Each crossing is a two-flop synchronizer on
a request or acknowledge level, with the data held stable by the sender until
the handshake completes. The core side copies a request's operation, address
and data into ``clk`` registers when it takes the request, so a ``presetn``
in the middle of a request cannot change a table write under way. Read data
returns the same way, held in a core register until the pclk side has taken
it.

The counters cross as a snapshot. A SNAPSHOT write copies all counters at once
in the core, and counter reads then fetch snapshot values through the
handshake. The three status bits (CORE_RESET, LOAD_ACTIVE, DROPPED) come from
core flops through one two-flop synchronizer in the ``pclk`` domain. The core
updates a status flop no later than the acknowledge of the request that
changes it, so a STATUS read after a completed CTRL or SNAPSHOT transfer shows
its effect.

All paths between the two domains, and from each reset pin to its
synchronizer, are bounded to 709 ps, one ``clk`` period, with no hold check.
The data held by the sender has then settled long before the synchronized
request samples it.

Resets
======

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each
goes through a ``wsg_reset_sync`` in its domain, two flops without a reset
of their own, so both assertion and release are clocked. The second flop's
output, ORed with ``scan_mode``, is the domain's internal reset. ASAP7's scan
flops have no asynchronous reset, and a clocked assertion also keeps a wide
reset net from reaching some flops an edge before others.

In ``scan_mode`` both internal resets are therefore held inactive, and the
pins reach only the first synchronizer stage in every mode. An earlier test
bypass that passed the pin around the synchronizer let ``rst_n`` reach every
core register combinationally in test, which the crossing check flagged at
154 registers.

In the ``pclk`` domain the internal reset goes straight to the synchronous
reset of the APB logic, which is small. In the core it feeds the TREADY gate
and one registered copy per group (ingress, kernel evaluator, hazard, each
lane, drain, request logic, counters and the core side of the crossing). Each
copy is placed with its group and resets the group's registers one edge
later. Both steps are ordinary timed paths, and no single net has to reach
the whole die in one cycle.

Three rules follow from the synchronous reset:

- ``s_axis_tready`` is the TREADY flop ANDed with the core's internal reset,
  and ``apb_pready`` likewise in the ``pclk`` domain. The ready output falls
  with the internal reset, and the registers behind it take their reset one
  or two edges later, so no transfer completes while they are being reset.
- Every functional clock gate that feeds resettable flops is forced open while
  its domain is in reset. Without this, a core reset during a drain stall
  would find the head's gates closed by the stall, which itself resets to 1
  for the post-reset clear, and a visibility held in the head would survive
  the reset and be added to the freshly cleared grids.
- Only control state takes a reset (valid bits, counters, pointers, the
  window, the stall copies). Datapath registers are written before they are
  read and need none, which keeps each copy's fanout small.

The core synchronizer is placed in the west column beside the ingress,
because the TREADY gate takes its output directly (see Timing budgets).

What each reset alone does at the ports is given in *wsg_slice interface*,
section Resets. In summary:

.. list-table::
   :header-rows: 1

   * - part
     - ``rst_n`` alone
     - ``presetn`` alone
   * - skid buffer, head, tail, window, load mode, counters
     - reset, beats in the buffer lost
     - unchanged, gridding goes on
   * - drain in progress
     - stops, its remaining beats lost
     - goes on
   * - grid banks
     - cleared in 256 cycles after release, TREADY low meanwhile
     - unchanged
   * - kernel table
     - kept
     - kept
   * - APB registers
     - kept, core transfers end with PSLVERR while CORE_RESET is seen
     - reset, ``apb_pready`` low
   * - core request in flight
     - ends with PSLVERR, or normally if the core had answered
     - completes in the core, its response discarded

Inside, the handshake recovers as follows:

- ``rst_n`` alone resets the core side of the handshake. The pclk side sees
  CORE_RESET through its synchronizer and ends a waiting request with PSLVERR,
  dropping its request. CORE_RESET stays set through the 256-cycle clear, long
  enough for ``pclk`` to see it. After its reset the core side takes no
  request until it has seen the request level low once, and during the clear
  it answers each request at once with an error.
- ``presetn`` alone resets the APB registers and the pclk side's record that
  a transfer waits for an answer, but not the request level and its
  payload, which have no ``pclk`` reset. A request already raised runs to its
  acknowledge, the core completes it from its copy of the fields, and the
  answer is discarded. After release the pclk side sends no request until it
  has seen the acknowledge low.
- Both together reset both sides, and the core runs its clear as after
  ``rst_n`` alone.

The minimum lengths follow from the edges that a reset needs. The internal
reset is asserted after the second edge, or the third if the first stage goes
metastable. In the core one more edge loads the group copies and another
resets all registers behind the opened clock gates, five edges in all. The
``pclk`` domain needs four. The interface requires 16 ``clk`` cycles for
``rst_n`` and 8 ``pclk`` cycles for ``presetn``, about three and two times
that, and both clocks must run while their reset is low.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - what is timed
   * - ``func``
     - 0
     - 0
     - functional paths at 709 ps and 10 ns
   * - ``shift``
     - 1
     - 1
     - scan shift at 200 MHz on both clocks

The design has full scan in 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``.
No chain mixes ``clk`` and ``pclk`` flops. Chains 0 to 14 hold the core
domain and chain 15 the pclk domain, each domain cut into chains of equal
length by place. Each scan port is timed on its chain's clock in both modes,
and each gets a buffer by the port. The reset and data synchronizer flops
stay out of the chains, and with the internal resets held inactive in
``scan_mode`` (see Resets), shift and capture never depend on the reset pins.
Clock gates are ``wsg_clock_gate`` wrappers around an ICG cell whose test
enable is ``scan_en``, so all gates, the sixteen bank gates included, are
open during shift. The scan ports stand in the RTL with ``scan_out`` tied
low until the flow stitches the chains after placement.

ASAP7's scan flop has only an inverting output, so a chain may invert between
its input and output.

Floorplan
=========

The slice is one flat level. Its cells fit one sign-off run, and a hierarchy
would add budgets without a gain.

The sketch shows the frozen outline, not to scale. The gaps in the band's
edges are the channel mouths, and the lines under lane 0's mouth mark where
the evaluator's share of the band ends.

::

   y (um)
     148 +--------+-------------------+-------------------+-------------------+-------------------+-----+
         | APB,   | bank   ch   bank  | bank   ch   bank  | bank   ch   bank  | bank   ch   bank  |     |
         | CDC    |                   |                   |                   |                   |     |
     106 +--------+-------+    +------+------+    +-------+------+    +-------+------+    +-------+     |
         | kernel |       |    |                                                                  |drain|
         | table  | eval- |    |  lane 0           lane 1             lane 2             lane 3   | regs|
      64 +--------+ uator |    |                                                                  |     |
         |   evaluator    |    |          central band, lane datapaths                            |     |
      42 +--------+-------+    +------+------+    +-------+------+    +-------+------+    +-------+     |
         | ingress|                   |                   |                   |                   |     |
         |counters| bank   ch   bank  | bank   ch   bank  | bank   ch   bank  | bank   ch   bank  |     |
       0 +--------+-------------------+-------------------+-------------------+-------------------+-----+
         0        18                                                                            213   222   x (um)

Outline
-------

The core is a 3:2 rectangle with the long side east-west, and the die adds a
margin of four rows (1.08 um) on each side for the pins. Utilization counts
standard cells, taps and macros over the core, as sign-off does. The SRAMs
take 17 x 16.72 x 42 = 17 x 702.24 = 11,938 um².

At RTL freeze the core becomes (placed cell area + 11,938 um²) / 0.62 at 3:2,
and the outline is frozen from that. The routed layout at the first-estimate
outline of 235.55 x 157.14 um held 8,305 um² of standard cells and 145 um² of
taps, 8,450 um² in all, against the estimate of 11,000 um². Then

- core area = (8,450 + 11,938) / 0.62 = 32,884 um²,
- width = sqrt(1.5 x 32,884) = 222.1 um, snapped to 4,113 sites of
  0.054 um = 222.10 um,
- height = 222.1 / 1.5 = 148.1 um, snapped to 548 rows of 0.27 um =
  147.96 um,
- utilization = 20,388 / (222.10 x 147.96) = 62.0%,

and the die is 224.26 x 150.12 um. The standard cells fill 8,450 / (32,862 -
11,938) = 40% of the area left between the macros. The smaller core holds
fewer taps (4,546 of 0.029 um², against 4,963), so a layout at the frozen
outline measures a little under 62% for the same cells.

Width and height
----------------

A lane stripe holds two banks of 16.72 um and the channel between them. The
west bank's pin edge is rounded up to the site grid (16.74 um), and the
channel holds 14.04 um of rows between two row halos of 0.216 um, so a stripe
is 16.74 + 14.47 + 16.72 = 47.93 um. With a gap of about 1 um the stripes
repeat every 48.98 um (907 sites). The floorplan places them from the east,
9.18 um or a little less from the core's east edge, and the west column
takes what is left on the site grid.

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
     - contents
   * - west column
     - 18.09
     - APB and the crossing above the kernel table, ingress, the core reset synchronizer and the counters below the band
   * - four lane stripes
     - 4 x 47.93 = 191.73
     - two banks and a channel in each row, the lane datapath in the central band
   * - gaps between stripes
     - 3 x 1.05 = 3.14
     - banks of neighbouring stripes back to back
   * - east column
     - 9.15
     - drain output registers
   * - total
     - 222.10
     - the frozen core

The west column is narrower than the kernel table and a 14 um channel (30.8
um), which is why the table stands in the central band (see Kernel table and
evaluator). The floorplan script stops if the column is narrower than the
table or the band lower than the table.

In height, a bank row of 42 um stands flush with the north edge and another
with the south edge, each on the M4 track grid (0.02 um above the core's
south edge). That leaves a central band of 63.94 um, from y = 42.02 to
105.96 um. Each lane's datapath sits in its share of the band, and its
capture and write registers sit in its channel beside the bank pins.

Kernel table and evaluator
--------------------------

The kernel table stands at the west end of the central band, flush with the
west edge, from y = 63.96 um up to the lower edge of the north bank row. It is
mirrored so that its pins face east into the band, where the evaluator sits:
in the band under lane 0's west banks (x = 16.72 to 34.83 um) and in the part
of the band below the table. No macro faces the table's pins, so it needs no
channel of its own. The west column keeps its rows above the table for APB
and the crossing, under the APB pins, and below the band for ingress, the
core reset synchronizer and the counters, beside the stream pins.

Placement regions
-----------------

Global placement gets one region per unit, so that each lane's datapath stays
in its own stripe and the units that the data flow puts at the edges stay
there. Without regions, the placer pulled lane 3's broadcast registers and
weighted-visibility stage about 90 um west into lane 1's stripe, towards the
evaluator that feeds them.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - boxes
   * - lane j
     - the lane's registers, clock gate, reset copy and stall copy, and the
       logic whose loads all lie in the lane
     - the lane's channel from edge to edge, and its share of the band 1 um
       inside the stripe's sides (lane 0's share starts at its channel)
   * - evaluator
     - the kernel evaluator with the window, the hazard unit's next-stall
       logic and their reset copies
     - the band from the table to lane 0's channel, and the band below the
       table
   * - ingress
     - ingress, the core reset synchronizer, and ingress's reset copy and
       stall copy
     - the west column's 12 um below the band
   * - drain
     - the east stream registers (``m_drain_*`` and the beat pipeline)
     - the east column within the band

Synthesis leaves the logic without module names, so a lane's logic is found
from its loads. Every register, clock gate and macro belongs to a unit or to
none, and a cell of logic joins a lane when its whole fan-out cone ends in
that lane. Each lane then holds about 9,650 cells and 1,510 um², 36% of its
region (48% for lane 0).

The placer closes a region to every cell outside it. The regions therefore
leave rows for the rest: the west column for APB, the crossing and the
counters, 1 um corridors on each side of a lane for the OR tree that joins
the lanes' drain beats, and 3 um along the pin edges for the port buffers.
The drain's state and bank commands stay free, because they feed the head
and all sixteen banks. The regions are removed once global placement is
done, so that repair, clock tree and hold buffers go where they are needed,
and the legalizer then moves the placed cells only locally.

Channels and taps
-----------------

Rows narrower than 14 um beside a macro get no tap cells, so each channel is
at least 14 um wide (260 sites of 0.054 um, 14.04 um). Two kinds of strip
are too narrow for taps and get no rows:

- the 1.05 um gaps between neighbouring stripes, in both bank rows,
- the 9.15 um east column beside lane 3's banks.

The east column is therefore used only within the central band's height. The
drain's pins and output registers stay there, and so do the buffers of the
scan pins above it. The west column is 18.09 um wide in the bank rows, and
the rows east of the table run on into the band, so both keep their taps.

Macros
------

Pins of ``fakeram_256x64`` are all on its left edge on M4, so the banks of a
stripe are mirrored to face their channel.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - place
     - orientation
   * - bank west of a lane channel
     - 8
     - x = 18.09 + 48.98 j, flush with the north or south edge
     - MY, pins facing east
   * - bank east of a lane channel
     - 8
     - x = 18.09 + 31.21 + 48.98 j, flush with the north or south edge
     - R0, pins facing west
   * - kernel table
     - 1
     - x = 0, y = 63.96 um, its top level with the north bank row's lower edge
     - MY, pins facing east

Here j is the lane, and x counts from the core's west edge. Banks 0 and 1 of
a slot are in the north row and banks 2 and 3 in the south row, so the two
banks that share a phase also share one end of the channel.

From release 1.3 each bank's clock gate stands in the channel beside the
bank's clock pin, with its enable register next to it, since the gate's
clock arrives well ahead of the registers' (see Clock plan).

Spare cells
-----------

A released macro needs spare cells for a later metal-only change, and the
ECO of release 1.1 had none to use. From release 1.3 each layout places
groups of seven cells, named so that an ECO script finds them by query:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
   * - ``spare_<G>_inv``
     - inverter
   * - ``spare_<G>_nand2``
     - NAND2
   * - ``spare_<G>_nor2``
     - NOR2
   * - ``spare_<G>_ao22``
     - AO22, with the inverter a multiplexer, which the kit lacks
   * - ``spare_<G>_buf``
     - buffer
   * - ``spare_<G>_flop``
     - scan flop on ``clk`` in a scan chain, D tied
   * - ``spare_<G>_tie``
     - TIELO that ties the group's inputs

Here G counts the groups from 0. The spare cells come to about 1% of the
cells: 72 groups (504 cells) at four lanes and 60 groups (420 cells) at
two. The flow configuration gives the count (``WSG_SPARE_GROUPS`` in
``flow/config.mk`` and ``flow/lanes2.mk``). They are created after global
placement at the free points of a 6 um grid over the core (3 um clear of
every SRAM), each group at the point farthest from those already taken, so
they spread over the lane bands, the channels and the columns, so that a change anywhere finds a
group a short wire away, for example every ``spare_*_nand2`` within 20 um
of the net to be changed. Their outputs are open, and they are kept from
optimization. A flop with every input tied would be an unclocked register,
which CI fails as an unconstrained endpoint, so the spare flop takes
``clk`` and sits in one of the ``clk`` chains with its D input tied.

The spare cells count in the placed area and the utilization, not in the
synthesized cells. A group takes about 0.8 um², so with the bank gates and
their registers (about 10 um²) release 1.3 adds roughly 70 um² at four
lanes and 50 um² at two, about 0.2 points of utilization at each frozen
outline. These are estimates, and the 1.3 layouts give the measured area.

Metal-only ECO (release 1.4)
----------------------------

Release 1.4 answers a transfer to an unmapped APB address with PSLVERR 1
(*wsg_slice interface*, section Unmapped addresses). The base layers of
both 1.3 macros are taken as committed to masks, so the change is made in
metal on the routed 1.3 databases, with the spare cells above, and nothing
else that chip integration sees changes.

The response is set by the PSLVERR register of the APB unit, in the
``pclk`` domain. Its new D input is its 1.3 D input ORed with
R & idle & unmapped, where R is the net at the PREADY register's D pin. The scan flops have no
reset, so the synchronous APB reset is part of both registers' D logic.
R already holds the reset and the idle-state completion (with the core
completions of the other states, which the idle term removes), so the new
term can't fire in reset, and PSLVERR stays 1 only together with PREADY. An
unmapped address never starts a core request, so no completion is added or
lost. The scan flops give only QN, so the word and state bits come
inverted. With ``w`` the captured word address ``word_q``, the map holds
``w`` = 0x000 to 0x009 and 0x010 to 0x018, that is, bits 9 to 5 clear and
either bit 3 clear, or bits 2 and 1 clear with bit 4 or bit 0 clear. The
term takes 13 spare cells:

.. list-table::
   :header-rows: 1

   * - net
     - cell
     - function
   * - ``upper_98``, ``upper_76``
     - NAND2
     - bits 9 or 8, bits 7 or 6 set
   * - ``upper_clear``
     - NOR2
     - bits 9 to 6 clear
   * - ``upper_set``
     - NAND2
     - any of bits 9 to 5 set
   * - ``both_40``
     - NOR2
     - bits 4 and 0 set
   * - ``either_40_n``
     - inverter
     - bit 4 or bit 0 clear
   * - ``clear_21``
     - AO22 (one pair tied)
     - bits 2 and 1 clear
   * - ``lower_fits``
     - AO22
     - bits 3 to 0 fit
   * - ``lower_over``
     - inverter
     - bits 3 to 0 don't fit
   * - ``mapped``
     - NOR2
     - word mapped
   * - ``busy``
     - NAND2
     - state not idle
   * - ``idle_unmapped``
     - NOR2
     - idle and unmapped
   * - ``error_eco``
     - AO22 (D on both B pins)
     - R & idle & unmapped, or the 1.3 D

The nets are named ``eco_unmapped_<net>``. Four NAND2 and four NOR2 make
four groups the least that can hold the change. ``eco/unmapped.tcl`` finds
the registers and nets by query, takes each cell from the group nearest the
PSLVERR register that still has one of its kind, moves the used pins off the
group's tie net and the PSLVERR register's D pin onto ``error_eco``. No cell
is added, removed, moved or resized, and the spare flops are not used, since
they run on ``clk``. At four lanes the APB column holds three groups, and the
fourth comes from lane 0's north channel across bank 0.

The banks block M1 to M4, and M6 is the horizontal layer that crosses them,
so the ECO may change M1 to M6 and V1 to V5, and holds M7 to M9 and V6 to V8.
A router working on a routed database also moves neighbouring wires and
clock trunks, so the 31 changed nets (13 new, the 14 nets that gain or lose
a pin, and the four tie nets) are routed in a session of their own
(``eco/route.tcl``), opened from the edited DEF, in which every other net is
special wiring and M6 is the top layer. ``eco/splice.py`` then copies only
their wiring into the edited DEF, and the flow's final report and GDS steps
run on it. The change is a ``pclk`` register-to-register path of six gates
and under a millimetre of wire against a 10 ns period, so it has nanoseconds
of setup slack at SS and its hold at FF is met by the gates' own delay. No
port budget and no ``clk`` path changes, and in scan shift the D pin is not
selected.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - place in die coordinates
     - pins
   * - ``s_axis_*``
     - west, M4
     - y = 2 to 63 um, from 2 um above the die's corner to 2 um below the kernel table
     - 130
   * - ``m_drain_*``
     - east, M4
     - y = 44 to 97 um, the central band 1 um inside the bank rows
     - 267
   * - ``clk``, ``rst_n``
     - north, M5
     - x = 88 to 96 um, over lane 1's channel mouth (the one nearest the middle), 3 um inside its sides
     - 2
   * - ``pclk``, ``presetn``, ``apb_*``
     - north, M5
     - x = 2 to 18 um, over the west column, 1 um short of lane 0
     - 90
   * - ``scan_*``
     - north, M5
     - x = 214 to 223 um, over the east column
     - 34
   * - ``VDD``, ``VSS``
     - M9, over the block
     - along the M9 straps
     -

Each data port is registered directly at the boundary, behind the input or
output buffer that the flow places at the pin. The scan inputs get theirs
after the chains are stitched. The clock pin stands over a channel mouth
because the die centre (x = 112 um) falls on a north-row bank of lane 1,
where the clock's first buffer would land 42 um inside, past the macro.

Clock plan
==========

``clk`` enters at lane 1's channel mouth. We build its tree over M5 wire
estimates with strong buffers, and expect about 300 ps of insertion delay.
The clock pins of the sixteen grid banks are disconnected before the tree is
built. Afterwards each bank gets a buffer of its own beside its clock pin,
fed from the tree a level or two above the leaves, so that the bank is
clocked a little ahead of the registers that drive its inputs. This buys
hold margin at the bank inputs (see SRAM hold at FF). The kernel table stays
on the tree behind its own clock gate, whose branch the tree builder
balances against the registers, so it is clocked slightly after its drivers.

An SRAM's lead is the mean clock arrival of the registers that drive its
inputs less the arrival at its clock pin, both taken midway between early
and late. A late SRAM clock has a negative lead. The leads must stay within
these limits, which ``scripts/sram_clock.tcl`` checks on the final layout:

.. list-table::
   :header-rows: 1

   * - SRAM
     - least lead at FF
     - greatest lead at SS
   * - grid banks (``u_lane_*.u_bank_*.u_ram``)
     - 3 ps
     - 35 ps
   * - kernel table (``u_kernel.u_table.u_ram``)
     - -25 ps
     - 35 ps

The lower limits keep hold at the SRAM inputs at FF. The upper limit comes
from the skew over all ``clk`` sinks, SRAM clock pins included, which stays
within 60 ps. The registers spread over about 28 ps at SS, so an SRAM that
led its drivers by much more than 35 ps would stretch the skew past it.
The plan first asked for every SRAM clock 15 to 25 ps ahead of its drivers.
The routed layout showed that this window is neither needed nor met (the
banks lead by 10 to 30 ps at SS and the table trails by 16 ps), and the
limits above replace it, for the reasons given in SRAM hold at FF.

Each head group has a ``wsg_clock_gate``, enabled by the group's stall
copy and forced open in reset. The kernel table's clock has a separate gate,
opened only for a read or an APB access, and from release 1.3 each grid bank
has one of its own (see Bank clock gates). ``pclk`` gets a small tree in the
west column.

Bank gates in the tree
----------------------

From release 1.3 the gate stands between the tree and the bank's clock pin.
The plan's estimate of its own delay into the 25 fF SRAM clock pin was 45
to 80 ps at SS. Hung where the bank's clock was taken before, 15 to 25 ps
ahead of the registers, it would put the SRAM pin 20 to 66 ps behind its
drivers at SS. Every bank input would then miss hold at FF, and the skew
would reach about 100 ps. So the gate's clock input is taken off before
the tree is built and hung afterwards on a branch that leads the registers
by the SRAM lead plus the gate's own delay.

On the first 1.3 clock tree the ICGx2 alone into the SRAM pin took about
105 ps at SS, and no branch of the tree arrived early enough near the far
banks. The gate therefore drives the SRAM through a buffer beside the pin
(``sram_gated_buffer_<n>``), which brings gate and buffer to about 65 ps at
SS. The clock tree stage then chooses, for each bank, the tree net that
feeds the gate (the input net of the leaf buffer nearest the bank or a
net up to three levels above it), whether a buffer
(``sram_clock_buffer_<n>``) stands between that net and the gate or the
gate hangs on the net itself, and the sizes of both buffers. It first aims
the SRAM pin 20 ps ahead of the registers within 40 um, then, for each bank
whose lead over its own drivers lies outside 15 to 28 ps at SS, 22 ps
ahead of those drivers. The buffers are kept from later repair.

The lead is still measured at the SRAM pin, and the limits above stay as
they are: at least 3 ps over the drivers at FF and at most 35 ps at SS,
aimed at 15 to 25 ps, with 60 ps of skew over every ``clk`` sink, the SRAM
clock pins included. The gate's clock arrives up to about 115 ps ahead of
the registers (35 ps of lead and 80 ps of gate), so its enable register
sits next to it in the channel, and the short path between them keeps
about 365 ps of slack (see Timing budgets).

The gate adds its delay to the part of the SRAM's clock path that its
drivers do not share. The 5% OCV on that part moves the SRAM's capture edge
by 2 to 4 ps at SS, so the paths from the stall copies to the bank enables
lose that much. The stage has 455 ps against an estimated use of 220 ps,
and the paths are timed again on each 1.3 layout.

Power plan
==========

The grid has M1 and M2 rails, M5 and M6 straps, via stacks through M7, and an
M8 and M9 mesh with the block's supply pins on M9. The M5 straps cross the
SRAMs to reach their M4 supply pins. Signals stay on M1 to M7.

A stack's pad on M6 or M7 may be at most 0.64 um wide across its layer (rules
M6.W.2 and M7.W.2 of the kit's deck), while the straps that a stack joins are
1.6 um wide on M8 and M9. A stack from M6 to M9 therefore takes six columns of
cuts (0.60 um) instead of fourteen, and one from an SRAM's M5 strap to M8
four rows (0.29 um) instead of twenty.

The SRAM's Liberty charges 1.345 pJ on each clock edge, rising and falling,
whether or not the bank is enabled, plus 0.129 mW of leakage. A bank whose
clock runs at 1.41 GHz therefore draws 2 x 1.345 pJ x 1.41 GHz + 0.13 mW =
3.9 mW, about 6.2 mA at 0.63 V. The grid banks are clocked in each cycle
while gridding, and sign-off takes the Liberty figure. The 3 mW that the
targets assume for a bank is therefore too low, and the straps over each bank
are sized for at least 4 mW (6.35 mA). The kernel table is clocked only for
its five reads per visibility, 5/32 x 3.79 mW + 0.13 mW = 0.72 mW, within its
1 mW budget. The sixteen banks and the table come to about 63.5 mW. All of
these rest on the macro's typical-only view and are estimates. The logic's
share comes from the workload run once a netlist exists.

Static drop stays within 3% of 0.63 V at SS, 18.9 mV on each rail. We split it
as a budget for the grid's design:

.. list-table::
   :header-rows: 1

   * - part of the path
     - share
   * - M9 pins and the M8 and M9 mesh
     - 6 mV
   * - via stacks and straps down to M5
     - 6 mV
   * - M1 and M2 rails, or a bank's M4 pins
     - 6.9 mV

For a bank, the straps and vias between the mesh and its M4 pins must then
stay near 6 mV / 6.35 mA, about 1 ohm on each rail.

The flow's own drop analysis, at its default activity (210 mW, 65 mW of it in
the macros), gives the following for the layout at the frozen outline. The
worst drop lies in the logic of the central band. At a bank's pins it stays
under 3 mV at 3.8 mW, so the straps over a bank hold 4 mW well inside their
share.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - worst at a bank's pins
   * - VDD
     - 16.4 mV (2.60%)
     - 2.6 mV
   * - VSS
     - 14.3 mV (2.28%)
     - 1.7 mV

Gated bank clocks
-----------------

Release 1.2's sustained runs give the starting point, from the Liberty
alone at SS: 98.3 mW at four lanes and 88.3 mW at two. A bank draws about
4.0 mW of it (3.81 mW for its clock, 0.13 mW of leakage and a little for
its pins), so the sixteen banks take about 63 mW at either lane count. From
release 1.3 a bank's clock costs nothing in a cycle in which its gate is
closed, and we estimate the saving from the slice's counters in those runs:
75.2% of the cycles gridding and 24.7% draining at four lanes, 85.9% and
14.1% at two.

Banks idle in two places. A drain of n layers sweeps the 256 addresses
n + 1 times, reading one layer and clearing the one before, so each sweep
uses only 4 or 8 of the sixteen banks. That leaves 75% of the bank cycles
idle in a one-layer drain and 60% in a four-layer one. A tile of the
sustained run drains one layer at each of its four w steps and four at its
close, so a bank idles for 4 x 512 x 0.75 + 1,280 x 0.6 = 2,304 cycles a
tile, on average. Over six tiles that is 17% of the four-lane run's 81,721
cycles and 9.7% of the two-lane run's 143,088. At four lanes every bank is
used in every gridding cycle, so the drains and idle cycles are all that is
gained. At two lanes a lane issues a slot only in its half of the 64 cycles.
Bank 0 of slot 2j, for example, is read in the even cycles 0 to 30 and
written back up to cycle 35, so its gate is open 36 cycles and closed 28, which is
28/64 x 85.9% = 37.6% of the run.

.. list-table::
   :header-rows: 1

   * - estimate, Liberty alone at SS
     - ``wsg_slice``
     - ``wsg_slice_lanes2``
   * - share of the run with a bank's gate closed
     - 17%
     - 9.7% + 37.6% = 47.3%
   * - saved in a bank, at 3.81 mW
     - 0.65 mW
     - 1.80 mW
   * - a bank
     - about 3.3 mW, at least about 3.0 mW
     - about 2.2 mW, about 2.0 mW if no drain sweep uses it
   * - the whole run, with under 1 mW for the gates and their registers
     - about 88 mW
     - about 60 mW
   * - goal on the Liberty power of the sustained run
     - at most 91 mW
     - at most 68 mW

A bank at four lanes cannot fall much below 3.0 mW, because it is clocked in
every gridding cycle (0.752 x 3.81 + 0.13 = 3.0 mW). The goal is judged as
sign-off's power of the sustained run at SS less the adder below on each of
the 17 SRAMs (``power_mw`` - 17 x 0.7 and ``power_mw`` - 17 x 1.2). All of
these rest on the macro's typical-only view and are estimates.

The drop target takes at least 3 mW for each grid bank and 1 mW for the
kernel table, and sign-off judges the drop with a fixed adder on every SRAM
instance. At four lanes it stays 0.7 mW, which gives a bank about 4.0 mW
and the table 0.59 + 0.7 = 1.3 mW. At two lanes it rises from 0.8 to
1.2 mW, because a bank used by no drain sweep would otherwise come to
about 2.8 mW. With 1.2 mW each bank has at least about 3.2 mW and the table
0.39 + 1.2 = 1.6 mW. The table figures are those of release 1.2's sustained
runs. The straps stay as they are, since no bank now takes more than the
4 mW they were sized for. A project check reads each bank's and the table's
Liberty power from the instance report of the sustained run in ``make
signoff`` and fails if one of them, plus the adder, is under its 3 mW or
1 mW.

Timing budgets
==============

Common terms
------------

The targets give the period, the uncertainty and the derates. The cell
figures are read from the kit's Liberty at SS for the RVT scan flop
(SDFHx1) and are estimates of what a placed design will see.

.. list-table::
   :header-rows: 1

   * - term
     - value
     - note
   * - period
     - 709 ps
     -
   * - setup uncertainty
     - 21 ps
     -
   * - clock derate on unshared tree branches
     - 10 ps
     - 5% early and late on about 100 ps each side (estimate)
   * - register setup
     - 40 ps
     - SDFHx1 D pin
   * - clock to output
     - 105 ps
     - SDFHx1 with a 40 ps clock slew into 3 fF
   * - late derate on data paths
     - 5%
     - 10% on the SRAM, which has only a typical view

A register-to-register stage therefore leaves (709 - 21 - 10 - 40) / 1.05 -
105 = 500 ps for logic and wire at nominal delay. For the use column below we
assume about 1 ps per um of buffered M4 or M5 wire and about 40 ps a gate
level in RVT at SS. LVT, which the targets do not restrict, is about a quarter
faster.

Stage budgets
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - fixed parts
     - left (ps)
     - use, estimate (ps)
   * - read capture, bank to holding register
     - SRAM 218 x 1.1 = 240, SRAM clock up to 45 late
     - (709 - 21 - 10 - 40 - 45 - 240) / 1.05 = 336
     - 60, under 20 um in the channel
   * - channel to lane datapath
     - reference stage
     - 500
     - 120, up to 80 um
   * - saturating add
     - reference stage
     - 500
     - 360, nine gate levels in RVT
   * - lane datapath back to the write register
     - reference stage
     - 500
     - 100, up to 80 um
   * - write register to bank pins
     - SRAM setup 50 x 1.1 = 55, SRAM clock up to 35 early
     - (709 - 21 - 10 - 55 - 35) / 1.05 - 105 = 455
     - 140, address and data select and 20 um
   * - next stall to the six copies
     - reference stage
     - 500
     - 360, four gate levels and up to 200 um
   * - stall copy to clock-gate enables
     - ICG enable setup 70, gate clock about 40 early
     - (709 - 21 - 10 - 70 - 40) / 1.05 - 105 = 436
     - 180, two buffer levels and 100 um
   * - stall copy to bank read enables
     - as the write register stage
     - 455
     - 220, as above with the enable gate
   * - bank gate enable register to its gate (release 1.3)
     - ICG enable setup 70, gate clock up to 115 early
     - (709 - 21 - 10 - 70 - 115) / 1.05 - 105 = 364
     - under 20, beside the gate
   * - lane pipeline to a bank gate's enable register (release 1.3)
     - reference stage
     - 500
     - 240, four gate levels and up to 80 um
   * - broadcast, evaluator to a lane's copy
     - reference stage
     - 500
     - 200, up to 200 um to lane 3
   * - core internal reset to the group copies
     - reference stage
     - 500
     - 240, up to 200 um and a few loads
   * - group copy to the group's reset registers
     - reference stage
     - 500
     - 290, up to 100 um, a fanout tree and the reset gate

Each stage of the read-modify-write has well over 100 ps in hand, so the
five-cycle loop is set by the phase rule, not by timing. The stall reaches
all clock-gate enables and bank read enables one cycle after the stall
register, from a copy placed within its group. The reset uses the same
pattern, a registered copy per group, so its distribution also stays well
inside a cycle.

SRAM hold at FF
---------------

The SRAM needs 50 ps of hold and 50 ps of setup at all corners. The
constraints derate the macro's delays by 10% because it has only a typical
view, but not its checks, so sign-off takes the Liberty figures. The flop
that drives a bank input sees the 5 fF pin and a short wire, and most write
data leaves its flop at QN through an inverter. At FF the tightest bank
input of the routed layout (``u_lane_0.u_bank_2.u_ram/wd_in[52]``) adds up
as follows.

.. list-table::
   :header-rows: 1

   * - term
     - ps
   * - clock-to-output 43.7, inverter 21.7 and wire 1.1, 5% early derate
     - 66.6
   * - SRAM hold plus 8 ps uncertainty
     - -58.0
   * - late SRAM clock after the early driver clock
     - -10.6
   * - credit for the part of the tree that both share
     - 13.7
   * - margin
     - 11.7

This bank leads its drivers by 7.0 ps, and the 10.6 ps above hold the
derate on both branches. Clocked with its drivers it would still keep about
4 ps. Over all banks, the lead at which the first input runs out of hold
lies between -14.6 and 2.8 ps, so a bank must lead by at least 3 ps at FF.
The kernel table's inputs come through the address and data selects, and
the flow's hold repair added buffers to some of them, so the table keeps
22.6 ps although its clock trails its drivers by 6.9 ps. Its hold runs out
at a lead of -28.4 ps, and we require at least -25 ps.

An earlier SRAM clock spends the setup of the paths into the SRAM, the hold
of its reads and the skew room above the latest register. At SS the banks
keep 97 to 171 ps of input setup and every read at least 152 ps of hold, so
the 60 ps skew binds first, at leads of 37 to 46 ps. The table's address
from the request state has 56.9 ps of setup at SS, which stops its lead at
38.7 ps. Every SRAM may therefore lead by at most 35 ps at SS. A later clock
also spends the setup of the reads, which keep at least 327 ps at SS, so
hold binds on that side.

The plan's first estimate took the hold as 55 ps and the earliest data as
54 ps, which asked for 15 to 25 ps of lead. The routed paths are slower
than estimated, since the write data passes an inverter after the flop's QN.

The figures come from ``scripts/sram_clock.tcl`` on the routed layout of
commit 7865905, with the sign-off run's parasitics. They rest on the
macro's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead at FF
     - hold at FF
     - lowest lead at FF
     - lead at SS
     - highest lead at SS
   * - grid banks
     - 6.3 to 18.2 ps
     - 11.7 to 25.4 ps
     - -14.6 to 2.8 ps
     - 10.1 to 29.5 ps
     - 37.4 to 45.5 ps
   * - kernel table
     - -6.9 ps
     - 22.6 ps
     - -28.4 ps
     - -15.5 ps
     - 38.7 ps

Ports
-----

Port budgets count from the mean clock arrival at the port registers. The
clock derate between that reference and a register is taken as 30 ps, 5% early
and late on a tree of about 300 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - left inside (ps)
     - use, estimate (ps)
   * - ``s_axis_tvalid``, ``s_axis_tdata`` in
     - 320 ps
     - (709 - 320 - 21 - 30 - 40) / 1.05 = 284
     - 60, input buffer and under 10 um
   * - ``s_axis_tready`` out
     - 320 ps
     - (709 - 320 - 21 - 30) / 1.05 - 105 = 217
     - 90, reset gate, output buffer and under 10 um
   * - ``m_drain_*`` out
     - 355 ps
     - (709 - 355 - 21 - 30) / 1.05 - 105 = 184
     - 50, output buffer and under 10 um
   * - ``apb_*`` in
     - 4 ns
     - 5,628
     - small
   * - ``apb_*`` out
     - 4 ns
     - 5,561
     - small

The TREADY row is why the core reset synchronizer sits in the west column. If
it stood beside the ``rst_n`` pin, about 180 um away, the wire to the gate,
the gate and the output buffer would need about 260 ps against the 217 ps
available.

The minimum delays are 0 on all ports, so an input path must take at least
the hold uncertainty plus the time by which its register's clock follows the
mean, about 40 ps in all. The flow adds delay where the input buffer falls
short.

Drivers and loads
-----------------

The constraints model each neighbour as ASAP7 logic close to the pin:

- each input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, a medium
  drive that is typical of a neighbour's output stage and within sign-off's
  limit of drive 8,
- each output drives 3 fF, the input of a BUFx4 (0.5 fF) and 12 um of M4 or
  M5 at about 0.18 fF per um,
- the drain outputs drive 6 fF, the same input and 30 um of wire, because the
  tile combiner sits farther east and its first repeater is farther out.

The chip must therefore place the neighbour's first cell, or a repeater,
within about 12 um of each output pin, and within about 30 um of each drain
output.

Verification and sign-off
=========================

The testbench is written from *wsg_slice interface* by someone other than the
RTL's author. It drives the ports and checks each drain beat, APB response
and counter against a reference model that grids the accepted beats with the
interface's arithmetic, and the ready outputs around each reset. The lanes'
assertion that no bank is read and written in one cycle is active in every
run, and so are the two fixed latencies. Each lane asserts that every tail
read is written back to its bank and address exactly five cycles later, and
the drain unit that its first read comes six cycles after its start and its
first beat three cycles after that read. These assertions live in the RTL,
since the testbench does not reach inside the design, and vanish in the
netlists. The project's SRAM model therefore checks the same rules at its
pins: every grid-bank read is written back exactly five cycles later at its
address, or is a drain read cleared 256 cycles later. The testbench checks
at the east port that each drain's first beat leaves three cycles after its
first read at the bank pins. Both use only pins and ports, so they run on
the netlists too. Each check was seen to fail on a copy with one extra
register stage (sign-off's fault runs).

The latency that the requirements limit runs from the drain's start to its
first beat. ``tests/drain_latency/run.sh`` binds a counter of it into the
RTL at both lane counts and fails on any drain over 6 cycles. It measures 9
on every drain of the ``drain``, ``drop`` and ``core_reset`` runs, so it
fails, and it passes at 5 on ``tests/cases/drain_flush_short.patch``, which
drops the flush.

From release 1.3 each lane also checks every bank's clock gate in every run,
at both lane counts:

- CE is never high while the gate is closed, outside shift (``lane bank N:
  CE high while its clock gate is closed``),
- the gate is never open for more than 4 cycles in a row without an access,
  which allows the four cycles between a last read and its write-back.
  Cycles in reset, in a stall and in shift do not count (``lane bank N:
  clock gate open N cycles without an access``).

The first catches a gate that closes early, as the data and read-after-write
checks do. The second catches a gate held open, which no data check can
see, since the bank then runs as in release 1.2. Sign-off holds each to
fail on a planted fault. In ``gate_closes_early`` the enable leaves out the
sum stage, so the gate closes one cycle before the write-back, and in
``gate_held_open`` the enable is tied to 1.

The testbench runs on the project's model of the SRAM macro, which
replaces a word on a write. The kit's model ORs the new word into the old
one, so clears would not clear.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - sustained traffic of six tiles, 320 visibilities over five w firsts each, with the throughput figures, the stall cycles by cause in two halves and the activity for power
   * - ``test=stress``
     - frequent tile closes and window advances with table reads, hazards and drops, and the table load inside the counters' window
   * - ``test=table``
     - APB table reads and table loads during traffic, at every offset from a visibility start
   * - ``test=load_mix``
     - load mode entered at each point of a visibility's five table reads, each visibility checked against one table state
   * - ``test=hazard``
     - every u difference and alignment for v + 7 against the hold S, then table reads around the evaluator's reads during holds of 4
   * - ``test=drain``
     - saturation at both ends of the add, the window across layer 255, partial and full retires, table access, load mode and a snapshot during a drain
   * - ``test=drop``
     - dropped beats and the window, a dropped beat between a hazard pair, dropped beats with tile close, STATUS.DROPPED
   * - ``test=core_reset``
     - ``rst_n`` in mid-traffic, at every phase of a core request, during a drain with a visibility held in the head, in load mode with a full input buffer, and during the clear
   * - ``test=apb_reset``
     - ``presetn`` during each kind of core request, the first transfers after it, and load mode surviving it
   * - ``test=both_reset``
     - both resets at minimum length around a core request, and ``rst_n`` just before an edge with a table write in flight
   * - ``test=registers``
     - register map, strobes, unmapped and read-only addresses, PSLVERR cases, core registers during a core reset, and the reset pins in ``scan_mode``
   * - ``test=pslverr_reset`` (from release 1.1, on the extended copy of the bench from release 1.3)
     - ``presetn`` falling in each ``pclk`` cycle of a transfer that ends with PSLVERR, at six phases within the cycle and four of ``clk``, answered by the APB side during a core reset and by the core (a table write outside load mode); the edge at which the error is registered is observed at the pins

Sign-off is the installed ``signoff`` command. From release 1.3 it is
configured in ``signoff/wsg_slice.toml`` for the four-lane slice, which
includes the locked ``signoff/wsg_slice.limits.toml`` and the common
``signoff/wsg_slice.common.toml``, and both slices are judged on the
repository's own sources. The workload run prints
``FIGURE vis_interval_cycles X``, the cycles per gridded visibility outside
stall and idle cycles, held to at most 32. The two-lane slice has its own
configuration, ``signoff/wsg_slice_lanes2.toml``, with the locked
``signoff/wsg_slice_lanes2.limits.toml`` (at most 64 cycles a visibility),
and runs the same bench with ``WSG_LANES2`` defined. Release 1.1's
configuration, ``signoff/wsg_slice_eco.toml``, and its patches left the
repository with release 1.3, because the four-lane RTL now carries the
PSLVERR gate itself (*wsg_slice releases*). The bench stays as it was at
release 1.2, so ``test=pslverr_reset`` and the check that PSLVERR is 0 in
every ``pclk`` cycle where PREADY is 0 run on a copy of the bench that
``tests/pslverr/`` extends, at both lane counts. At two lanes the bench
holds the hazard stall counter and the model's hold sum to 0 in every run. In both slices the project's SRAM model
also fails a read of an address whose write-back from an earlier read is
still owed, and ``tests/compare_lanes.sh`` runs the workload, drain, drop and
registers runs at both lane counts from the same seed and fails unless the
signatures of all drain beats agree. The APB unit bench checks the part of
the PSLVERR gate that lies in the APB block: its PSLVERR stays high into an
APB reset only in the first cycle and only with PREADY's flop set. Short
scripts of the project check the rest:

- utilization, keep-outs, pin sides, macro orientation, channel widths, chains
  and routing layers of the placed design,
- the SLVT share, at most 32% of cells,
- clock skew over all ``clk`` sinks,
- from release 1.3, the count and spread of the spare groups, each SRAM's
  Liberty power plus the adder (see Power plan), and each macro's LEF
  footprint and pins against those of its released LEF,
- a scan shift simulation through all chains,
- a short four-state simulation in which no control output is unknown after
  reset.

CI runs the lock, design and bench checks of sign-off on each landing, the
flow at full size through detailed routing, an equivalence check of that
flow's last netlist against the RTL, and the early check on the placed
design. ``make signoff`` rebuilds the slice from a clean checkout to GDS and
runs the whole command and the scripts above. Until one such run passes, each
miss stands in ``signoff/pending`` with its figure.

The sustained run stands for a sorter that keeps the input buffer full. A
tile holds 320 visibilities over five consecutive w firsts, 64 per w step,
with u and v cells drawn uniformly from 0 to 24, so that every footprint
stays inside the tile. A layer stays resident for four w steps and gathers
4 x 64 = 256 footprints, about 16 updates for each cell of its 32 x 32 grid,
before it drains. Each w step then retires one layer, 518 cycles of drain
against 64 x 32 = 2,048 active cycles, and the close drains the last four in
1,286 cycles, so drains take about a quarter of the time. No hazard is
forced. With independent positions, v(n+1) = v(n) + 7 holds for 18/625 of
the pairs and the columns overlap in about half of those, so we expect about
0.036 hazard cycles a visibility. The kernel table (40 words) is loaded over
APB first. A lead-in tile of 32 visibilities comes next, so that the three
counter snapshots (at the start, after three tiles and after six) all fall
at the same point of a tile close. The window covers six tiles, 1,920
visibilities. Its two halves must agree on the share of every cycle class
within 0.5 percentage points, and every drained beat is checked against the
reference model. The former mix of frequent tile closes, table traffic and
drops is kept as ``test=stress``.

Beyond sign-off we report two results. The first is the setup slack at SS and
the arrival spread at SS and FF over the stall and broadcast endpoints. The
stall endpoints are the clock-gate enables and SRAM enables driven from the
six stall copies, and the broadcast endpoints are the inputs of the four
lanes' broadcast registers. The second is the sustained run's throughput,
CYC_ACTIVE / VIS_GRIDDED, with the stall cycles by cause from the slice's
counters.

Two-lane slice
==============

``wsg_slice_lanes2`` is a second hard macro built from the same RTL with two
layer lanes, for chips that trade throughput for area. Its top,
``rtl/wsg_slice_lanes2.sv``, wires the shared units with ``LANES`` = 2 and
carries release 1.1's PSLVERR gate. Its ports, clocks, modes, resets, scan
chains, budgets and the 17 SRAMs are those of ``wsg_slice``, and
*wsg_slice interface*, section Two-lane slice, lists what differs at the
ports. Everything in the sections above holds for it unless this section
says otherwise.

The units take ``LANES`` = 2 or 4 and stop elaboration for any other value.
Up to release 1.2 they elaborated at 4 exactly as before, so that the
four-lane synthesis was, byte for byte, the netlist of release 1.0. The bank
gates of release 1.3 change the four-lane logic too, so both macros are
laid out again at their frozen outlines, and the earlier layouts are
rebuilt from their own release commits.

Schedule
--------

Lane j owns slots 2j and 2j+1 and their eight banks, two stripes. For each
visibility it issues slot 2j's footprint in cycles 0 to 31 and slot 2j+1's in
cycles 32 to 63, with the same row and bank-pair order, addresses, phase rule
and five-cycle read-modify-write as at four lanes. Both lanes work at once,
lane 0 on slots 0 and 1, lane 1 on slots 2 and 3. Layer L still lives in
slot L mod 4, so the layer weight that a lane applies follows the slot it is
on.

The evaluator counts 64 steps a visibility instead of 32. Step s makes the
row weight of row (s mod 32) / 4 in P0 to P3, as before, and strobes it into
lane s mod 4, for slot 2(s mod 4) + s / 32. Steps with s mod 4 = 2 or 3
strobe no lane, since only lanes 0 and 1 exist, and the row strobe still
comes with s mod 4 = 3, so each lane forms its weighted visibility for a row
in the same cycles as at four lanes. At P8 step s becomes the same two bank
addresses as step s mod 32 at four lanes, and the broadcast pair index gains
a bit, s / 32, that names the slot. A lane reads banks 4(s/32) + 2(s mod 2)
and the next one, that is banks 0 to 3 in the first half and 4 to 7 in the
second.

Hazard
------

A slot is read in the same half of every visibility, so the last read of
slot 2j in visibility n comes in its cycle 31 and the first read of slot 2j
in n+1 in that visibility's cycle 0, 33 cycles later, against the 6 cycles
that a write-back needs. The same holds for slot 2j+1. No read can meet an
outstanding write-back, so the hazard hold is always 0 and the hazard unit
leaves that cause out (``HAZARD_HOLD``). It keeps the drain, table and
post-reset causes and the even-phase rule. At the switch between the halves
the phase rule holds as well: banks 2 and 3 of slot 2j read in cycle 31 are
written back in 36, and slot 2j+1's banks 0 and 1 are first read in 32, on
an even phase, in the other stripe. STALL_HAZARD reads 0 in every run, and the
testbench's read-after-write check at the bank pins stays in force.

Lanes, stall and drain
----------------------

A lane keeps one head and one tail, shared by its two slots. Row weights,
the weighted visibility and the lane products are formed once a cycle, and
the tail's operand and sum registers sit in the band between the lane's two
channels. Each stripe keeps its own read holding and write registers in its
channel beside its banks, so the 218 ps read and the bank write still end at
a register next to the macro. The extra distance, the channel-to-band wire
across one more stripe (about 49 um), falls into the transfer cycles t+2 and
t+4 of the read-modify-write.

The stall register feeds one copy per lane, one for the evaluator and one
for the skid buffer's pop, four copies in all. A lane copy drives the read
enables of both its stripes. The placed timing did not ask for a copy per
stripe (see Released layout below).

The drain gives one read and one clear command per slot, and lane j takes
those of slots 2j and 2j+1. A retiring layer is read from its slot's four
banks in 256 consecutive cycles and leaves east as 256 beats, and the OR tree
that joins the lanes' beats has two inputs. The first beat leaves 3 cycles
after the drain's first read and 9 after the drain starts, as at four
lanes. The ID register's low byte
is 2.

Size
----

The first synthesis of the two-lane top (commit 3d36691) gave 34,956 cells
and 7,522 registers, and the RTL of the freeze (e3e5620) gives 34,664 cells
and 7,522 registers, against the plan's 34,000 and the specification's
earlier 52,000. The routed layout at the plan's outline holds 42,714 cells
of 6,110 um² and 3,629 taps of 106 um², about 64% of the four-lane slice's.

Floorplan
---------

The sixteen banks still need four stripes of two mirrored banks and a 14 um
channel in each bank row, 4 x 47.93 + 3 x 1.05 = 194.87 um. There is no
west column in the bank rows: at 62% the core is too narrow to keep one of
the 14 um that a tapped column needs beside the stripes. The stripes
therefore start at the west edge, and the width left over is the east
column for the drain's output registers.

At RTL freeze the routed layout held 6,216 um² of cells and taps, so

- core area = (6,216 + 11,938) / 0.62 = 29,281 um²,
- width = sqrt(1.5 x 29,281) = 209.57 um, 3,881 sites of 0.054 um
  (209.574 um),
- height = 209.57 / 1.5 = 139.71 um, snapped to 517 rows of 0.27 um
  (139.59 um),
- utilization = 18,154 / (209.574 x 139.59) = 62.1%,

and the die is 211.73 x 141.75 um (30,013 um²). The stripes start at the
core's west edge, so the east column is 209.57 - 194.87 = 14.71 um wide.

.. list-table::
   :header-rows: 1

   * - part
     - place
     - contents
   * - four stripes
     - from the west edge, 47.93 um each, 1.05 um apart
     - two banks and a channel in each row; lane j's datapath in the band
       under stripes 2j and 2j+1, its tail between their channels
   * - kernel table
     - west end of the central band, flush with the west edge, 0.24 um below
       the north bank row, mirrored with its pins facing east
     - the evaluator east of its pins
   * - ingress, core reset synchronizer, counters
     - the band east of and below the table
     - beside the stream pins
   * - APB and the crossing
     - north end of stripe 0's channel
     - under the APB pins
   * - drain output registers
     - east column, within the band
     - beside the east pins

The table stands five M4 tracks below the north bank row, because the router
left a spacing fault between the bank's lowest pin and the table's edge
where the two touched. The band's west half holds lane 0's head and tail, the
evaluator, ingress and the counters. At the first placement it was 60% full
against 29% for the east half, which holds lane 1 alone, and the densest
10 um square, at APB, 68%. Placement regions as at four lanes keep each unit
in its area, with one region per stripe channel for that stripe's registers
and one per lane tail.

The regions cover the band and reach the pin edges, and a region is closed
to every cell outside it, so three kinds of cell are assigned with care.
Port buffers are made before global placement and join the region at their
pin. A bank counts as its stripe, so the inverters between the channel's
write registers and the bank stay in the channel. The logic that feeds only
the drain's registers joins the lane that feeds it, or the drain where it
merges both lanes. Without these the frozen layout's global route overflowed
by 1,451 tracks, mostly on M6 over the banks, and with them by 31
(``runs/lanes2-congestion.rst``). Registers stay where placement put them
through the clock tree stage, whose legalization otherwise moves some out
of their areas.

Pins
----

The central band leaves only about 12 um of the west edge beside the table,
less than the 130 stream pins need on M4, and a pin in front of the table
cannot reach east on M4, which the macro blocks. The stream pins therefore
span the band's whole height: the 31 below the table are on M4 and the 99 in
front of it on M6, which crosses the macro to ingress and the evaluator. The
20 to 40 um of extra wire cost about 1 ps per um against the 320 ps budgets.
Each input's buffer sits at its pin, east of the table for the pins in
front of it, and the net from pin to buffer is kept from repair, so that
the Liberty models, which drive each input pin with a ramp and give it the
whole wire, stay within 2.2 ps of the block's own timing.
APB takes the north edge over stripe 0's channel mouth, scan the north edge
over the east column, and the drain the east edge within the band.

Clock plan
----------

``clk`` and ``rst_n`` enter over the channel mouth nearest the middle of the
north edge, stripe 2's. The tree and the SRAM clocks follow the four-lane
plan, with the same limits on each SRAM's lead over its drivers (3 ps at FF
for a bank, -25 ps for the table, 35 ps at SS for both) and 60 ps of skew
over every ``clk`` sink. At two lanes a bank's drivers sit across two
stripes, so the lead over the flops near the bank, which the four-lane step
aims at, can differ from the lead over its own drivers by up to 18 ps. An
extra step after the four-lane one (``flow/lanes2_cts_after.tcl``) measures
each bank's lead over its drivers and retries the feed and buffer size of any
bank outside 15 to 28 ps at SS. From release 1.3 the bank gates are placed
and fed as at four lanes (see Clock plan, Bank gates in the tree), and the
lead is measured at the SRAM pin over the bank's own drivers in both
stripes.

Power
-----

A bank is accessed half as often, but the SRAM Liberty charges every clock
edge whether or not the bank is enabled. Up to release 1.2 the bank clocks
were not gated, so a bank still drew about 3.9 mW, the four-lane strap
sizing was kept, and sign-off added 0.8 mW to every SRAM so that the
clock-gated table took at least the 1 mW of the drop targets.

From release 1.3 the bank gates take out much more here than at four lanes,
since a bank is also idle in the half of each visibility that belongs to
the other slot of its lane. Slot 2j's gates open with its first read in
cycle 0 and close after its last write-back in cycle 36, and slot 2j+1's
are open from cycle 32 to 68, so that each bank is clocked in 36 of the 64
cycles. Power plan, section Gated bank clocks, derives the estimates: about
2.2 mW a bank, about 60 mW for the sustained run from the Liberty alone
against a goal of at most 68 mW, and an adder of 1.2 mW per SRAM.

Released layout
---------------

Release 1.2 is the layout that the scripts of commit 90bdeae build at the
outline of 66ca5ba. It routes with no router violation after a global route
with an overflow of 31 tracks, and passes every check of the sign-off
command (run ``signoff-record-1.2``) and every own script (run
``own-lanes2-1.2``). Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, utilization
     - 211.73 x 141.75 um (30,013 um²), 62.0%
   * - cells
     - 34,647 synthesized, 42,200 routed (6,078 um²)
   * - setup at SS, hold at FF (func)
     - +16.4 ps, +11.4 ps
   * - skew over all ``clk`` sinks
     - 39.0 ps at SS, 34.4 ps at FF
   * - SRAM clock leads
     - banks 10.8 to 20.4 ps at FF and 16.6 to 27.1 ps at SS; table +6.4 ps
       at FF and +4.8 ps at SS
   * - static drop at SS, 0.8 mW added to each SRAM
     - 1.23% on VDD, 1.58% on VSS
   * - power on the sustained run, SS
     - 101.9 mW (SRAMs 77.1 mW; table 0.39 mW and a bank 3.95 mW from the
       Liberty alone)

The first layout at the frozen outline (commit 66ca5ba,
``runs/lanes2-freeze.rst``) had +29.2 ps of setup, 1.07% and 1.29% of drop
and 103.5 mW, with a global route overflow of 1,451 tracks.

The stall and broadcast endpoints, timed as for the four-lane slice
(``scripts/endpoints.tcl``):

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst setup slack at SS
     - arrival at SS (spread)
     - arrival at FF (spread)
   * - from the stall register copies
     - 101
     - +85.8 ps
     - 385 to 771 ps (385)
     - 211 to 427 ps (216)
   * - into the lanes' broadcast registers
     - 200
     - +97.5 ps
     - 382 to 748 ps (366)
     - 207 to 422 ps (215)
   * - from the broadcast registers
     - 680
     - +24.1 ps
     - 315 to 864 ps (549)
     - 182 to 481 ps (299)

A lane's stall copy reaches both its stripes with 85.8 ps to spare, so the
copy per stripe that the plan held in reserve is not needed.

The sustained run (``test=workload``, the same six tiles as at four lanes)
grids 1,920 visibilities in 143,088 cycles: 122,880 active (85.88%), 20,148
drain stall cycles (14.08%), 60 idle (0.04%), and no hazard, table or clear
stall cycles. That is 64.00 cycles a visibility outside stalls and 74.53
overall, 18.9 million visibilities a second at 1.41 GHz, against 33.1 million
for the four-lane slice.

Results
=======

Both results come from the sign-off run of commit 79bcb63 (``make signoff``
from a clean checkout, record ``runs/signoff-record.rst``). The layout is
the one frozen at RTL freeze, rebuilt from that commit.

Stall and broadcast endpoints
-----------------------------

``scripts/endpoints.tcl`` times the routed netlist with its extracted
parasitics, each corner on its own copy, with the functional constraints.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst setup slack at SS
     - arrival at SS (spread)
     - arrival at FF (spread)
   * - from the stall register copies
     - 113
     - +91.8 ps
     - 379 to 765 ps (386)
     - 207 to 428 ps (222)
   * - into the lanes' broadcast registers
     - 396
     - +127.2 ps
     - 361 to 733 ps (373)
     - 194 to 391 ps (197)
   * - from the broadcast registers
     - 1,196
     - +25.9 ps
     - 336 to 855 ps (520)
     - 186 to 484 ps (299)

The stall reaches 81 register inputs, all 17 SRAM enables, 8 table address
pins, 6 clock-gate enables and one write enable within the cycle. The
slice's worst setup slack overall is +18.0 ps at SS.

Sustained throughput
--------------------

From ``test=workload`` on the RTL, read from the slice's own counters over
APB between two snapshots.

.. list-table::
   :header-rows: 1

   * - figure
     - whole window
     - first half
     - second half
   * - visibilities gridded
     - 1,920
     - 960
     - 960
   * - cycles
     - 81,721
     - 40,860
     - 40,861
   * - active (read issue)
     - 61,440 (75.18%)
     - 30,720 (75.18%)
     - 30,720 (75.18%)
   * - drain stalls, flush included
     - 20,143 (24.65%)
     - 10,074 (24.65%)
     - 10,069 (24.64%)
   * - hazard stalls
     - 78 (0.10%)
     - 36 (0.09%)
     - 42 (0.10%)
   * - table stalls
     - 0
     - 0
     - 0
   * - post-reset clear
     - 0
     - 0
     - 0
   * - idle
     - 60 (0.07%)
     - 30 (0.07%)
     - 30 (0.07%)

The slice takes 32.00 cycles a visibility outside stalls and 42.56 overall,
0.02349 visibilities a cycle or 33.1 million a second at 1.41 GHz. The
model's hazard holds in the window add up to 78 cycles, equal to the
counted hazard stalls. These are the figures of run ``signoff-record-1.2``,
whose bench starts ``pclk`` at each run's own phase; with ``pclk`` at one
phase in every run, before release 1.2, they were 70 hazard and 20,151
drain stall cycles.
