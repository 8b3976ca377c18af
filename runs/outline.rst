=======
outline
=======

This run moves the slice to the frozen outline and keeps each lane's datapath
in its own stripe. We got there in four placements, judged each at global
placement from the picture and the worst paths, and took the last one to
the end. All four were placed in ``build/flow/outline``, which keeps the
last.

Outline and table. ``PLACED_CELL_AREA`` is now 8,450 um², the routed cells
and taps of first-outline, which gives a core of 222.10 x 147.96 um (see the
specification, section Outline). The west column is 18.09 um, so the kernel
table moved to the west end of the central band, flush with the west edge and
level with the north bank row's lower edge, pins facing east. The stream pins
moved below the table, y = 2 to 63 um.

Regions. Each lane gets a placement region over its stripe's share of the
band and its channel. Synthesis flattens the logic, so a cell of logic joins
a lane when its whole fan-out cone ends in that lane's registers and banks,
about 9,650 cells and 1,510 um² a lane. The placer closes a region to every
cell outside it, and that shaped the attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - regions
     - result at placement
   * - outline-fenced
     - lanes over whole stripes, ingress, APB and drain over their columns
     - stopped: the cells outside all regions needed 1,564 um² and found 241 um² of rows (the placer's messages are quoted in the tools' README, section Placement regions)
   * - outline-corridors
     - lanes 2 um inside their stripes, lane 0 leaving the band under its west banks free, ingress and the whole drain
     - placed, -7.5 ps at detailed placement, but the evaluator's row-weight logic and the window spread into the corridors at x = 100 to 175 um
   * - outline-drain
     - as above with an evaluator region at the band's west end, ingress below the band and 1 um corridors
     - placed, -268.9 ps: the stall logic ran to the drain's state in the east column and back, ``rst_n_hazard_q`` at x = 8 um to ``u_hazard.stall_lane_q[0]`` through cells at x = 212 um
   * - outline
     - as above with only the drain's east stream registers in the east column, the hazard unit with the evaluator
     - placed, -35.5 ps at detailed placement, nearly all in lane arithmetic

The regions guide global placement only and are removed right after it,
since repair, clock tree and hold buffers would otherwise find no rows inside
them. The picture at global placement (``build/flow/outline/layout.png`` was
drawn from it) shows every unit where the plan puts it, and the counts agree:

.. list-table::
   :header-rows: 1

   * - unit
     - first-outline, centre x (um)
     - outline, centre x (um)
     - share of lane registers in own stripe
   * - lane 3 broadcast and weighted visibility
     - 115.2
     - 185.1
     - 5% before, 100% now
   * - lane 2 broadcast and weighted visibility
     - 122.0
     - 135.7
     - 24% before, 100% now
   * - drain's east stream registers
     - spread over 70 to 213
     - 215 to 220
     -
   * - core reset synchronizer
     - 23.2, at the north edge
     - 13.7, beside ingress
     -

Results. The layout routed with no DRC (global overflow 9) and closed with
setup +9.6 ps and hold +11.6 ps in the flow's report, at 62.1% utilization.
Of the 300 worst setup paths all but one (a counter) are lane and evaluator
arithmetic with 2 to 5 ps of wire, so the floorplan neither cost nor bought
timing there:

::

   u_lane_2.issued_utap_q[10]  -> u_lane_2.partial_q[63]      +9.6 ps  21 levels
   u_lane_0.partial_q[296]     -> u_lane_0.product_q[95]     +11.8 ps  15 levels
   u_lane_1.product_q[11]      -> u_lane_1.sum_q[25]         +12.6 ps  18 levels
   u_lane_2.weighted_partial_q -> u_lane_2.weighted_full_q   +14.3 ps  16 levels

Sign-off's slack, electrical and placement checks found a single miss, a
hold in shift mode:

::

   fail hold/shift/FF: -0.013737 ns (at least 0), presetn to u_apb_reset_sync.stage1$_DFF_P_/D

Setup was +15.2 ps at SS, and the scan ports, now timed in the flow, met hold
(+8.7 ps at FF). The flow's drop analysis rose to 2.63% on VDD and 2.87% on VSS in the smaller
core. The grid's DRC was not checked here. Both are taken up in run grid.

.. list-table::
   :header-rows: 1

   * - figure
     - first-outline
     - outline
   * - core (um)
     - 235.55 x 157.14
     - 222.10 x 147.96
   * - utilization
     - 55.1%
     - 62.1%
   * - setup, flow / sign-off (ps)
     - +10.7 / -10.1
     - +9.6 / +15.2
   * - hold, flow / sign-off (ps)
     - +13.0 / -41.4
     - +11.6 / -13.7
   * - global overflow
     - 0
     - 9
   * - drop on VDD / VSS, flow
     - 2.47% / 2.67%
     - 2.63% / 2.87%
