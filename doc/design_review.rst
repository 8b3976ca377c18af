=======================
wsg_slice design review
=======================

The plan was checked against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row below
is a case that broke the plan or the first build, with the fix now in *wsg_slice specification*
and *wsg_slice interface*, and the test or run that covers it. Rows R1 to R13
come from the first check of the plan and R14 to R18 from a second one. R19
and R20 were found while the specification was written, and R21 to R24 by the
first layout and sign-off runs and by the testbench. R25 to R32 come from a
reading of the signed-off work before release, R33 to R36 from a reading of
release 1.0 and R37 from a reading of release 1.4. Rows D1 to D5, in their
own table below, come from the check of the two-lane derivative and its closure, rows P1 to P5
from the check of release 1.3's gated bank clocks, and rows E1 to E3 from
the check of release 1.4's metal-only ECO. Bench runs are named by
their ``+test`` argument (specification, section Verification and sign-off).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-cycle table stall starts at odd cycle 101, where a bank 2 and 3
       read is due. If the head resumes on the next even cycle the stall lasts
       three cycles, and at 104 banks 2 and 3 are read while the write-back of
       their read from 99 lands on them. The pairs after it collide as well.
     - serious
     - The stall register rises and falls only on an even phase, whatever the
       cause.
     - ``test=table``, table reads and table loads at every offset from a
       visibility start, and the lane's assertion that no bank is read and
       written in one cycle, which holds in every run
   * - R2
     - The evaluator reads word 2p at edge c and a table stall rises at c. The
       head's capture register is gated at c+1, and the APB access replaces
       the macro's output, so the next visibility takes the APB word as its u
       taps. About 5 in 32 table accesses during traffic hit this.
     - serious
     - Each SRAM's read data is captured one cycle after its read, on a clock
       that the stall does not gate.
     - ``test=table`` as for R1, and ``test=hazard``, table reads around the
       evaluator's reads during hazard holds
   * - R3
     - A tile close stalls the slice for about 1,300 cycles. The ingress copy
       of the stall gated the skid buffer with TREADY frozen at 1, so each
       beat that the sorter sent completed its handshake and was lost.
     - serious
     - The skid buffer's write side and TREADY flop run in each cycle, and the
       stall only holds the pop.
     - ``test=workload``, ``test=table`` and ``test=drain``, beats offered
       without a gap through hazard, drain and table stalls with every
       accepted beat checked, and ``test=core_reset`` for the post-reset clear
   * - R4
     - The drain group's clock gate took the stall, whose causes include the
       post-reset clear, so the clear's address counter stood still and
       TREADY stayed low. Exempting the clear alone still let a table stall
       hold ``m_drain_valid`` at 1 and repeat a beat.
     - serious
     - The drain unit, its bank accesses and its east registers do not take
       the stall.
     - ``test=drain``, table accesses, load mode and a snapshot during a
       four-layer drain with 256 beats a layer, and ``test=core_reset``, a reset
       during the clear
   * - R5
     - A visibility with w first 254 touches layers 254 to 257, which left on
       an 8-bit tag as 254, 255, 0 and 1, so the combiner added them into
       layers 0 and 1.
     - serious
     - Layer numbers are 9 bits inside and on ``m_drain_layer``.
     - ``test=drain``, the window across layer 255 and w first 252 to 255
       with tile close, tags checked
   * - R6
     - The kit's model of the SRAM ORs each write into the old word. The
       post-reset clear leaves X and each read-modify-write ORs into the old
       sum.
     - serious
     - The project keeps a model of the macro (replace on write, old
       word on a read during a write, X after an edge without ``ce_in``) and
       names it in the sign-off configuration.
     - every bench run uses it
   * - R7
     - The last beat of tile A has u cell 26 and tile close and is dropped
       whole. Layers 10 to 13 stay resident, the first beats of tile B are
       dropped as below the base, and tile B later adds into tile A's sums.
     - serious
     - A dropped beat still performs its tile close.
     - ``test=drop``, an out-of-contract last beat followed by a tile with a
       lower w
   * - R8
     - ``rst_n`` falls between edges k and k+1. The synchronizer's output
       fell at once, but the TREADY flop resets on an edge, so a beat
       completed at k+1 while the skid buffer was being reset. ``apb_pready``
       had the same fault.
     - moderate
     - Each ready output is its flop ANDed with the domain's internal reset.
     - ``test=core_reset`` and ``test=apb_reset``, each reset in mid-traffic
       at random phases, with the bench's check that the ready output is low
       from the second edge after the pin falls
   * - R9
     - Two retiring layers drained at one beat a cycle each sent beats of
       layer B+1 before the last beat of layer B.
     - moderate
     - Each layer's 256 beats leave back to back in address order, layers in
       ascending order, and a layer's clear overlaps the next layer's reads.
     - ``test=drain``, beat order, ``m_drain_last`` and no gap inside a
       layer, checked in every run
   * - R10
     - (11,000 + 17 x 702.24) / (245 x 163) = 57.4%, below the 62% target.
       At 62% the core is 236 x 157 um, narrower than the 238.8 um that the
       columns needed.
     - moderate
     - Width budget of 33 + 4 x 47.5 + 3 + 9 = 235 um for the first
       estimate, and the outline at freeze derived as (placed cell area +
       11,938 um²) / 0.62 at 3:2 (see R21).
     - floorplan check in CI (utilization, macro places, channel widths)
   * - R11
     - The SRAM Liberty gives 2 x 1.345 pJ a cycle at 1.41 GHz plus 0.13 mW,
       3.9 mW a bank, and the banks are clocked in each cycle while gridding.
       A grid sized for 3 mW fails at sign-off. The table, clocked in each
       cycle, would also draw 3.9 mW against its 1 mW.
     - moderate
     - Straps sized for 4 mW a bank, and the table's clock gated open only
       for its reads and APB accesses.
     - sign-off's ir check, and the table's power from the instance report
       of the power check (neither run yet, the flow's own drop analysis in
       runs base and grid)
   * - R12
     - A clock pin at the north centre (x = 122.5 um in the earlier outline)
       falls on a north-row bank, so the clock's first buffer lands 42 um
       inside, past the macro.
     - minor
     - ``clk`` and ``rst_n`` over a channel mouth near the centre.
     - floorplan check in CI (pin sides and places)
   * - R13
     - At 2 lanes the schedule gives 64 cycles a visibility, so the 32-cycle
       throughput goal fails.
     - minor
     - None. We build 4 lanes, and the goal follows the lane count set at
       first synthesis.
     - ``test=workload``, ``FIGURE vis_interval_cycles``
   * - R14
     - The evaluator reads tap word A in cycle 1, and an APB table read of
       word B stalls cycles 2 and 3. A and then B are captured into one
       ungated holding register, and the head resumes to grid the whole
       visibility with B. A hazard stall over two evaluator reads does the
       same without APB traffic. Only some alignments fail.
     - serious
     - Each of the evaluator's five words has a separate holding register,
       loaded only by that word's read. APB table reads are captured in a
       separate register (specification, section Kernel table and load
       mode).
     - ``test=table``, table reads at every offset from a visibility start,
       and ``test=hazard``, table reads around the evaluator's reads while
       every pair holds for S = 4, each drain beat checked
   * - R15
     - Reloading the table takes over 10,000 cycles of APB traffic, and the
       plan stalled only two cycles per word. About 320 visibilities were
       gridded meanwhile, some with new u taps and old layer weights. Tests
       that load the table before traffic pass.
     - serious
     - Table writes are accepted only in load mode, which stops the head. A
       visibility whose five words were not all read when load mode began
       reads them again after it ends (interface, section Table access).
     - ``test=load_mix``, load mode entered at each point of a visibility's
       five table reads with each visibility checked against one table state,
       ``test=table``, table loads in traffic, and ``test=registers``, a
       write outside load mode ending in PSLVERR with the table unchanged
   * - R16
     - ``rst_n`` falls just before an edge while a table write is being
       loaded into the SRAM command flops. The unsynchronized assertion
       reaches the address flops in time and the enable flops too late, so
       the next edge writes word 0 of the table, which no reset reloads.
       TREADY could also fall inside the sorter's setup window. Static timing
       and zero-delay simulation both miss this.
     - serious
     - Resets are synchronized in assertion and release, launched from a
       clocked flop, timed as ordinary paths, and used for the ready gating
       (interface and specification, sections Resets).
     - ``test=core_reset``, ``test=apb_reset`` and ``test=both_reset``, each
       reset at minimum length at random phases and at every phase of a core
       request, and ``rst_n`` 1 to 400 ps before an edge with a table write in
       flight, and sign-off timing of the reset paths. Each of the three
       runs now starts from a random state of every register and SRAM word
       (printed seed), alone and together at minimum length, at both lane
       counts and in sign-off's bench (``runs/reset-random-start.rst``)
   * - R17
     - A visibility waits in the head during a drain, with the head's clock
       gates closed by the stall, when ``rst_n`` falls. The stall copies
       reset to 1 for the clear, the gates stay closed, and the head's flops
       do not see the edge that resets them. The old visibility is gridded into
       the freshly cleared banks.
     - serious
     - Each functional clock gate that feeds resettable flops is forced open
       while its domain is in reset (specification, section Resets).
     - ``test=core_reset``, a core reset at four points of a drain with a
       visibility held in the head, and the four-state reset simulation
   * - R18
     - After a tile close the first beat (u cell 30, w first 50) is dropped
       and the next has w first 10. Whether the dropped beat set the base
       decides whether all later beats are dropped. A lone dropped beat with
       tile close left the drained layers undefined.
     - moderate
     - A dropped beat neither sets nor moves the window and is no hazard
       predecessor. Its tile close drains the resident layers, or none if the
       window is empty (interface, section Window, retire and drain).
     - ``test=drop``, a dropped first beat followed by a lower w, a lone
       dropped beat with tile close on an empty window, and a dropped beat
       between a hazard pair
   * - R19
     - The core reset synchronizer stands beside the ``rst_n`` pin at the
       north centre, and ``s_axis_tready`` is gated by its output. The path
       runs about 180 um to the west edge and, with the gate and the output
       buffer, needs about 260 ps against the 217 ps left inside the 320 ps
       budget. Gating at a leaf of a die-wide reset tree would be worse still.
     - moderate
     - The core synchronizer is placed in the west column beside the
       ingress, and TREADY takes its output directly. The other core
       registers take their reset from a registered copy per group.
     - sign-off timing of the ``s_axis_tready`` port budget
   * - R20
     - The east column is 9.72 um wide beside lane 3's banks, and rows under
       14 um beside a macro get no taps. A drain output register placed by an
       east pin at y = 20 um would have no tap in its row, as would a cell in
       the 1 um gaps between stripes.
     - minor
     - Drain pins and output registers within the central band's height,
       with hard placement blockages over the short rows and the gaps.
     - early sign-off tap rule in CI, and the floorplan check (keep-outs and
       pin places)
   * - R21
     - The routed layout at the first-estimate outline held 8,450 um² of
       cells and taps against the 11,000 um² estimate, so the outline frozen
       at RTL freeze is 222.10 x 147.96 um. The four stripes (4 x 47.93 um
       with three gaps of 1.05 um) and the east column (9.15 um) then leave a
       west column of 18.09 um, and the kernel table with its 14 um channel
       needs 30.8 um.
     - moderate
     - The kernel table stands at the west end of the central band, flush
       with the west edge, its pins facing east into the band where the
       evaluator sits. APB and the crossing keep the west column above it,
       ingress and the core reset synchronizer the column below the band.
     - floorplan check in CI (utilization, macro places, keep-outs), and run
       outline
   * - R22
     - The reset synchronizers' test bypass let ``rst_n`` reach every core
       register combinationally in ``scan_mode``. The first sign-off run's
       crossing check found ``rst_n`` arriving at 154 registers, and
       shift-mode hold at the reset pins needed repair.
     - moderate
     - In ``scan_mode`` the internal resets are held inactive (synchronizer
       output ORed with ``scan_mode``). The pins reach only the first
       synchronizer stage in every mode.
     - sign-off's crossing check, and ``test=registers`` (reset pins ignored
       in scan mode)
   * - R23
     - A table read that reached the core during a hazard hold was done
       inside the hold, and its cycles were counted as hazard cycles.
       STALL_TABLE grew by 126 instead of 128 for 64 reads.
     - minor
     - The access cycle and its capture cycle count as table stall cycles,
       also inside a hazard hold.
     - ``test=hazard``, second half
   * - R24
     - The first sign-off run timed every scan port against both clocks (up
       to -1.9 ns) and left three scan inputs without a port buffer.
     - moderate
     - Chains 0 to 14 are ``clk`` chains and chain 15 the ``pclk`` chain.
       Each scan port is timed on its own clock in both modes, and every
       scan port gets a buffer by the port.
     - sign-off's slack and electrical checks
   * - R25
     - The passing sign-off run judged the layout of one commit with the
       testbench of a later one, and the bench changed again after it, so no
       single commit had passed whole.
     - serious
     - ``make release`` (and ``make signoff``) rebuild the layout from a
       clean checkout and judge it with that checkout's bench and scripts.
     - sign-off run of commit 79bcb63 (``runs/signoff-record.rst``) and
       the release run (``runs/signoff-release.rst``)
   * - R26
     - The static drop was judged with each SRAM at its Liberty power, about
       3.9 mW a bank and 0.3 mW for the clock-gated table, below the 1 mW
       that the requirements take for the table.
     - moderate
     - Sign-off adds 0.7 mW to every SRAM instance; the README gives the
       power with and without it.
     - sign-off ir in the release run, per rail
   * - R27
     - Neither fixed latency had a check. A write-back one register late or
       a drain beat one register late passed every bench run on data alone.
     - serious
     - RTL assertions in the lanes and the drain unit, and the same rules at
       the SRAM model's pins and the east port, which also run on the
       netlists. The first bank read comes 6 cycles after the drain starts
       and the first beat 3 cycles after that read.
     - every bench run; sign-off's fault runs with one extra register stage
       in the write-back and in the east path
   * - R28
     - The workload run closed a tile every dozen beats and loaded the
       table inside its counters' window (8,142 of about 29,600 cycles), so
       its stall shares said nothing of sustained operation.
     - moderate
     - ``test=workload`` is now a sustained run of six tiles of 320
       visibilities, counters snapshotted after the table load, with two
       halves that must agree; the old mix is ``test=stress``.
     - ``test=workload`` (halves agree within 0.05 points), power from its
       window
   * - R29
     - Mutants survived: a lane's sum valid and product valid kept through
       reset, the kernel's read capture condition, the handshake's core reset
       copy stuck inactive, the drain's base capture always enabled, and in
       other draws the request launch, the broadcast row strobe, a hazard
       counter bit and the hazard gap counter.
     - minor
     - Tests added: the core reset in each cycle of every kind of crossing
       transfer, late hazard successors, counters holding their snapshot.
       The gap counter and the snapshot mutants now die. The rest change no
       output within the specification's reset length and functional mode;
       the arguments are in the README.
     - ``test=core_reset``, ``test=both_reset``, ``test=hazard``; sign-off
       mutants, default draw and seeds 2 and 3. At two lanes the kernel's
       dropped-beat register without its reset is proved invisible at every
       port from reset (``tests/formal/beat_dropped.sh``,
       ``runs/mutant-beat-dropped.rst``)
   * - R30
     - The SRAM clock pins were planned 15 to 25 ps ahead of their drivers
       but arrive from 16 ps behind (the table) to 30 ps ahead at SS.
     - minor
     - The window is derived from the routed hold and setup margins: banks
       at least 3 ps ahead at FF, the table at least -25 ps, all at most
       35 ps ahead at SS (specification, Clock plan).
     - ``scripts/sram_clock.tcl`` in ``make signoff``
   * - R31
     - The own timing scripts gave both corners one parasitics set, so FF
       was timed with SS pin loads (FF skew 27.5 ps read instead of 30.1).
     - minor
     - Each corner reads its own copy.
     - ``scripts/clock_skew.tcl``, ``scripts/endpoints.tcl``
   * - R32
     - The mutant score and the DRC sample each rested on one draw.
     - minor
     - Seeds 2 and 3 were run for both.
     - ``runs/review-draws.rst``
   * - R33
     - ``apb_pslverr`` could be 1 with PREADY 0 in the ``pclk`` cycle where
       the synchronized ``presetn`` takes effect as a transfer's error is
       registered, which APB protocol checkers flag. The bench had exempted
       the APB reset, although ``test=both_reset`` already met the cycle.
     - major
     - Release 1.1 ands PSLVERR with the synchronized APB reset. At releases
       1.1 and 1.2 this was an ECO of one OR2 on the routed 1.0 layout, with
       the RTL and bench changes as patches. From release 1.3 the gate is in
       the RTL of both tops, and a copy of the bench extended by
       ``tests/pslverr/`` holds PSLVERR to 0 whenever PREADY is 0, in every
       cycle.
     - At releases 1.1 and 1.2, sign-off of the ECO configuration with its
       planted fault of the 1.0 RTL (``runs/eco-pslverr.rst``,
       ``runs/signoff-release-1.1.rst``, ``runs/signoff-release-1.2.rst``).
       Now ``test=pslverr_reset`` on that copy at both lane counts in CI,
       which fails on a four-lane top without the gate, and the APB unit
       bench
   * - R34
     - The run records gave the slack but no timing path, so a reader could
       not see what limits the clock without a rebuild.
     - minor
     - The release records list the five worst setup paths at SS and hold
       paths at FF in ``func``, with their clock arrivals and slowest
       stages, taken from sign-off's reports.
     - ``scripts/timing_excerpt.py``, ``runs/signoff-release.rst``,
       ``runs/signoff-release-1.1.rst``
   * - R35
     - DRC had judged at most 222 of the 368 windows over three draws.
     - minor
     - Further draws on the 1.1 layout, with the windows that each judged
       placed in the grid.
     - ``scripts/drc_windows.py``, ``runs/drc-windows.rst``; on the two-lane
       slice ``runs/drc-windows-lanes2.rst`` (247 of 330 windows)
   * - R36
     - Neither Liberty nor the SDC limits fanout, and nothing said whether
       the chip needs one.
     - minor
     - The integration notes give the fanout that the repair left (at most
       64 loads) and why the chip needs no limit at the slice's pins.
     - integration notes, Constraints
   * - R37
     - A drain event reaches P9 in cycle t and the head stops. The tail
       flushes in t+1 to t+5, the first bank read is in t+6 and the first
       beat leaves in t+9, at both lane counts, against at most 6 cycles
       after the drain starts. The documents had counted the 6 from the
       first bank read.
     - serious
     - None in this architecture. The last read, in t, is written back in
       t+5 and the write-backs hold each bank pair on alternate cycles until
       then, so a beat can leave no earlier than t+8. The miss stands in
       ``signoff/pending``, and the documents count from the drain's start.
     - ``tests/drain_latency/run.sh``, which fails on the design and passes
       on ``tests/cases/drain_flush_short.patch``

