=================
signoff-check-1.4
=================

``make signoff`` ran again on the 1.3 and 1.4 layouts of both macros after
two changes: each own-check run now simulates its four-state reset check in
a folder of its own (record xcheck-folders), and the documents count the
first drain beat from the drain's start, where it leaves 9 cycles after the
start against the 6 that the requirements allow (record drain-first-beat).
Neither change touches the layouts. The drain unit's comments changed at
a599f2b, so synthesis and both layouts were built again, at 8 threads, and
came out byte for byte as before.

The run started at commit a599f2b with ``make signoff`` (no ``RECORD``), so
its Makefile did not yet run the first drain beat check. That check ran
beside it, on the same RTL, at commit 981eb96 (``DRAIN_LATENCY_BUILD=
build/drain_latency/final tests/drain_latency/run.sh``). From commit 701bb88
on, ``make signoff`` runs it after the own scripts. The whole run took 83
minutes, about 20 of them for the layouts.

Results
=======

.. list-table::
   :header-rows: 1

   * - configuration or check
     - result
   * - ``signoff/wsg_slice.toml`` (1.3 layout)
     - SIGNOFF PASS, 31 passed, record 79 of 79, faults 10 of 10
   * - ``signoff/wsg_slice_lanes2.toml`` (1.3 layout)
     - SIGNOFF PASS, 31 passed, record 79 of 79, faults 10 of 10
   * - ``signoff/wsg_slice_eco.toml`` (1.4 layout)
     - SIGNOFF PASS, 32 passed, frozen 12 of 12, goals 8 of 8
   * - ``signoff/wsg_slice_lanes2_eco.toml`` (1.4 layout)
     - SIGNOFF PASS, 32 passed, frozen 12 of 12, goals 8 of 8
   * - own scripts on each of the four layouts
     - 10 of 10 each, ``reset_xcheck`` in ``build/checks/final/xcheck``,
       ``final-eco/xcheck``, ``final-lanes2/xcheck`` and
       ``final-lanes2-eco/xcheck``
   * - ``tests/drain_latency/run.sh``
     - FAIL, 9 cycles from the drain's start to its first beat in all 278
       drains at four lanes and 230 at two, limit 6

The figures equal those of run signoff-record-1.4: setup +21.2 ps and hold
+8.7 ps (four lanes, 1.3 and ECO), setup +12.6 ps (1.3) and +12.7 ps (ECO)
with hold +12.2 ps at two lanes, sustained power 101.63 and 81.10 mW, and
Liberty power 89.73 and 60.70 mW. The DEFs have the sha256 prefixes
e75c7f41 and 1d1d8972 (1.3) and ac154f22 and 199dbf07 (ECO), as released.

From the drain check::

   4 lanes, drain: 15 drains, first beat 9 (15), 0 cancelled by a core reset; retire 9 (7), tile close 9 (8); bench PASS; 1.3 s
   2 lanes, core_reset: 209 drains, first beat 9 (209), 3 cancelled by a core reset; retire 9 (105), tile close 9 (104); bench PASS; 14.8 s
   FAIL drain_first_beat (cycles from the drain command to the first beat: 9 (278) at 4 lanes, 9 (230) at 2 lanes, limit 6; 143 s)

Not run: ``make release``, which must fail while ``signoff/pending`` lists
the first drain beat, and the DRC draws beyond the default windows.
