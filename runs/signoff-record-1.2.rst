==================
signoff-record-1.2
==================

The record of release 1.2, written to ``runs/signoff.csv`` by three runs of
the sign-off command with ``--record`` in this checkout, one after another,
on the sources of commit dfe573d (the two-lane layout of 90bdeae's scripts,
the four-lane layouts as released):

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - verdict
     - time
   * - ``signoff/wsg_slice.toml`` (1.0 layout)
     - ``--only bench,power``
     - PARTIAL, both passed, 64 figures written
     - 5 min
   * - ``signoff/wsg_slice_eco.toml`` (1.1 layout)
     - ``--only bench,power``
     - PARTIAL, both passed, 64 figures written
     - 5 min
   * - ``signoff/wsg_slice_lanes2.toml``
     - all
     - SIGNOFF PASS, 30 passed (frozen, antenna, levels and record not
       applicable), 76 figures written
     - 31 min

The four-lane configurations ran only the checks whose figures the new bench
moves: the bench itself and the power of its sustained window. Their
layouts, netlists and views are those of releases 1.0 and 1.1 (DEF sha256
a4df881f... and 31161cfe...), so no other figure can move.

Two-lane slice
==============

Every check passed::

   PASS  slack        36 of 36 items passed, 338 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  gatesim      24 of 24 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1417 s
   PASS  faults       8 of 8 items passed, 459 s
   SIGNOFF PASS wsg_slice_lanes2: 30 passed; not applicable: frozen, antenna, levels, record

The main figures that moved against the record of the frozen layout
(``runs/lanes2-freeze.rst``), all from the closure of that layout
(``runs/lanes2-congestion.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen layout
     - release 1.2
   * - cell area
     - 6,141.99 um²
     - 6,078.05 um²
   * - wire length
     - 627,926 um
     - 498,960 um
   * - setup slack, SS
     - +29.2 ps
     - +16.4 ps
   * - hold slack, FF
     - +11.2 ps
     - +11.4 ps
   * - power
     - 103.5 mW
     - 101.9 mW
   * - static drop, VDD and VSS
     - 1.07% and 1.29%
     - 1.23% and 1.58%

The drop rose with the SRAM clock buffers, whose places moved: its worst
points are ``sram_clock_buffer_159580`` on VDD and
``sram_clock_buffer_99574`` on VSS, both within 3%. Of the bench figures,
the stress run's moved most (beats drained 8,704 to 5,376, drain stall
cycles 12,372 to 7,734), because the pclk fix changes the phases at which
its traffic and the APB side draw from their one random sequence
(``runs/bench-pclk-phase.rst``). The sustained run is unchanged to the
cycle but one (143,088 cycles).

Coverage is 99.7% of lines and 99.7% of branches; what is left is the
hazard class of the cycle classifier, which cannot occur at two lanes.
Mutants 28 of 30 and 17 of 20, with the survivors of
``runs/mutant-beat-dropped.rst``. All eight planted faults are caught, the
read-after-write fault ``issue_row_twice`` among them.

Four-lane slice
===============

The bench figures that moved are listed in ``runs/bench-pclk-phase.rst``
with their cause (the hazard stalls of the sustained run 70 to 78, those of
its halves 42 and 28 to 36 and 42, the stress run's drain stalls 9,544 to
9,282). The power of the sustained window moved from 109.73 to 110.17 mW
(+0.4%) on both layouts. Both configurations have the same figures, as
before.

Not run here
============

The four-lane configurations' other checks were not repeated in this run;
the release run repeats them whole. The own scripts ran on the two-lane
layout in run ``own-lanes2-1.2`` (``make lanes2-own-checks``, 8 of 8),
not in this run.
