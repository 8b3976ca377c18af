====
Runs
====

Each run builds the whole slice with ``make VARIANT=NAME`` in
``build/flow/NAME``. Timing is the flow's final report on extracted
parasitics, setup at SS and hold at FF, unless the stage says otherwise.
Overflow is the global router's total, and DRC counts the detailed router's
violations. Cell area and cells are standard cells without taps or fill, and
utilization counts cells, taps and macros over the core. A commit marked +
is the working tree over that commit, with the changes that the run's record
describes. Sign-off figures are in the records.

Sizing. The first synthesis at LANES = 4 gave 47,210 cells (8,545
registers; LVT 18.5%, RVT 56.7%, SLVT 24.7%), and the RTL of the freeze
gives 49,409. Four lanes is the largest value the architecture allows and
the nearest to the plan's 80,000, so it was kept. LANES = 2 is built as the
second macro ``wsg_slice_lanes2``: its first synthesis (3d36691) gave 34,956
cells and 7,522 registers, and the RTL of its freeze (e3e5620) gives 34,664
cells and 7,522 registers.

The two-lane slice ``wsg_slice_lanes2`` is built with ``make lanes2-final``
in ``build/flow/lanes2``, and its setup and hold are OpenSTA's on the flow's
parasitics, one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um²)
     - cells
     - utilization
   * - first-outline
     - b90e0b0
     - final
     - +10.7
     - 0
     - +13.0
     - 0
     - 0
     - 8,305
     - 54,610
     - 55.1%
   * - outline-fenced
     - b90e0b0+
     - global placement, stopped
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - outline-corridors
     - b90e0b0+
     - detailed placement, ideal clocks
     - -7.5
     - -18
     - -6.5
     - none
     - none
     - not read
     - not read
     - not read
   * - outline-drain
     - b90e0b0+
     - detailed placement, ideal clocks
     - -268.9
     - -8,988
     - -7.3
     - none
     - none
     - not read
     - not read
     - not read
   * - outline
     - b90e0b0+
     - final
     - +9.6
     - 0
     - +11.6
     - 9
     - 0
     - 8,336
     - 55,185
     - 62.1%
   * - grid
     - b90e0b0+
     - final
     - +8.2
     - 0
     - +7.1
     - 3
     - 0
     - 8,292
     - 54,980
     - 62.0%
   * - base
     - e9e1397+
     - final
     - +13.1
     - 0
     - +9.1
     - 3
     - 0
     - 8,295
     - 54,967
     - 62.0%
   * - freeze
     - 7865905
     - final, signed off (record signoff-final)
     - +12.3
     - 0
     - not read (sign-off +11.1)
     - 9
     - 0
     - 8,325
     - 55,125
     - 62.1%
   * - lanes2-first (two lanes, record lanes2-first)
     - a91f588
     - final
     - +9.0
     - 0
     - +10.9
     - 140
     - 0
     - 6,110
     - 42,714
     - 63.4%
   * - lanes2-freeze (two lanes, record lanes2-freeze)
     - 66ca5ba
     - final, GDS
     - +23.6 (flow report)
     - 0
     - sign-off +11.2
     - 1,451
     - 0
     - 6,142
     - 43,383
     - 62.2%
   * - lanes2-ports (two lanes, record lanes2-congestion)
     - 66ca5ba+
     - global route
     - +14.1 (clock tree stage)
     - 0
     - +15.0 (clock tree stage)
     - 458
     - none
     - not read
     - not read
     - not read
   * - lanes2-bank-labels (record lanes2-congestion)
     - 66ca5ba+
     - global route
     - +9.6 (clock tree stage)
     - 0
     - +15.0 (clock tree stage)
     - 150
     - none
     - not read
     - not read
     - not read
   * - lanes2-drain-lanes (record lanes2-congestion)
     - 66ca5ba+
     - global route
     - +16.3 (clock tree stage)
     - 0
     - +15.0 (clock tree stage)
     - 106
     - none
     - not read
     - not read
     - not read
   * - lanes2-drain-merge (record lanes2-congestion)
     - 7108698
     - final, GDS
     - +11.0 (flow report)
     - 0
     - sign-off +6.0
     - 35
     - 0
     - 6,099
     - 42,385
     - 62.1%
   * - lanes2-input-pins (records lanes2-congestion, lanes2-register-hold, views-lanes2-ss)
     - 90bdeae
     - final, GDS
     - +11.5 (flow report)
     - 0
     - sign-off +11.4
     - 31
     - 0
     - 6,078
     - 42,200
     - 62.0%
   * - gates-1.3, four-lane slice with bank gates and spare cells (``runs/layout-1.3.rst``)
     - b7e3491
     - final
     - +18.8
     - 0
     - +8.7 (sign-off)
     - 10
     - 0
     - 8,572.9
     - 57,906
     - 63%
   * - lanes2-gates-1.3, two-lane slice with bank gates and spare cells
     - b7e3491
     - final
     - +11.9
     - 0
     - +12.2 (sign-off)
     - 5
     - 0
     - 6,257.8
     - 43,718
     - 63%
   * - eco-1.4, release 1.4's metal-only ECO on both 1.3 layouts (``runs/eco-1.4.rst``)
     - 7d9ecc2
     - final, from the 1.3 final databases
     - +21.2 and +12.7 (sign-off)
     - 0
     - +8.7 and +12.2 (sign-off)
     - 31 nets routed alone
     - 0
     - 8,572.9 and 6,257.8
     - as 1.3
     - as 1.3