The check also worked through cases that hold. Only row 7 of a visibility can
meet row 0 of its successor, with a hold of 0, 2 or 4 cycles (all u and v
pairs enumerated). The read-modify-write has no bank conflict under the phase
rule. The arithmetic widths fit, since the weighted visibility needs 17 bits
and the lane product 23. The stall, broadcast, drain and port budgets close at
SS with room, and the first drain beat reaches the port three cycles after its
read (but nine after the drain starts, row R37). Without the early SRAM clock, hold at the SRAM inputs at FF is short by
about 10 to 25 ps per input, depending on the driving flop, and the
specification's section SRAM hold at FF shows how the early clock recovers it.

Two-lane derivative
===================

The plan's section on the two-lane derivative was checked the same way
against the requirements and the released four-lane specification before
any derivative work, looking for faults in ordinary operation, at limits and
mode changes, and against the budgets. Rows D1 to D3 are its findings, and
D4 and D5 come from the closure of its frozen layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With no west column in the bank rows the central band is about 54 um
       high, and the 42 um table, flush with the west edge under the north
       bank row, leaves about 12 um of the band's west edge free. The 130
       stream pins need about 12.5 um at two M4 tracks each, and a pin in
       front of the table cannot reach east on M4, which the macro blocks.
     - serious
     - The stream pins span the band's whole height, those in front of the
       table on M6 over the macro, and ingress sits east of and below the
       table. The 20 to 40 um of extra wire are checked against the 320 ps
       budgets.
     - the floorplan check's pin side and layer items (31 stream pins on M4,
       99 on M6) and sign-off's port budgets and slack at SS, which pass on
       the frozen layout with at least +68.3 ps at the stream inputs
       (``runs/lanes2-freeze.rst``)
   * - D2
     - The plan gave a bank about 2 mW on the sustained run, since it is
       accessed half as often, and added 1.0 mW per SRAM. The SRAM Liberty
       charges 1.345 pJ on every clock edge, enabled or not, and the bank
       clocks are not gated, so a bank draws 3.9 mW at two lanes too, and
       straps sized for 3 mW would fail the drop.
     - moderate
     - 3.9 mW a bank in the plan and the four-lane strap sizing kept; 0.8 mW
       added to every SRAM, so that the table, about 0.2 mW by its Liberty,
       takes at least 1 mW.
     - sign-off's ir check at SS (1.07% on VDD, 1.29% on VSS on the frozen
       layout; 1.23% and 1.58% on release 1.2's), and the instance report of
       the sustained run: the table 0.39 mW and a bank 3.95 mW by the
       Liberty (``runs/lanes2-freeze.rst``, ``runs/signoff-record-1.2.rst``)
   * - D3
     - The released RTL stops elaboration for any lane count but 4 and wires
       lane j to slot j, and the PSLVERR fix of release 1.1 exists only as a
       patch. Any edit to the shared RTL can change the four-lane
       synthesis, so that make no longer rebuilds the shipped 1.0 DEF and
       1.1 layout.
     - moderate
     - The units take LANES = 2 or 4, and up to release 1.2 they elaborated
       at 4 exactly as before. The two-lane top is a file of its own with
       release 1.1's PSLVERR gate. From release 1.3 the bank gates change
       the four-lane logic too, and each earlier release is rebuilt from its
       own commit (*wsg_slice releases*).
     - At release 1.2, the check that release 1.0's synthesis was byte for
       byte the four-lane synthesis of the day and equivalent to its RTL
       (last in ``runs/reset-random-start.rst``), the 1.0 DEF hash, and both
       four-lane configurations passing with their record unchanged
       (``runs/signoff-both-macros.rst``, ``runs/signoff-release-1.2.rst``).
       Now sign-off of both macros from
       the same units, and ``tests/compare_lanes.sh``, which fails unless
       both lane counts send the same drain beats
   * - D4
     - The placement regions cover the band and reach the pin edges, and
       the flow buffers the ports after they exist, so the APB, reset and
       drain buffers were pushed out to the east column's corners. Logic
       between a stripe's channel registers and its banks counted as lane
       logic, and the drain's selection logic was in no region. The frozen
       layout's global route overflowed by 1,451 tracks, 1,263 on M6 over
       the banks.
     - moderate
     - The ports are buffered before global placement and each buffer joins
       the region at its pin. A bank counts as its stripe, drain logic fed
       by one lane joins that lane and logic that merges both lanes the
       drain. Registers stay in place through the clock tree stage.
     - global route overflow 31 (M6 22), the floorplan script's 83 items,
       sign-off slack at every corner (``runs/lanes2-congestion.rst``,
       ``runs/lanes2-register-hold.rst``)
   * - D5
     - A Liberty model times an input from a ramp at its pin and gives the
       pin the whole wire. With the input buffers left where placement and
       repair put them, up to 111 um from the pins, the two-lane SS model
       read 11.3 ps slower than flat timing, against 7.09 ps.
     - moderate
     - Each input's buffer is placed at its pin after global placement,
       east of the kernel table for the pins in front of it, and the pin
       net is kept from repair.
     - the view check on both macros' models (two-lane SS and FF within
       2.2 ps), ``runs/views-lanes2-ss.rst``

