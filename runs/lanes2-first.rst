============
lanes2-first
============

These are the first layouts of the two-lane slice ``wsg_slice_lanes2``. Each
was made by ``make lanes2-final lanes2-gds`` in ``build/flow/lanes2``, the
first two from the RTL of 3d36691 and the rest from that of e3e5620 (34,664
synthesized cells, 7,522 registers). The outline is still the plan's
estimate, a placed cell area of 5,800 um² at 62% and 3:2, so the core is
207.14 x 138.24 um and the die 209.30 x 140.40 um. The four stripes stand
from the west edge, 47.93 um wide and 1.05 um apart, which leaves an east
column of 12.28 um. The kernel table stands at the band's west end under
stripe 0's west bank.

The functional and shift constraints serve both slices unchanged. Every
port list that they name matches the same ports on the two-lane netlist as
on the four-lane one, and the sign-off command's early run on the placed
two-lane layout passed its sdc, constrained, exceptions and tap checks.

The last run routes with no DRC violation and meets 709 ps at SS and hold
at FF in both modes. Timing below is OpenSTA on the flow's own parasitics,
one session a mode and corner, with the committed constraints. The sign-off
command's slack, electrical and clock checks (``--only
slack,electrical,clocks``) pass on the last run, with setup +13.5 ps and
hold +10.2 ps on its own extraction, and passed on the run before it.

Density
=======

At global placement the west half of the band (stripes 0 and 1) holds
lane 0, the evaluator, ingress and the counters, and the east half holds
lane 1 alone. Cell area over the free area, in the placed layout:

.. list-table::
   :header-rows: 1

   * - area
     - density
   * - band, west half
     - 60.1%
   * - band, east half
     - 28.6%
   * - stripe 0's channel, north half (APB and the crossing)
     - 60.9%
   * - densest 10 um square (APB, top of stripe 0's channel)
     - 68%
   * - whole core
     - 36.0%

The global router's tightest spot is the south mouth of stripe 1's channel
(x = 77.5 um, y = 47.9 um), at 108% of what the detailed router can fill,
and 0.2% of the die is over 100%. Its total overflow (140) is far above the
four-lane slice's (9), but the detailed router cleared it in every run.

What the runs changed
=====================

Table. With the table's top flush against stripe 0's north bank, the router
left one M4 spacing fault between the bank's lowest pin (``rd_out[0]``,
0.048 um above its edge) and the table's edge::

   violation type: Metal Spacing
       srcs: net:_07587_ inst:u_kernel.u_table.u_ram
       bbox = (17.7760, 97.2960) - (17.8000, 97.3440) on Layer M4

The table now stands five M4 tracks (0.24 um) lower, and the fault is gone.

Tail. Without a region of its own, lane 1's tail drifted east: 247 of its
765 operand and sum registers lay east of stripe 3's channel, up to x = 194
um. The tail now has a region between the lane's two channels, and the
floorplan check holds every tail register there.

Port buffers. Timing-driven global placement removed the buffers of 15
inputs whose registers sit right under their pins over stripe 0's channel.
Hold repair buffered them again, except ``presetn``, whose hold is a false
path, and sign-off's electrical check failed (``port_buffers: 1 ports meet
logic with no buffer or pad between: presetn``). A step after global
placement now puts each such buffer back.

SRAM clocks. The clock step aims each bank 20 ps ahead of the flops within
40 um, but what the specification bounds is the lead over the bank's own
drivers, and at two lanes the two differ by up to 18 ps. Two south banks of
stripe 2 led their drivers by 35.7 and 36.3 ps at SS, over the limit of 35.
A first retry that aimed at the nearby flops again moved the miss to
another bank (35.1 ps). The step now measures each bank's lead over its
drivers and retries the feeds and buffer sizes for those outside 15 to 28
ps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - change
     - DRC
     - overflow
     - setup SS (ps)
     - hold FF (ps)
     - bank lead at SS (ps)
   * - abutted
     - 3d36691
     - table flush with the north row
     - 1
     - 196
     - +14.9 (flow report)
     - +13.9 (flow report)
     - not read
   * - gap
     - 3d36691
     - table 0.24 um lower
     - 0
     - 223
     - +8.6
     - +12.6
     - 11.8 to 28.7
   * - gap
     - e3e5620
     - none (RTL only)
     - 0
     - 150
     - +10.2
     - +13.1
     - not read
   * - buffers
     - e3e5620
     - port buffers put back
     - 0
     - 181
     - +14.7
     - +12.3
     - up to 36.3 (2 over)
   * - aim-flops
     - e3e5620
     - SRAM clocks aimed at nearby flops
     - 0
     - 170
     - +12.9
     - +11.8
     - up to 35.1 (1 over)
   * - aim-drivers
     - e3e5620
     - SRAM clocks aimed at their drivers
     - 0
     - 140
     - +9.0
     - +10.9
     - 19.0 to 28.1

The last run
============

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - stage reached
     - GDS
   * - cells (standard, without taps or fill)
     - 42,714, 3,629 taps
   * - utilization (cells, taps and macros over the core)
     - 63.4%
   * - setup WNS, TNS at SS, func
     - +9.0 ps, 0
   * - hold WNS, TNS at FF, func
     - +10.9 ps, 0
   * - setup WNS at SS, shift
     - +461.7 ps
   * - hold WNS at FF, shift
     - +12.7 ps
   * - skew over every clk sink (own script)
     - 48.1 ps at SS, 43.5 ps at FF
   * - SRAM leads (own script)
     - banks 12.5 ps or more at FF and at most 28.1 ps at SS, table -0.8 ps at FF and -4.7 ps at SS
   * - stall and broadcast endpoints, setup at SS
     - stall +95.5 ps, broadcast in +119.1 ps, broadcast out +12.3 ps
   * - SLVT share
     - 10.5%
   * - scan shift through all 16 chains
     - PASS
   * - floorplan check, placed and final
     - 83 of 83 items

The tightest setup paths are the lanes' multipliers, each a register to
register path of about 630 ps in 16 to 18 cells:

- ``u_lane_0.issued_utap_q`` to ``u_lane_0.partial_q`` and ``product_q``
  (lane products), +9.0 ps, and the same in lane 1, +10.3 ps,
- ``u_lane_0.bcast_weight_q`` to ``u_lane_0.weighted_partial_q`` (weighted
  visibility), +12.3 ps,
- ``u_kernel`` row weights into ``weight_high_q`` and ``weight_low_q``,
  +13.3 ps.

The tightest hold paths run from ``s_axis_tdata`` into
``u_ingress.entry_q``, +10.9 ps at FF.

Not run: the whole sign-off (bench, equivalence, crossings, grid, static
drop, DRC and LVS among its checks), the hand-off views and the reset
check on the netlist. The outline is the plan's estimate. The routed layout
holds about 6,216 um² of cells and taps, so at RTL freeze the core grows to
about (6,216 + 11,938) / 0.62 = 29,280 um², some 1.3 um wider and 0.9 um
taller than now.