The record lanes2-setup-1.3 traces the two-lane slice's worst setup path
at the stream inputs through releases 1.2 and 1.3 to its cause, in timing
sessions on the sign-off netlists (``runs/lanes2-setup-1.3.rst``).

Sign-off runs, each on a frozen copy of a flow run's results:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - setup at SS (ps)
     - hold (ps)
     - failed checks
   * - signoff-first
     - first-outline (b90e0b0)
     - FAIL, logic, timing, layout and decks only
     - -10.1
     - -41.4
     - structure, crossings, electrical, slack, sdc, drc, power, ir
   * - signoff-final
     - freeze (7865905)
     - PASS
     - +18.0
     - +11.1
     - none
   * - signoff-record
     - rebuilt from a clean checkout of 79bcb63 (same DEF as 7865905)
     - PASS
     - +18.0
     - +11.1
     - none
   * - signoff-release
     - rebuilt from a clean checkout of eef9c4c, release bars
     - PASS
     - +18.0
     - +11.1
     - none
   * - signoff-record-1.1, 1.0 configuration
     - rebuilt from a clean checkout of 63daf8d (same DEF as 7865905)
     - PASS
     - +18.0
     - +11.1
     - none
   * - signoff-record-1.1, ECO configuration
     - the ECO (``runs/eco-pslverr.rst``) on that layout
     - PASS
     - +18.0
     - +11.1
     - none
   * - signoff-release-1.1, both configurations
     - rebuilt from a clean checkout of 54cd18f, release bars
     - PASS
     - +18.0
     - +11.1
     - none
   * - signoff-lanes2-first
     - lanes2-freeze (66ca5ba)
     - FAIL
     - +29.2
     - +11.2
     - record (no row for the two-lane slice yet)
   * - signoff-lanes2-record
     - lanes2-freeze (66ca5ba), with --record
     - PASS
     - +29.2
     - +11.2
     - none
   * - signoff-both-macros, 1.0 and ECO configurations
     - rebuilt from a clean checkout of 65dfb24 (same DEFs as 1.0 and 1.1)
     - PASS, record 78 of 78 each
     - +18.0
     - +11.1
     - none
   * - signoff-both-macros, two-lane configuration
     - lanes2-freeze rebuilt from the same checkout
     - PASS, record 78 of 78
     - +29.2
     - +11.2
     - none (own scripts: floorplan and views, ``signoff/pending``)
   * - signoff-l2-run4, two-lane configuration, timing, layout, logic and LVS only
     - lanes2-drain-merge
     - FAIL
     - +16.9
     - +6.0
     - electrical (``presetn`` without a port buffer)
   * - signoff-l2-run5, two-lane configuration, timing, layout, logic and LVS only
     - lanes2-input-pins
     - PARTIAL, every check run passed
     - +16.4
     - +11.4
     - none
   * - signoff-record-1.2, two-lane configuration, with --record
     - lanes2-input-pins (dfe573d)
     - PASS, 30 passed
     - +16.4
     - +11.4
     - none (own scripts, run own-lanes2-1.2: 8 of 8)
   * - signoff-record-1.2, 1.0 and ECO configurations, bench and power only, with --record
     - as released (dfe573d)
     - PARTIAL, both passed
     - not run
     - not run
     - none
   * - signoff-release-1.2, all three configurations
     - rebuilt from a clean checkout of 9452ffc, release bars
     - PASS, record 78 of 78 each; own scripts 8 of 8 on each layout
     - +18.0 (four lanes), +16.4 (two lanes)
     - +11.1, +11.4
     - none
   * - lanes2-drc-default and lanes2-drc-1 to 23, two-lane configuration, drc only
     - lanes2-input-pins (90bdeae)
     - PARTIAL, drc passed in each, 247 of 330 windows judged
     - not run
     - not run
     - none (``runs/drc-windows-lanes2.rst``)
   * - signoff-final-1.3, both configurations, make signoff
     - 0f897ca
     - FAIL, 30 passed each, record only (1.2 figures still recorded); own scripts 10 of 10 on both layouts
     - +21.2 (four lanes), +12.6 (two lanes)
     - +8.7, +12.2
     - none
   * - signoff-record-1.3, both configurations, one after the other, with --record
     - 0f897ca (``runs/signoff-record-1.3.rst``)
     - PASS, 30 passed each
     - +21.2, +12.6
     - +8.7, +12.2
     - none (power in ``runs/power-1.3.rst``)
   * - signoff-release-1.3, both configurations
     - rebuilt from a clean checkout of 55f3bff, release bars
     - PASS, 31 passed each, record 79 of 79 each; own scripts 10 of 10 on each layout
     - +21.2 (four lanes), +12.6 (two lanes)
     - +8.7, +12.2
     - none (``runs/signoff-release-1.3.rst``, 56 minutes)
   * - signoff-record-1.4, both ECO configurations, 2.5 minutes apart, with --record
     - 770ca3e, layouts of run eco-1.4 (``runs/signoff-record-1.4.rst``)
     - PASS, 31 passed each; own scripts 10 of 10 on both ECO layouts
     - +21.2 (four lanes), +12.7 (two lanes)
     - +8.7, +12.2
     - none
   * - signoff-release-1.4, all four configurations, the 1.3 pair then the ECO pair
     - rebuilt from a clean checkout of 912bd1e, release bars
     - PASS, 31 passed for each 1.3 configuration and 32 for each ECO configuration, record 79 of 79 each; own scripts 10 of 10 on each layout
     - +21.2 (four lanes), +12.7 (two lanes, ECO)
     - +8.7, +12.2
     - none (``runs/signoff-release-1.4.rst``, 93 minutes)
   * - eco4-drc-default and 51 seeds, eco2-drc-default and 54 seeds, both ECO configurations, drc only
     - layouts of ``make eco lanes2-eco`` at 9e41995 (DEFs of run eco-1.4), counted at c17b4f8
     - PARTIAL, drc passed in each; 316 of 368 and 280 of 330 windows judged, five windows of standard cells never drawn
     - not run
     - not run
     - none (``runs/drc-windows-1.4.rst``)
   * - xcheck-folders, own reset check only, on all four layouts
     - layouts of ``make eco lanes2-eco`` at 6458590, own-check script at 2c830c5
     - reset_xcheck PASS on each, the four-lane pair side by side, each in its own folder
     - not run
     - not run
     - none (``runs/xcheck-folders.rst``)
   * - drain-first-beat, own drain latency check only, RTL at both lane counts
     - RTL of a599f2b, and the same with ``tests/cases/drain_flush_short.patch``, check of 73807b1
     - drain_first_beat FAIL on the RTL, first beat 9 cycles after the drain command in all 278 and 230 drains; PASS on the patch at 5 cycles
     - not run
     - not run
     - drain_first_beat (``runs/drain-first-beat.rst``)
   * - signoff-check-1.4, all four configurations, the 1.3 pair then the ECO pair, and the first drain beat check
     - a599f2b (``make signoff``), drain check at 981eb96 on the same RTL
     - PASS, 31 passed for each 1.3 configuration and 32 for each ECO configuration; own scripts 10 of 10 on each layout; drain_first_beat FAIL at 9 cycles (listed)
     - +21.2 (four lanes), +12.7 (two lanes, ECO)
     - +8.7, +12.2
     - none (``runs/signoff-check-1.4.rst``, 83 minutes)