The check also worked through cases that hold: the hazard hold is always 0
at two lanes, the phase rule holds at the switch between a lane's two
slots, table reads, load mode and drains stall both lanes together on even
phases, layers 255 to 258 map onto the two lanes correctly, and the first
drain beat still leaves 3 cycles after its read.

Gated bank clocks (release 1.3)
===============================

The plan's section on gating the grid bank clocks was checked against the
requirements and the rest of the plan before any work on it, in the same
way, at both lane counts. Rows P1 to P5 are its findings, with the figures
of run ``signoff-record-1.3`` and the own scripts of run
``signoff-final-1.3`` on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The ICG that drives a bank's 25 fF clock pin takes about 45 to 80 ps
       at SS and 23 to 40 ps at FF. Hung at the tap that the bank's clock
       used, 15 to 25 ps ahead of the registers, it puts the SRAM pin 20 to
       66 ps behind its drivers at SS and 10 to 32 ps behind at FF. Every
       bank input then misses the SRAM's 50 ps hold at FF, and the skew
       grows to about 100 ps.
     - serious
     - The gate stands beside its bank's clock pin, and its clock input is
       hung on a branch that leads the registers by the SRAM lead plus the
       gate's own delay. The lead is still measured at the SRAM pin and held
       to its released window (specification, Clock plan).
     - ``scripts/sram_clock.tcl`` and ``scripts/clock_skew.tcl`` on both
       1.3 layouts, and sign-off hold at FF: every lead in its window (least
       4.3 ps at FF, most 33.2 ps at SS), skew 43.0 and 55.4 ps at SS, hold
       +8.7 and +12.2 ps. The ICGx2 alone took about 105 ps at SS, so a
       buffer behind it drives the pin (62 to 85 ps together,
       ``runs/layout-1.3.rst``)
   * - P2
     - The gate's delay lies in the part of the SRAM's clock path that its
       drivers do not share. With 5% OCV on it, the capture edge of the
       paths from the stall copies to the bank enables moves by 2 to 4 ps
       at SS, so the stall's reach to the SRAM enables is not unchanged, as
       the plan had said.
     - moderate
     - The specification counts the gate in the uncommon clock path, and
       the stall copy to bank enable paths are timed again on the new
       layouts.
     - sign-off setup at SS (+21.2 and +12.6 ps) and the stall endpoints
       of ``scripts/endpoints.tcl`` on both 1.3 layouts (+112.6 and
       +100.5 ps at SS)
   * - P3
     - At two lanes a bank's gate is open in 36 of the 64 cycles of a
       visibility, so its Liberty power on the sustained run is about
       2.2 mW, and about 2.0 mW for a bank that no drain sweep uses. With
       1.0 mW added it comes to about 3.0 mW, with no margin over the 3 mW
       that the drop target takes. The power estimate also took its gridding
       and drain shares from different runs.
     - moderate
     - The estimates use the counters of release 1.2's sustained runs
       (75.2% gridding at four lanes, 85.9% at two). The adder is 1.2 mW per
       SRAM at two lanes and stays 0.7 mW at four. Each grid bank's Liberty
       power plus the adder must be at least 3 mW, and the kernel table's at
       least 1 mW.
     - the project's SRAM power floor check in ``make signoff``, which reads
       every bank and the table from the sustained run's instance report,
       and sign-off's ir check on both 1.3 layouts: banks 4.04 to 4.08 mW
       and 3.34 to 3.37 mW with the adder, the table 1.29 and 1.59 mW, drop
       0.79% and 1.13% at most (``runs/power-1.3.rst``)
   * - P4
     - The kit's 7.5-track libraries hold no multiplexer cell, and a spare
       scan flop with every input tied is an unclocked register, which CI
       fails as an unconstrained endpoint.
     - moderate
     - An AO22 with the group's inverter serves as a multiplexer. The spare
       flop takes ``clk`` and sits in a scan chain with its D input tied.
     - the floorplan check's count and spread of the spare groups,
       sign-off's constraint checks (no unclocked register), and the scan
       shift simulation through every chain, on both 1.3 layouts: 72 and 60
       complete groups, one or more in every band, channel and column, 15
       clk chains of 642 to 643 and of 480 to 481 flops
   * - P5
     - With a gate's enable held at 1 the bank is clocked in every cycle, as
       in release 1.2. Every data check passes, and an assertion that CE is
       never high behind a closed gate cannot fire. The testbench is held as
       it stands, so it gains no check.
     - moderate
     - A second assertion at each bank, in the lane's RTL: the gate is never
       open more than four cycles without an access, the cycles between a
       last read and its write-back. Stall and shift cycles do not count. It
       runs in every bench run at both lane counts.
     - sign-off's planted fault ``gate_held_open`` (the enable tied to 1),
       seen failing on this assertion at both lane counts, and the mutant
       draws at both lane counts, which left no survivor in the gate logic
       (sign-off sets aside the enable mutants that change only a RAM's
       idle pins)

