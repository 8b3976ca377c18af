====
base
====

This is the committed flow, built in ``build/flow/base``: run grid's
floorplan, regions and grid, with the scan inputs buffered by the chain
stitching and the reset pins left to the modes' constraints. Sign-off's
placement, grid, electrical, slack, routing, constrained, clocks, exceptions,
sdc and drc checks all passed on it:

::

   PASS  slack        36 of 36 items passed, 120 s
   PASS  sdc          21 of 21 items passed, 403 s
   PASS  drc          3 of 3 items passed, 493 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   figures: ... cell_area_um2=8295 ... setup_slack_ns=0.019946 hold_slack_ns=0.008479

.. list-table::
   :header-rows: 1

   * - figure
     - first-outline
     - base
   * - core (um)
     - 235.55 x 157.14
     - 222.10 x 147.96
   * - utilization
     - 55.1%
     - 62.0%
   * - setup at SS, flow / sign-off (ps)
     - +10.7 / -10.1
     - +13.1 / +19.9
   * - hold at FF, flow / sign-off (ps)
     - +13.0 / -41.4
     - +9.1 / +8.5
   * - clock latency / skew / clock slew
     - not read
     - 211 ps / 23.3 ps / 34 ps
   * - drop on VDD / VSS, flow
     - 2.47% / 2.67%
     - 2.60% / 2.28%
   * - worst drop at a bank's pins, VDD / VSS
     - not read
     - 2.6 mV / 1.7 mV at 3.8 mW
   * - router DRC, grid rules M6.W.2 and M7.W.2
     - 0, 198 markers
     - 0, none

The worst setup paths at sign-off are still the lanes' product stage, about
20 levels of logic with a few ps of wire, and the worst hold is a scan input
(``scan_in[5]``, +8.5 ps at FF). An earlier build of run grid's flow in the
same folder gave +12.7 ps against grid's +8.2 ps from the same netlist and
floorplan, because global placement does not repeat exactly. Differences of a
few ps between runs are therefore noise.

::

   u_lane_1.issued_utap_q[26]         -> u_lane_1.partial_q[240]        +19.9 ps
   u_lane_3.weighted_partial_q[147]   -> u_lane_3.weighted_full_q[62]   +20.2 ps
   u_lane_0.issued_weighted_q[23]     -> u_lane_0.partial_q[284]        +20.4 ps

Not checked. Sign-off's power, IR, LVS, antenna, crossings and the bench were
not run on this layout, so the drop figures are the flow's own at its default
activity (210 mW, 65 mW of it in the macros) and rest on the SRAM's
typical-only view. The project's floorplan check fails its kernel-table rule,
which still expects the table at the south edge with a channel east of it.
