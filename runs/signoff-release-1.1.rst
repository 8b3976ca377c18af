===================
signoff-release-1.1
===================

``make release`` from a clean checkout of commit 54cd18f, the commit that
records the figures of run ``signoff-record-1.1`` for the 1.1 layout. The
flow rebuilt the 1.0 layout (DEF sha256 a4df881f..., the same file as
release 1.0), the ECO stage rebuilt the 1.1 layout, the views of both were
built, and the sign-off command ran both configurations under its release
bars, in which nothing may be open, and compared their figures with the
record. Both passed, and so did the own scripts and view checks on both
layouts. The whole run took 90 minutes on 8 threads, beside two DRC draws of
3 threads each.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  bench        15 of 15 items passed, 1104 s
   PASS  power        4 of 4 items passed, 1202 s
   PASS  gatesim      22 of 22 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1244 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  mutants      2 of 2 items passed, 1348 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 377 s
   PASS  record       78 of 78 items passed, 0 s
   SIGNOFF PASS wsg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  bench        16 of 16 items passed, 844 s
   PASS  power        4 of 4 items passed, 950 s
   PASS  ir           2 of 2 items passed, 1116 s
   PASS  gatesim      24 of 24 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 1428 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 201 s
   PASS  record       78 of 78 items passed, 0 s
   SIGNOFF PASS wsg_slice_eco: 32 passed; not applicable: antenna, levels

   own checks on the 1.0 layout: 8 passed, 0 failed
   own checks on the 1.1 layout: 8 passed, 0 failed

(Only some of the checks are shown; every check of both configurations
passed or was not applicable.) Every figure equals that of the record: for
both layouts setup +18.0 ps at SS and hold +11.1 ps at FF in ``func``,
setup +454.8 ps in ``shift``, 109.7 mW on the sustained run, a static drop
of 0.91% on the worse rail, mutants 97% and 85%, 0 judged DRC markers
(45,970 of the stock classes in the default draw), and for the ECO 1 cell
added and 3 nets rerouted. The own scripts gave the same skew (44.9 ps at
SS, 30.1 ps at FF), endpoint, SRAM clock and view figures as run
``signoff-record-1.1``.

The ECO configuration plants one fault of its own, the 1.0 RTL, which the
bench must and does catch. The seven faults of the 1.0 configuration, which
test the bench's latency checks and the RTL assertions, run on the 1.0
sources only.

Worst paths of the 1.1 layout
=============================

From this run's reports of the ECO configuration, by
``scripts/timing_excerpt.py``. They are the same five paths, with the same
figures, as those of the 1.0 layout (``runs/signoff-release.rst``, Worst
paths): the ECO touches none of them. Times in ps, as there.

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