The check also worked through cases that hold. A bank's clock costs
3.79 mW at 1.41 GHz, and its leakage 0.13 mW. A drain of n layers uses 4 or
8 of the 16 banks in each sweep, so 75% of the bank cycles are idle in a
one-layer drain and 60% in a four-layer one. Under hazard holds of 0, 2 and
4 cycles at four lanes every bank stays in use. At the two-lane slot switch
the second slot's gates open with its first read in cycle 32 and close after
its last write-back in cycle 68. Drains back to back, the post-reset clear
and resets in mid-traffic keep a gate open wherever its CE can rise, since
the enable registers and the CE registers reset on the same edge. Scan
shift opens every gate through ``scan_en``. The enable register's path to
its gate keeps about 370 ps of setup slack at SS against the gate's early
clock. The first drain beat still leaves within 6 cycles, since the gates
open during the five-cycle flush. Both frozen outlines hold the gates and
the spare cells.

Metal-only ECO (release 1.4)
============================

The plan's section on answering unmapped APB addresses with a decode error,
made in metal on the routed 1.3 layouts with their spare cells, was checked
against the requirements and the 1.3 netlists before the patch and the ECO
script were written. Rows E1 to E3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The kit's scan flops have no reset, so the synchronous APB reset is
       part of the PSLVERR register's D logic. A term ORed in at that pin
       from the idle state and the unmapped decode alone is 1 in the last
       reset cycle when ``presetn`` is released under an unmapped access
       phase. The register then takes 1 at the release edge while the
       PREADY register stays 0, and PSLVERR is 1 without PREADY for a
       cycle. The locked testbench drops PSEL at least four cycles before
       the release and starts its PSLVERR check at the fourth edge, so it
       cannot see this.
     - serious
     - The term is taken from the net at the PREADY register's D pin,
       which carries the reset, ANDed with the idle state and the unmapped
       decode of ``word_q``.
     - the patched testbench's ``test=unmapped``, which holds an unmapped
       access through the release and checks PSLVERR from the first edge
       after the internal release, with the planted fault
       ``unmapped_without_reset`` seen failing on it at both lane counts,
       and sign-off's equiv and rtl checks on both ECO netlists, all passed
       in run ``signoff-record-1.4``
   * - E2
     - At four lanes the APB column (x 1 to 19 um, y 107 to 149 um) is
       boxed in by the kernel table to the south and bank 0 of lane 0 to
       the east, which block M1 to M4. It holds three spare groups, and the
       next ones are in lane 0's north channel across bank 0. The 1.3
       routing range reaches M7, and a router working on a routed database
       also moves neighbouring wires and clock trunks.
     - serious
     - The ECO may change M1 to M6 and V1 to V5 and holds M7 to M9 and V6
       to V8. The changed nets are routed in a session of their own, opened
       from the 1.3 DEF, in which every other net is special wiring and M6
       is the top layer, and only their wiring is spliced into the ECO
       database.
     - sign-off's frozen check on both ECO layouts (base layers, ports,
       pins, pin order, outline, clock tree, and M7 to M9 with V6 to V8
       held), its goals of no cell added, removed, moved or resized, and
       the run record's list of changed layers: in run
       ``signoff-record-1.4`` 12 of 12 frozen items and 0 cells changed on
       both layouts, and shapes changed on M1 to M6 and V1 to V5 only
       (``runs/eco-1.4.rst``)
   * - E3
     - Besides the ten-bit decode, the term needs the idle state and the
       reset, about 13 to 17 two-input joins, and one spare group gives at
       most five (NAND2, NOR2 and the AO22's three). The three groups in the
       four-lane APB column cannot hold the change.
     - moderate
     - The decode and AND-OR take 13 spare cells (four NAND2, four NOR2,
       three AO22 and two inverters) in four groups, chosen by query,
       nearest the PSLVERR register first.
     - the run record's table of spare cells used, with their places,
       distances and wire lengths, and setup at SS and hold at FF of the
       changed path in both modes (``runs/eco-1.4.rst``): four groups at
       each lane count, the fourth 46 and 59 um from the PSLVERR register,
       setup +9,169 and +8,858 ps at SS and hold +112.4 and +130.2 ps at FF
       in the functional mode
