====
grid
====

This run mends the three faults that sign-off found in first-outline and
outline, at the frozen outline and with the same regions.

Grid DRC. pdngen sizes a via stack's pads to the crossing of the two straps
it joins. Under a 1.6 um M9 strap the M7 pad of a stack from M6 was 1.6 um
wide, and over a bank the M6 pad of a stack from the M5 strap to M8 was
1.57 um tall, both over the deck's 0.64 um (M6.W.2, M7.W.2). The stacks now
take at most six columns of cuts from M6 to M9 (0.60 um pads) and four rows
from M5 to M8 over the banks (0.29 um pads). A first try with four columns
from M6 gave 2.90% of drop on VDD in the flow's analysis, so we took the
widest pad under the limit.

Reset pins in shift mode. The functional constraints make ``rst_n`` and
``presetn`` false paths for hold, and shift mode times them as tester inputs,
so the flow never repaired ``presetn`` into ``u_apb_reset_sync.stage1``
(-13.7 ps at FF in outline). For this run the layout constraints took those
hold exceptions back and gave both pins a minimum input delay of 0 at the
mean clock arrival, as shift mode did.

Scan inputs. The chains are stitched after the ports get their buffers, so
each ``scan_in`` met its first flop directly. In outline the hold repair
happened to put a buffer at each, but not in first-outline. For this run the
flow put a buffer by each ``scan_in`` pin right after stitching.

Sign-off's placement, grid, electrical, slack, routing, clocks and drc checks
all passed on this layout:

::

   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 400 s
   PASS  drc          3 of 3 items passed, 466 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   figures: ... setup_slack_ns=0.012038 hold_slack_ns=0.007525

.. list-table::
   :header-rows: 1

   * - figure
     - outline
     - grid
   * - setup at SS, flow / sign-off (ps)
     - +9.6 / +15.2
     - +8.2 / +12.0
   * - hold at FF, flow / sign-off (ps)
     - +11.6 / -13.7
     - +7.1 / +7.5
   * - worst hold in shift mode, sign-off (ps)
     - -13.7 (``presetn``)
     - +7.5 (``scan_in[5]``)
   * - grid rules M6.W.2 and M7.W.2
     - not run (198 markers in first-outline)
     - none
   * - drop on VDD / VSS, flow
     - 2.63% / 2.87%
     - 2.59% / 2.25%
   * - worst drop at a bank's pins, VDD / VSS
     - not read
     - 2.6 mV / 1.7 mV at 3.8 mW
   * - global overflow
     - 9
     - 3
   * - utilization
     - 62.1%
     - 62.0%

Clock figures from the same run are 211 ps of latency, 23.6 ps of skew and
33 ps of clock slew. The worst setup paths at sign-off are the lanes' product
and sum stages, as before:

::

   u_lane_2.issued_utap_q[31]    -> u_lane_2.partial_q[350]   +12.0 ps
   u_lane_0.issued_weighted_q[23] -> u_lane_0.partial_q[306]  +14.8 ps
   u_lane_3.product_q[24]        -> u_lane_3.sum_q[62]        +15.0 ps

Two of these fixes were taken out again before the committed build (run
base). The shift-mode constraints now make the reset pins asynchronous inputs
there too, so no mode times their hold, and the scan stitching now buffers
each ``scan_in`` itself, which with the flow's own buffer gave two in a row.

Not checked. Sign-off's power, IR, LVS, antenna and the rest were not run on
this layout, so the drop figures are the flow's own at its default activity
(210 mW, 65 mW of it in the macros), and rest on the SRAM's typical-only view.
The drc check samples windows, so only the rules it met there are known to
pass. An early run on the placed design failed its sdc check, because the
sign-off configuration then gave no budget for the scan ports. It has them
now, and run base passes that check.
