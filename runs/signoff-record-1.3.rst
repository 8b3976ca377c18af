Sign-off record of release 1.3
==============================

Run ``signoff-record-1.3`` ran ``signoff run signoff/wsg_slice.toml -j 14
--record`` and then the same for ``signoff/wsg_slice_lanes2.toml``, one
after the other, in the working checkout at commit 0f897ca (layouts of
commit b7e3491, views committed in 0f897ca; the later commits up to the
record change scripts and documents only). Both wrote their figures to
``runs/signoff.csv``, the four-lane ones in place of release 1.1's layout
figures under ``wsg_slice``. The rows of ``wsg_slice_eco`` stay as the
record of release 1.1.

::

   SIGNOFF PASS wsg_slice: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS wsg_slice_lanes2: 30 passed; not applicable: frozen, antenna, levels, record

The run before it, ``signoff-final-1.3`` (``make signoff`` at commit
0f897ca, both configurations side by side), passed the same 30 checks on
each layout and failed only ``record``, since the figures of release 1.2
were still recorded (power 110.17 and 101.93 mW, cell area, wire length,
and the new ``liberty_power_mw``). The project's own scripts passed 10 of
10 on each layout in that run (floorplan, vt_share, clock_skew, endpoints,
sram_clock, scan_shift, reset_xcheck, views, lef_footprint, sram_power).

.. list-table::
   :header-rows: 1

   * - figure
     - wsg_slice
     - wsg_slice_lanes2
   * - setup slack, func, SS
     - +21.2 ps
     - +12.6 ps
   * - hold slack, worst corner
     - +8.7 ps
     - +12.2 ps
   * - power_mw / liberty_power_mw
     - 101.63 / 89.73 mW
     - 81.10 / 60.70 mW
   * - static drop VDD / VSS
     - 0.79% / 0.72%
     - 1.13% / 1.12%
   * - die area (frozen outline)
     - 33,666 um²
     - 30,013 um²
   * - cell area, wire length
     - 8,572.9 um², 497,912 um
     - 6,257.8 um², 479,200 um
   * - synthesized cells
     - 49,761
     - 34,538
   * - goals
     - 3 of 3
     - 3 of 3
   * - faults
     - 10 of 10
     - 10 of 10

Each configuration's faults include the two gate faults at its lane
count: ``gate_closes_early`` fails with "CE high while its clock gate is
closed" and ``gate_held_open`` with "clock gate open 5 cycles without an
access". The mutant draws left the same four survivors at each lane count
as in release 1.2 (the ``sum_valid_q`` reset, the table read capture, the
reset copy of the crossing unit, the dropped-beat register's reset), and
set aside the mutants of the gate enables that change only a RAM's idle
pins. The dropped-beat survivor is proved equal to the design at both lane
counts by ``tests/formal/beat_dropped.sh``. The DRC check ran on its
default windows only (74 of 368 at four lanes, 66 of 330 at two); no
further seeds were drawn on the 1.3 layouts.
