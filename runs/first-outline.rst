=============
first-outline
=============

This is the layout at the plan's first outline, as the flow stood at b90e0b0:
a core of 235.55 x 157.14 um sized for 11,000 um² of cells. It routed with
no DRC and met timing in the flow's own report (setup +10.7 ps at SS, hold
+13.0 ps at FF). Three things in it decided the next runs.

Outline. The routed layout holds 8,305 um² of standard cells and 145 um² of
taps, 8,450 um² against the estimate of 11,000 um², so utilization is only
55.1%. Frozen by the specification's rule, the core becomes 222.10 x 147.96
um, and the west column left beside the lane stripes shrinks to 18.09 um.
That cannot hold the kernel table and a 14 um channel (30.8 um).

Lanes. In the picture the lanes' datapaths drift west towards the evaluator
that feeds them. Counting the broadcast and weighted-visibility registers
(``bcast_*`` and ``weighted_*``) at global placement:

.. list-table::
   :header-rows: 1

   * - lane
     - stripe x (um)
     - their centre x (um)
     - share in own stripe
   * - 0
     - 32.6 to 80.5
     - 53.2
     - 98%
   * - 1
     - 81.6 to 129.5
     - 92.8
     - 70%
   * - 2
     - 130.6 to 178.5
     - 122.0
     - 24%
   * - 3
     - 179.6 to 227.5
     - 115.2
     - 5%

Lane 3's stage sat in lane 1's stripe, about 90 um from its banks. The drain's
east stream registers were spread from x = 70 to 213 um, not in the east
column.

Sign-off. A frozen copy of this layout went through the sign-off command with
the constraints as they now stand, which time each scan port on its own clock.
The layout had been built while the flow's constraints still made the scan
ports false paths, so none of them got a hold repair:

::

   fail output_setup/func/SS: -0.010122 ns (at least 0), u_cdc.core_req_wdata[32]$_DFFE_PP_/QN to scan_out[14]
   fail hold/func/SS: -0.041353 ns (at least 0), scan_in[1] to u_lane_3.write_addr_q[21]$_DFFE_PP_/SI
   fail hold/shift/FF: -0.035558 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_P_/D
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3]
   fail rule/M6.W.2: 59 of 'Max. vertical width of M6 : 640nm' at (34.47, 41.44) in wsg_slice, ...
   fail rule/M7.W.2: 139 of 'Max. horizontal width of M7 : 640nm' at (84.58, 101.37) in wsg_slice, ...

Register-to-register setup was +16.3 ps at SS (lane 2,
``issued_utap_q`` to ``partial_q``). The DRC markers are the power grid's
via-stack pads, 1.57 um tall on M6 over the banks and 1.6 um wide on M7 under
every M9 strap. The shift-mode hold miss on ``rst_n`` comes from the
functional constraints, which make the reset pins false paths for hold, so
the flow never repaired them.

Not checked. Sign-off's power and IR checks stopped because the bench did not
compile, so only the flow's own drop analysis is known (2.47% on VDD and
2.67% on VSS at its default activity).
