================
drain-first-beat
================

The requirements allow a drain's first beat to leave at most 6 cycles after
the drain starts, because the tile combiner schedules on it. A drain starts
with the hazard unit's command that stops the head (``drain_start``, the
``start`` input of ``wsg_drain``), raised in the cycle in which a drain event
reaches P9. The drain unit then waits five cycles for the tail to flush,
reads the banks, and sends the first beat three cycles after its first read
(*wsg_slice specification*, Window and drain). The design therefore gives 9
cycles at both lane counts and misses the requirement by 3. The RTL was not
changed for this run.

.. list-table::
   :header-rows: 1

   * - step
     - RTL (flush 4)
     - ``drain_flush_short.patch`` (flush 0)
   * - drain command (``start``)
     - t
     - t
   * - flush count
     - 4 to 0 in t+1 to t+5
     - 0 in t+1
   * - first bank read (``lane_read_q``)
     - t+6
     - t+2
   * - first beat (``m_drain_valid``)
     - t+9
     - t+5

Check
=====

``tests/drain_latency/run.sh`` builds the testbench of ``tb/`` as
``tests/run_bench.sh --quick`` does, with ``first_beat_check.sv`` bound into
``wsg_drain`` and ``wsg_kernel``. It builds ``wsg_slice`` (four lanes) and
``wsg_slice_lanes2`` (two lanes) side by side, each in its own folder under
``build/drain_latency`` (or ``DRAIN_LATENCY_BUILD``). The checker counts the
cycles from each drain command to the first cycle with ``m_drain_valid``
high, raises an error for every count above the specification's 6, and tells
the kind of drain event from the kernel's P0 sequencer. A core reset before
the first beat cancels the count. The post-reset clear has no command and
sends no beat, and nothing counts before the first reset.

The script (commit 73807b1) runs ``drain`` (retires and tile closes), ``drop`` (dropped beats
with tile close) and ``core_reset`` (core resets in mid-drain, from the
random start of seed 4111) at each lane count. It fails on a drain over the
limit, and also on a failed build, a run that ends without the checker's
summary, a run without a drain, a lane count that lacks one of the three
kinds, a command without a beat or a beat without a command. The bench's own
verdict is printed beside each run and does not decide the check.

Results
=======

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes
     - drains (retire, tile close, dropped tile close)
     - cancelled by a core reset
     - first beat after the command
     - bench
     - check
   * - a599f2b
     - 4
     - 278 (168, 107, 3)
     - 1
     - 9 cycles in all 278
     - PASS
     - FAIL
   * - a599f2b
     - 2
     - 230 (112, 115, 3)
     - 3
     - 9 cycles in all 230
     - PASS
     - FAIL
   * - a599f2b with ``tests/cases/drain_flush_short.patch``
     - 4
     - 263 (142, 118, 3)
     - 2
     - 5 cycles in all 263
     - FAIL in all three runs
     - PASS
   * - a599f2b with ``tests/cases/drain_flush_short.patch``
     - 2
     - 242 (114, 125, 3)
     - 0
     - 5 cycles in all 242
     - FAIL in all three runs
     - PASS

::

  $ tests/drain_latency/run.sh
  4 lanes, drain: 15 drains, first beat 9 (15), 0 cancelled by a core reset; retire 9 (7), tile close 9 (8); bench PASS; 1.1 s
  4 lanes, drop: 6 drains, first beat 9 (6), 0 cancelled by a core reset; dropped tile close 9 (3), tile close 9 (3); bench PASS; 0.4 s
  4 lanes, core_reset: 257 drains, first beat 9 (257), 1 cancelled by a core reset; retire 9 (161), tile close 9 (96); bench PASS; 12.2 s
  2 lanes, drain: 15 drains, first beat 9 (15), 0 cancelled by a core reset; retire 9 (7), tile close 9 (8); bench PASS; 2.1 s
  2 lanes, drop: 6 drains, first beat 9 (6), 0 cancelled by a core reset; dropped tile close 9 (3), tile close 9 (3); bench PASS; 0.4 s
  2 lanes, core_reset: 209 drains, first beat 9 (209), 3 cancelled by a core reset; retire 9 (105), tile close 9 (104); bench PASS; 14.3 s
  ...
  FAIL drain_first_beat (cycles from the drain command to the first beat: 9 (278) at 4 lanes, 9 (230) at 2 lanes, limit 6; 128 s)

  $ DRAIN_LATENCY_BUILD=build/drain_latency_short tests/drain_latency/run.sh --patch tests/cases/drain_flush_short.patch
  ...
  PASS drain_first_beat (cycles from the drain command to the first beat: 5 (263) at 4 lanes, 5 (242) at 2 lanes, limit 6; 131 s)

The patch loads a flush count of 0 instead of 4 on the command, which is
the shortest wait the drain unit can take. The checker reports 5 cycles and
no late drain, while the bench fails at both lane counts, as it should: the
drain unit's own assertion (``first drain read not six cycles after the
drain's start``), the lane's assertion against a drain access beside a
pending write-back, the bank-pin check (``bank write of address 0 without a
read 5 cycles before``) and drained cells that differ from the reference
model. Write-backs still in the tail land on banks that the drain has
already read or cleared, and that is why the flush exists. The number of
drains in ``core_reset`` differs from the RTL's, because the failing run
takes another course.

The whole script took 128 s on the RTL and 131 s on the patch, about 100 s
of it the two builds with two compile jobs each. With the builds in place it
takes 27 s, most of it the two ``core_reset`` runs (12 to 15 s each).

Not covered
===========

The other eight bench runs are not part of the check. Run once with the same
builds, they gave 305 drains at four lanes and 240 at two, each at 9 cycles,
with the bench passing. The four-state simulator, the optimized build and
the netlists were not run.
