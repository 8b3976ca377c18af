Sign-off record of release 1.4
==============================

Run ``signoff-record-1.4`` ran ``signoff run
signoff/wsg_slice_lanes2_eco.toml -j 7 --record`` and, 2.5 minutes later,
the same for ``signoff/wsg_slice_eco.toml``, in the working checkout at
commit 770ca3e. They signed off the ECO layouts of run ``eco-1.4``
(``runs/eco-1.4.rst``) and wrote their figures to ``runs/signoff.csv`` under
the names of the two ECO configurations. The rows of ``wsg_slice`` and
``wsg_slice_lanes2`` stay as the record of the 1.3 layouts from which the
ECO starts.

::

   SIGNOFF PASS wsg_slice_lanes2_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS wsg_slice_eco: 31 passed; not applicable: antenna, levels, record

Beside the checks of the 1.3 configurations, each ECO configuration runs
``frozen`` (12 of 12 items on both) and its ``goals`` add the four cell
counts, each 0, and the rerouted nets, 31 against at most 31. Each plants
two faults, the 1.3 RTL and the term without the APB reset, and both were
caught at both lane counts.

.. list-table::
   :header-rows: 1

   * - figure
     - wsg_slice_eco
     - wsg_slice_lanes2_eco
   * - setup slack, func, SS
     - +21.2 ps
     - +12.7 ps
   * - hold slack, worst corner
     - +8.7 ps
     - +12.2 ps
   * - power_mw / liberty_power_mw
     - 101.63 / 89.73 mW
     - 81.10 / 60.70 mW
   * - static drop VDD / VSS
     - 0.79% / 0.72%
     - 1.13% / 1.12%
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted, router violations
     - 31, 0
     - 31, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.7%
   * - mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90%
   * - DRC, default draw
     - 74 of 368 windows, no judged marker
     - 66 of 330 windows, no judged marker

The figures that differ from the 1.3 record, and why, are in
``runs/eco-1.4.rst``. The project's own scripts ran on both ECO layouts
afterwards (``make eco-own-checks`` and ``make lanes2-eco-own-checks``),
and passed 10 of 10 on each: floorplan (102 of 102 and 110 of 110 items),
vt_share, clock_skew (43.0 and 55.6 ps at SS), endpoints, sram_clock
(least bank lead 4.3 and 8.2 ps at FF), scan_shift, reset_xcheck, views
(Liberty within 5.9 and 5.5 ps of flat timing at SS), lef_footprint
(both LEFs as released) and sram_power.
