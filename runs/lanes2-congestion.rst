=================
lanes2-congestion
=================

The frozen two-lane layout (commit 66ca5ba) routed without a detailed-router
violation, but its global route overflowed by 1,451 tracks, against 9 on the
four-lane layout. Commits 7108698 and 90bdeae fix the causes in the region,
port and placement scripts at the same outline and RTL. Every figure below
comes from ``make lanes2-final lanes2-gds`` in this checkout, on the scripts
of 90bdeae, and from the sign-off command's timing, layout and logic checks
on that layout (``--only timing,layout,logic,lvs``, run ``signoff-l2-run5``).

Report lines
============

Frozen layout, ``5_1_grt.log``::

   M6              474617        264633           55.76%             2 /  0 / 1263
   Total          3132377       1105892           35.31%             5 /  4 / 1451
   [INFO GRT-9011] Tightest area (77.5, 43.3) (79.8, 45.6) um: 108% of what detailed routing can fill; 0.4% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 732713 um

After the fix::

   M6              474617        170477           35.92%             1 /  0 / 22
   Total          3132474        872787           27.86%             3 /  2 / 31
   [INFO GRT-9011] Tightest area (29.6, 98.0) (31.9, 100.3) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 588087 um

.. image:: ../doc/congestion_lanes2_frozen.png
   :width: 420

.. image:: ../doc/congestion_lanes2.png
   :width: 420

The pictures (``scripts/congestion_map.py`` over the router's
``congestion.rpt``) show the frozen layout's overflow above and the new one
below, orange for one track short and red for two or more. Macros are grey.

Cause
=====

We listed the nets through the overflowing gcells and the cells on them.
Three groups of nets did most of it, all of them longer than the floorplan
intends:

1. Port buffers. The flow buffers the ports at the start of global
   placement, after the regions exist, so the buffers join no region. The
   APB region and stripe 2's north channel reach the north edge where the
   APB, ``rst_n`` and ``clk`` pins stand, and the drain region lies 3 um
   from the east pins, and a region is closed to other cells. The placer
   put the APB buffers at x = 197 um, beside the scan pins, and 163 of the
   302 drain output buffers in the east column's corners. Each APB net then
   ran 170 um along the north edge and back (``apb_prdata[21]`` lay in 31
   overflowing gcells), and repair added 2,615 buffers at placement.
2. Write inverters. Scan replacement leaves each write register with an
   inverter on its QN. A bank took its lane's label, so the inverters
   between a stripe's write registers and the bank's pins, both in the
   channel, were placed in the band, and each net crossed the bank row's
   pin edge twice.
3. Drain logic. The gates that select and merge the banks' read data for
   the drain were in no region, and the only free space near them was the
   east column above and below the band. Nets from stripes 2 and 3 reached
   them across stripe 3's east bank, on M6, the only horizontal layer over
   a macro that is not blocked.

Fix
===

* ``flow/lanes2_ports.tcl`` (before global placement, with
  ``DONT_BUFFER_PORTS = 1``) buffers the ports itself, and each buffer
  joins the region nearest its pin if one lies within 5 um (302 of 424).
* ``flow/lanes2_regions.tcl`` labels a bank with its stripe, so the logic
  between the channel's registers and the bank stays in the channel.
* The logic that feeds only the drain's registers joins the lane whose
  registers feed it, or the drain where it merges both lanes (776 cells).
* ``flow/lanes2_place.tcl`` puts each input buffer at its pin after global
  placement and keeps the pin net from repair (``runs/views-lanes2-ss.rst``).

The router's settings are unchanged.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (66ca5ba)
     - after (90bdeae)
   * - global route overflow, total
     - 1,451
     - 31
   * - global route overflow, M6
     - 1,263
     - 22
   * - global route wire length
     - 732,713 um
     - 588,087 um
   * - buffers inserted by repair at placement
     - 2,615
     - 2,200
   * - detailed router violations
     - 0
     - 0
   * - routed wire length
     - 627,926 um
     - 498,959 um
   * - routed cell area (sign-off)
     - 6,142 um²
     - 6,078 um²
   * - setup, func SS (sign-off)
     - +29.2 ps
     - +16.4 ps
   * - hold, func FF (sign-off)
     - +11.2 ps
     - +11.4 ps
   * - flow's setup at global route
     - +18.2 ps
     - +8.6 ps

Setup fell by 12.8 ps while staying positive. The worst path is still in a
lane's multiply-accumulate, now ending at ``u_lane_0.sum_q``. The flow's
setup after the tree moved between +4 and +16 ps over the four steps below,
so we did not trace which change cost the 12.8 ps; the target is positive
slack at every corner, which holds.

The step from 1,451 to 458 came from the port buffers alone, to 150 with the
banks' labels, to 106 and then 35 with the drain logic in its lanes and in
the drain, and to 31 with the input buffers at their pins. Each step was
judged at global route before the next.

Not checked here: the whole sign-off run with the bench, DRC and the record
check, which the release run makes.
