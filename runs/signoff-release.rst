===============
signoff-release
===============

``make release`` from a clean checkout of commit eef9c4c, which is 79bcb63
with the figures of run ``signoff-record`` in ``runs/signoff.csv`` and the
documents that describe them. The flow rebuilt the same layout, the views
were built, and the sign-off command ran under its release bars, in which
nothing may be open, and compared its figures with the record. It passed,
and so did the own scripts and view checks.

::

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed, 1321 s
   PASS  ir           2 of 2 items passed, 1483 s
   PASS  mutants      2 of 2 items passed, 1562 s
   PASS  faults       7 of 7 items passed, 390 s
   PASS  record       78 of 78 items passed, 0 s
   SIGNOFF PASS wsg_slice: 31 passed; not applicable: frozen, antenna, levels
   own checks: 8 passed, 0 failed

Every figure equals that of ``signoff-record``: setup +18.0 ps at SS, hold
+11.1 ps at FF, 109.7 mW on the sustained run, a static drop of 0.91% on
the worse rail, and mutants 97% and 85%. The own scripts gave the same
skew, endpoint, SRAM clock and view figures as in the README.

A first attempt ran ``make release RECORD=1`` on 79bcb63 and stopped at
once: the command refuses to record in a release run, since a release
compares its figures with the record. The record was therefore written by
``signoff-record`` and committed before this run.

Worst paths
===========

Added after the release, from sign-off's reports, by
``scripts/timing_excerpt.py``. The reports of this run were not kept, so the
tables come from the 1.0 configuration of run ``signoff-record-1.1``
(commit 63daf8d), which rebuilt the same DEF (sha256 a4df881f...) and gave
the same worst slacks. Times are in ps; the clock columns give the clock's
arrival at the launching and the capturing register, and the data path
its delay and stage count from the launching clock pin.

Five worst setup paths, ``func``, SS
------------------------------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - clock at launch / capture (ps)
     - data path (ps, stages)
     - slowest stages (ps)
   * - 18.0
     - ``u_lane_2.product_q[7]$_DFF_P_``
     - ``u_lane_2.sum_q[27]$_DFF_P_``
     - 233.2 / 907.8
     - 629.1, 18
     - ``u_lane_2.product_q[7]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 85.5, ``_056903_/Y`` AO32x1_ASAP7_75t_L 52.5, ``_068698_/CON`` FAx1_ASAP7_75t_R 47.3
   * - 18.6
     - ``u_lane_1.issued_utap_q[7]$_DFF_P_``
     - ``u_lane_1.partial_q[43]$_DFF_P_``
     - 218.1 / 912.6
     - 632.9, 21
     - ``u_lane_1.issued_utap_q[7]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 79.4, ``_056315_/Y`` XOR2x2_ASAP7_75t_SL 59.4, ``_068002_/CON`` FAx1_ASAP7_75t_SL 42.7
   * - 21.0
     - ``u_lane_1.issued_weighted_q[18]$_DFF_P_``
     - ``u_lane_1.partial_q[175]$_DFF_P_``
     - 239.1 / 901.7
     - 598.4, 25
     - ``u_lane_1.issued_weighted_q[18]$_DFF_P_/QN`` SDFHx2_ASAP7_75t_SL 67.5, ``_081232_/CON`` FAx1_ASAP7_75t_SL 39.3, ``_087971_/CON`` FAx1_ASAP7_75t_SL 33.9
   * - 21.9
     - ``u_lane_2.partial_q[120]$_DFF_P_``
     - ``u_lane_2.product_q[46]$_DFF_P_``
     - 234.3 / 909.3
     - 626.6, 21
     - ``u_lane_2.partial_q[120]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 112.6, ``_061763_/CON`` FAx1_ASAP7_75t_L 60.3, ``_061762_/CON`` FAx1_ASAP7_75t_L 51.7
   * - 22.0
     - ``u_kernel.row_weight_q[2]$_DFF_P_``
     - ``u_kernel.weight_low_q[12]$_DFF_P_``
     - 224.8 / 897.8
     - 626.7, 20
     - ``u_kernel.row_weight_q[2]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_SL 73.5, ``_063757_/Y`` AO33x2_ASAP7_75t_SL 63.9, ``_063894_/CON`` FAx1_ASAP7_75t_L 46.3

Five worst hold paths, ``func``, FF
-----------------------------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - clock at launch / capture (ps)
     - data path (ps, stages)
     - slowest stages (ps)
   * - 11.1
     - ``scan_in[7]``
     - ``u_lane_2.weighted_full_q[35]$_DFFE_PP_``
     - 120.1 / 125.7
     - 30.2, 2
     - ``load_slew4430/Y`` BUFx4_ASAP7_75t_R 23.7, ``u_lane_2.weighted_full_q[35]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_R 6.5
   * - 11.7
     - ``u_lane_0.write_data_q[180]$_DFF_P_``
     - ``u_lane_0.u_bank_2.u_ram``
     - 114.2 / 124.8
     - 66.6, 3
     - ``u_lane_0.write_data_q[180]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 43.7, ``_060961_/Y`` INVx1_ASAP7_75t_R 21.7, ``u_lane_0.u_bank_2.u_ram/wd_in[52]`` fakeram_256x64 1.1
   * - 11.9
     - ``u_ingress.tready_q$_DFF_P_``
     - ``u_request.snapshot_q$_DFF_P_``
     - 114.2 / 129.6
     - 28.7, 2
     - ``u_ingress.tready_q$_DFF_P_/QN`` SDFHx1_ASAP7_75t_SL 28.3, ``u_request.snapshot_q$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.5
   * - 12.4
     - ``u_lane_0.product_addr_q[12]$_DFF_P_``
     - ``u_lane_0.weighted_q[25]$_DFFE_PP_``
     - 115.3 / 132.6
     - 38.6, 2
     - ``u_lane_0.product_addr_q[12]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 38.4, ``u_lane_0.weighted_q[25]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - 12.6
     - ``u_lane_0.sum_addr_q[13]$_DFF_P_``
     - ``u_lane_0.weighted_q[26]$_DFFE_PP_``
     - 115.2 / 132.6
     - 38.8, 2
     - ``u_lane_0.sum_addr_q[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 38.8, ``u_lane_0.weighted_q[26]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_R 0.1

The clock is limited by the lanes' multiply-accumulate and the kernel's
weight arithmetic: a register, an and-or stage and a chain of full adders
(18 to 25 stages, 600 to 630 ps), launched with the clock some 220 to 240 ps
after its edge at the port and captured with it 190 to 205 ps after the next
edge (the capture column counts the 709 ps period in). Hold is limited by
short hops into scan inputs and by an SRAM's write data, each with 11 to 13
ps of slack beyond the 8 ps of hold uncertainty.
