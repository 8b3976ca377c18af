Gated bank clocks: layout of release 1.3
========================================

Both macros were laid out again at their frozen outlines with a clock gate
in front of every grid bank, on the RTL of commit f9c85a9. The flow changes
are in commits 839aa4e and b7e3491, and the figures below come from the
final layouts of commit b7e3491 (run ``signoff-final-1.3``, ``make
signoff``, and the own scripts in it).

Gate delay
----------

The first clock tree with the gates hung each gate's clock pin on a buffer
from the tree, as the SRAM pins had been. The ICGx2 alone into the SRAM's
25 fF pin took about 105 ps at SS (lane 3 bank 3: 174.9 ps at the gate's
clock pin, 279.1 ps at its output), against the 45 to 80 ps that the plan
assumed, and even the tree's root net left the SRAM pins of lane 3 36 to
50 ps behind the flops around them. A buffer behind the gate, beside the
SRAM pin, brought gate and buffer to 62 to 85 ps at SS. The banks far from
the tree's last level were then still late at two lanes (up to 27 ps behind
the flops), because the tree net they hang on runs 140 um from its driver
(78 ps of wire at the buffer in front of the gate). The gate may therefore
hang on the tree net itself, without the buffer in front of it, which
saves 20 to 40 ps, and the buffer behind it is sized last in steps of a few
ps. The aim over each bank's own drivers (22 ps at SS, redone where the
lead lies outside 15 to 28 ps) now runs at four lanes too, since the gates
had put leads there up to 56 ps.

Each bank's delay from its gate's clock pin to its SRAM pin, and the SRAM's
lead over its drivers (``scripts/sram_clock.tcl``, ps):

wsg_slice

.. list-table::
   :header-rows: 1

   * - bank
     - gate to SRAM, SS
     - gate to SRAM, FF
     - lead, SS
     - lead, FF
   * - ``u_lane_0.u_bank_0``
     - 65.4
     - 33.7
     - 24.1
     - 19.4
   * - ``u_lane_0.u_bank_1``
     - 65.2
     - 34.6
     - 18.5
     - 15.0
   * - ``u_lane_0.u_bank_2``
     - 62.5
     - 33.3
     - 19.0
     - 14.8
   * - ``u_lane_0.u_bank_3``
     - 65.7
     - 33.9
     - 22.7
     - 17.2
   * - ``u_lane_1.u_bank_0``
     - 62.7
     - 33.5
     - 23.7
     - 19.4
   * - ``u_lane_1.u_bank_1``
     - 63.4
     - 33.9
     - 22.0
     - 17.9
   * - ``u_lane_1.u_bank_2``
     - 62.4
     - 33.2
     - 24.5
     - 16.2
   * - ``u_lane_1.u_bank_3``
     - 62.5
     - 33.1
     - 20.9
     - 13.3
   * - ``u_lane_2.u_bank_0``
     - 63.3
     - 33.7
     - 27.7
     - 20.7
   * - ``u_lane_2.u_bank_1``
     - 62.4
     - 33.4
     - 30.9
     - 22.5
   * - ``u_lane_2.u_bank_2``
     - 63.0
     - 33.4
     - 20.5
     - 13.7
   * - ``u_lane_2.u_bank_3``
     - 62.4
     - 33.2
     - 22.7
     - 15.3
   * - ``u_lane_3.u_bank_0``
     - 61.9
     - 32.9
     - 26.6
     - 20.2
   * - ``u_lane_3.u_bank_1``
     - 63.6
     - 33.8
     - 20.7
     - 16.6
   * - ``u_lane_3.u_bank_2``
     - 84.5
     - 43.5
     - 21.7
     - 13.7
   * - ``u_lane_3.u_bank_3``
     - 66.0
     - 33.9
     - 8.2
     - 4.3

wsg_slice_lanes2

