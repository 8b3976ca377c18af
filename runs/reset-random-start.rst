==================
reset-random-start
==================

The specification asks for each reset at its minimum length, alone and
together, from a random start state. The three reset runs of the bench
(``core_reset``, ``apb_reset``, ``both_reset``) now begin that way, at both
lane counts, before their mid-traffic parts.

What the runs do
================

``tests/run_bench.sh`` starts these three runs in Verilator with every
register and every word of the SRAM models (the kernel table and the sixteen
grid banks) drawn at random, each run from its own seed, which the log
prints (``start state drawn at random from seed 4111``):

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - resets at the start
   * - ``core_reset``
     - 4111
     - ``rst_n`` alone for exactly 16 ``clk`` cycles, then ``presetn``
       after ``rst_n`` has risen
   * - ``apb_reset``
     - 4127
     - ``rst_n`` for 16 to 23 cycles, then ``presetn`` alone for exactly
       8 ``pclk`` cycles
   * - ``both_reset``
     - 4133
     - both together, each for exactly its minimum length

The core reset comes first in every run, so the core never runs from its
start state. Once both sides are ready, the run reads every register over
APB and expects its reset value (ID, CTRL, STATUS, the table address, data
and read-back registers, and the nine counters), loads the table words it
needs, grids ten visibilities over a window advance and a tile close, and
checks every drained beat and the counters against the model. The run
then goes on with its usual mid-traffic resets. ``--start-seed N`` draws
all three from another seed.

The lanes' one-cycle assertions (a bank never read and written in one
cycle) fired at 1 ns from a random start, because the lane's reset copy
starts at a random value and can read 1 before the reset has reached it.
They are now qualified by a flag that sets once the lane has seen its reset
low and then high. The flag is kept in an assertion's pass action, so
synthesis reads nothing new: ``make equiv-release`` still found today's
four-lane synthesis byte for byte equal to release 1.0's netlist, and
proved it equal to the RTL. After the first reset the assertions check
exactly as before.

All runs passed at both lane counts in Verilator, and the three reset runs,
``workload`` and ``registers`` passed in the four-state simulator at both
lane counts. There the APB slave's start-up warning
(``runs/apb-unique-case.rst``) comes four times in ``core_reset`` and
``apb_reset`` instead of two, because ``presetn`` is high at the start of
both and the slave runs from unknowns until its own reset.

Faults
======

Each check was seen to fail on a scratch copy of the tree with one fault,
built with ``--quick``:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failure
   * - counter snapshot without its reset (``wsg_counters``)
     - ``core_reset``
     - ``counter after the start-state reset reads ee8ae2bb, want 00000000``
   * - ``TABLE_ADDR`` without its reset (``wsg_apb``)
     - ``apb_reset``
     - ``TABLE_ADDR after the start-state reset reads 00000098, want 00000000``
   * - post-reset clear skips slot 0 (``wsg_drain``)
     - ``core_reset``
     - ``layer 12 beat 0 cell (0,0): got I -1082534851 Q -1236639224, want
       I 0 Q 0``, at the first drain
   * - one-cycle lane assertions without the flag
     - all three
     - ``wsg_lane.sv:450: Assertion failed`` at 1 ns
   * - write-back one cycle late (``tests/cases/lane_write_back_late.patch``)
     - ``drain``
     - the qualified one-cycle assertion fires at 2,942 ns, beside the
       five-cycle ones

From a start state of zeros, which is what the sign-off command's bench
gives, the start-state checks pass on the first three faults. The runs then
show them only at their first mid-traffic reset, 11 to 13 us in.

Times
=====

The start-state part adds 1 to 11 us of simulated time to each reset run
and a fraction of a second of run time. Both benches were built with
``--quick`` and run with ``--jobs 2`` on a busy machine, the
earlier one from the sources of commit 2e7e2c2:

.. list-table::
   :header-rows: 1

   * - run
     - 4 lanes, before
     - 4 lanes, after
     - 2 lanes, before
     - 2 lanes, after
   * - ``core_reset``
     - 14.3 s (312 us)
     - 14.0 s (313 us)
     - 13.6 s (361 us)
     - 14.7 s (372 us)
   * - ``apb_reset``
     - 1.6 s (35 us)
     - 1.8 s (41 us)
     - 1.7 s (36 us)
     - 1.9 s (42 us)
   * - ``both_reset``
     - 12.4 s (267 us)
     - 12.6 s (273 us)
     - 10.9 s (270 us)
     - 10.8 s (275 us)
   * - whole bench, build included
     - 116 s
     - 111 s
     - 125 s
     - 120 s

In the sign-off command's own build, all runs of a configuration took
6.1 s together at four lanes, 5.3 s on the patched sources and 4.8 s at two
lanes (``core_reset`` 1.6, 1.2 and 1.3 s), against the 40 s that the bench
may take. The whole bench check took 114, 125 and 129 s, most of it the
build. The two-lane ``core_reset`` run now ends at 372 us, against the
bench's 400 us watchdog. The optimized build of ``tests/run_bench.sh`` (without
``--quick``) did not finish within 26 minutes on the loaded machine and was
stopped, so it gave no run times.

Not covered
===========

The sign-off command runs the same three runs from the start state that its
Verilator build gives, all zeros, since ``design.json`` does not pass
Verilator's random start options (``+verilator+rand+reset+2
+verilator+seed+N``) to those runs. The four-state simulator (``--sim``)
starts them from unknowns, which ``tests/run_bench.sh`` cannot change from
outside ``tools/``. The drain unit's own assertions were not qualified and
did not fire from any seed tried (4111, 4127, 4133 and 1 to 5 at four
lanes).