.. list-table::
   :header-rows: 1

   * - bank
     - gate to SRAM, SS
     - gate to SRAM, FF
     - lead, SS
     - lead, FF
   * - ``u_lane_0.u_bank_0``
     - 64.3
     - 34.3
     - 23.7
     - 16.1
   * - ``u_lane_0.u_bank_1``
     - 65.9
     - 35.1
     - 22.2
     - 15.3
   * - ``u_lane_0.u_bank_2``
     - 69.6
     - 35.7
     - 20.6
     - 16.8
   * - ``u_lane_0.u_bank_3``
     - 70.7
     - 37.8
     - 18.8
     - 14.2
   * - ``u_lane_0.u_bank_4``
     - 71.0
     - 38.0
     - 33.2
     - 24.1
   * - ``u_lane_0.u_bank_5``
     - 75.8
     - 39.2
     - 28.0
     - 22.3
   * - ``u_lane_0.u_bank_6``
     - 73.7
     - 39.2
     - 10.8
     - 8.6
   * - ``u_lane_0.u_bank_7``
     - 73.5
     - 38.9
     - 10.8
     - 8.3
   * - ``u_lane_1.u_bank_0``
     - 69.2
     - 35.5
     - 22.0
     - 18.2
   * - ``u_lane_1.u_bank_1``
     - 69.6
     - 35.9
     - 21.2
     - 17.3
   * - ``u_lane_1.u_bank_2``
     - 70.2
     - 37.5
     - 25.4
     - 20.6
   * - ``u_lane_1.u_bank_3``
     - 79.0
     - 39.7
     - 16.3
     - 17.4
   * - ``u_lane_1.u_bank_4``
     - 65.4
     - 34.4
     - 29.3
     - 20.6
   * - ``u_lane_1.u_bank_5``
     - 64.2
     - 34.1
     - 23.4
     - 15.5
   * - ``u_lane_1.u_bank_6``
     - 64.7
     - 34.4
     - 26.5
     - 18.7
   * - ``u_lane_1.u_bank_7``
     - 68.5
     - 35.0
     - 21.6
     - 17.2

Every lead lies in its window (at least 3 ps at FF, at most 35 ps at SS).
The least is lane 3 bank 3 of the four-lane slice, 4.3 ps at FF. Skew over
every ``clk`` sink is 43.0 ps at SS and 34.4 ps at FF at four lanes, and
55.4 and 46.3 ps at two (limit 60 ps).

Pins
----

The pin placer orders pins within their edge regions by the placement, so
the first 1.3 layouts had 363 of the four-lane slice's 525 pins and 371 of
the two-lane slice's away from their released places (the own check
``lef_footprint`` failed on both). Each signal pin is now placed from the
released LEF before the pin placer runs, and the built LEFs equal the
released ones byte for byte.

Spare cells and gates in the floorplan
--------------------------------------

The floorplan check passed 102 of 102 items at four lanes and 110 of 110
at two: 72 and 60 complete spare groups (504 and 420 cells, 0.87% and
0.96% of the placed cells), at least one in every lane band, channel and
column, the spare flops in the chains (15 clk chains of 642 to 643 flops,
and of 480 to 481). Each gate's centre lies within 4.2 um (four lanes) and
4.9 um (two lanes) of its SRAM's clock pin, and each enable register's
centre within 9.4 and 4.2 um of its gate's centre, all Manhattan distances
from the floorplan check in run ``signoff-release-1.3``. An earlier version
of this record gave 3.5 and 3.9 um, which no run of these layouts
measured.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - wsg_slice
     - wsg_slice_lanes2
   * - global route overflow (tracks)
     - 10
     - 5
   * - router violations
     - 0
     - 0
   * - setup slack, sign-off (ps)
     - +21.2
     - +12.6
   * - hold slack, sign-off (ps)
     - +8.7
     - +12.2
   * - bank gate enables, setup at SS / hold at FF (ps)
     - +370.3 / +76.8
     - +214.8 / +82.9
   * - stall endpoints, worst setup slack at SS (ps)
     - +112.6
     - +100.5

The bank gate enables come from ``scripts/gate_enables.tcl`` on the final
netlist and flow parasitics; the gate's clock arrives about 90 ps ahead of
its enable register's, which the short path in the channel covers.

The stall group counts the head gates' enable pins (6 ENA pins at four
lanes, 4 at two) and, through the drain's next state, the drain's window
registers, whose path is the worst of the group at both lane counts
(``u_drain.lane_open_q[3]``). The stall copies' paths to the 17 SRAM
enables kept 100 ps or more at SS.
