Release run of 1.4
==================

Run ``signoff-release-1.4`` was ``make release`` in a fresh clone of the
repository checked out at commit 912bd1e, with the locked originals beside
it and its ``build/`` on an empty folder. It synthesized both macros, ran
both layout flows to the 1.3 final databases, ran the ECO on each, built
the GDS and views of all four layouts, signed off
``signoff/wsg_slice.toml`` and ``signoff/wsg_slice_lanes2.toml`` side by
side under the release bars (7 threads each), then
``signoff/wsg_slice_eco.toml`` and ``signoff/wsg_slice_lanes2_eco.toml``,
and then ran the project's own scripts on all four layouts side by side.
It took 93 minutes, beside one or two DRC draws of the record
drc-windows-1.4, and make ended with status 0.

::

   SIGNOFF PASS wsg_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS wsg_slice_lanes2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS wsg_slice_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS wsg_slice_lanes2_eco: 32 passed; not applicable: antenna, levels
   own checks: 10 passed, 0 failed      (each of the four layouts)

In the 1.3 configurations ``lock`` passed 3 of 3, ``rebuilt`` 3 of 3,
``goals`` 3 of 3, ``faults`` 10 of 10 and ``record`` 79 of 79. In the ECO
configurations ``lock`` passed 2 of 2 (the limits; their bench is the
patched copy), ``rebuilt`` 3 of 3 (the committed 1.4 LEF and Liberty
models), ``frozen`` 12 of 12, ``goals`` 8 of 8 (0 cells added, removed,
moved or resized, 31 nets rerouted), ``faults`` 2 of 2 and ``record`` 79 of
79. Every figure equals that of runs ``signoff-record-1.3`` and
``signoff-record-1.4``.

The layouts came out as recorded. The four-lane 1.3 DEF has sha256
e75c7f41d3c64597..., the two-lane 1.3 DEF differs from the recorded one
only in its first comment line, as in run ``signoff-release-1.3``, and the
ECO DEFs have sha256 ac154f22d66bba48... and 199dbf0749c1c609..., those of
run ``eco-1.4``. The LEF and Liberty models of both ECO layouts equalled
those in ``views/`` byte for byte, and those of the 1.3 layouts equalled
``views/released/*-1.3_*.lib`` and the LEFs in ``views/``. The own
``lef_footprint`` check found all four LEFs equal to the released
footprints and pins.

Worst paths of release 1.4
==========================

The five worst setup paths at SS and hold paths at FF of each ECO layout in
each mode, from this run's reports (``build/signoff/NAME/timing/``). The 1.3
layouts give the same paths within 0.1 ps. ``scripts/worst_paths.sh`` gives
each as a table with its clock arrivals and slowest stages.

wsg_slice
---------

func, setup at SS (setup.rpt of timing/func/SS)::

   Startpoint: u_lane_3.partial_q[120]$_DFF_P_
   Endpoint: u_lane_3.product_q[35]$_DFF_P_
   0.0212   slack (MET)
   Startpoint: u_lane_1.issued_weighted_q[1]$_DFF_P_
   Endpoint: u_lane_1.partial_q[65]$_DFF_P_
   0.0247   slack (MET)
   Startpoint: u_lane_3.issued_utap_q[1]$_DFF_P_
   Endpoint: u_lane_3.partial_q[107]$_DFF_P_
   0.0254   slack (MET)
   Startpoint: u_lane_1.issued_weighted_q[1]$_DFF_P_
   Endpoint: u_lane_1.partial_q[21]$_DFF_P_
   0.0258   slack (MET)
   Startpoint: u_lane_3.issued_utap_q[1]$_DFF_P_
   Endpoint: u_lane_3.partial_q[106]$_DFF_P_
   0.0262   slack (MET)

func, hold at FF (hold.rpt of timing/func/FF)::

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_lane_1.write_data_q[119]$_DFF_P_
   0.0087   slack (MET)
   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_lane_1.u_bank_0.g_gate.open_q$_DFF_P_
   0.0128   slack (MET)
   Startpoint: u_drain.m_drain_data[73]$_DFF_P_
   Endpoint: u_drain.m_drain_data[82]$_DFF_P_
   0.0130   slack (MET)
   Startpoint: u_lane_3.partial_q[207]$_DFF_P_
   Endpoint: u_lane_3.partial_q[217]$_DFF_P_
   0.0133   slack (MET)
   Startpoint: u_lane_3.hold_q[189]$_DFFE_PP_
   Endpoint: u_lane_3.hold_q[32]$_DFFE_PP_
   0.0134   slack (MET)

shift, setup at SS (setup.rpt of timing/shift/SS)::

   Startpoint: u_cdc.held_addr[1]$_DFFE_PP_
   Endpoint: u_cdc.core_req_addr[1]$_DFFE_PP_
   0.4019   slack (MET)
   Startpoint: u_cdc.held_addr[0]$_DFFE_PP_
   Endpoint: u_cdc.core_req_addr[0]$_DFFE_PP_
   0.4138   slack (MET)
   Startpoint: u_cdc.held_addr[2]$_DFFE_PP_
   Endpoint: u_cdc.core_req_addr[2]$_DFFE_PP_
   0.4334   slack (MET)
   Startpoint: u_cdc.held_op[1]$_DFFE_PP_
   Endpoint: u_cdc.core_req_op[1]$_DFFE_PP_
   0.4385   slack (MET)
   Startpoint: u_cdc.held_op[0]$_DFFE_PP_
   Endpoint: u_cdc.core_req_op[0]$_DFFE_PP_
   0.4400   slack (MET)

shift, hold at FF (hold.rpt of timing/shift/FF)::

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_lane_1.write_data_q[119]$_DFF_P_
   0.0087   slack (MET)
   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_lane_1.u_bank_0.g_gate.open_q$_DFF_P_
   0.0128   slack (MET)
   Startpoint: u_drain.m_drain_data[73]$_DFF_P_
   Endpoint: u_drain.m_drain_data[82]$_DFF_P_
   0.0130   slack (MET)
   Startpoint: u_lane_3.partial_q[207]$_DFF_P_
   Endpoint: u_lane_3.partial_q[217]$_DFF_P_
   0.0133   slack (MET)
   Startpoint: u_lane_3.hold_q[189]$_DFFE_PP_
   Endpoint: u_lane_3.hold_q[32]$_DFFE_PP_
   0.0134   slack (MET)


In the functional mode the four-lane slice is held by the lanes'
multiply-accumulate stages (21.2 to 26.2 ps), and its hold at FF by the
scan inputs into lane 1 (8.7 ps) and by scan shift paths between
neighbouring registers, which the functional mode times too. The shift
setup figures are those of the ``clk`` to ``pclk`` crossings, which a
maximum delay bounds, ahead of the shift clock's own paths.

wsg_slice_lanes2
----------------

func, setup at SS (setup.rpt of timing/func/SS)::

   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_ingress.entry_q[0][17]$_DFFE_PP_
   0.0127   slack (MET)
   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_ingress.entry_q[1][14]$_DFFE_PP_
   0.0128   slack (MET)
   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_ingress.entry_q[0][19]$_DFFE_PP_
   0.0128   slack (MET)
   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_ingress.entry_q[0][24]$_DFFE_PP_
   0.0139   slack (MET)
   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_ingress.entry_q[0][12]$_DFFE_PP_
   0.0146   slack (MET)

func, hold at FF (hold.rpt of timing/func/FF)::

   Startpoint: u_lane_1.old_q[123]$_DFF_P_
   Endpoint: u_lane_1.old_q[124]$_DFF_P_
   0.0122   slack (MET)
   Startpoint: u_drain.m_drain_data[38]$_DFF_P_
   Endpoint: u_drain.m_drain_data[37]$_DFF_P_
   0.0134   slack (MET)
   Startpoint: spare_56_flop (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane_1.partial_q[316]$_DFF_P_
   0.0138   slack (MET)
   Startpoint: u_drain.m_drain_data[71]$_DFF_P_
   Endpoint: u_drain.m_drain_data[152]$_DFF_P_
   0.0140   slack (MET)
   Startpoint: u_lane_1.write_data_q[28]$_DFF_P_
   Endpoint: u_lane_1.u_bank_0.u_ram
   0.0140   slack (MET)

shift, setup at SS (setup.rpt of timing/shift/SS)::

   Startpoint: u_drain.core_busy_q$_DFFE_PP_
   Endpoint: u_status_sync.stage1[0]$_DFF_P_
   0.3572   slack (MET)
   Startpoint: u_request.load_active_q$_DFFE_PP_
   Endpoint: u_status_sync.stage1[1]$_DFF_P_
   0.3981   slack (MET)
   Startpoint: u_cdc.held_op[0]$_DFFE_PP_
   Endpoint: u_cdc.core_req_op[0]$_DFFE_PP_
   0.4459   slack (MET)
   Startpoint: u_cdc.held_op[1]$_DFFE_PP_
   Endpoint: u_cdc.core_req_op[1]$_DFFE_PP_
   0.4526   slack (MET)
   Startpoint: u_cdc.held_wdata[17]$_DFFE_PP_
   Endpoint: u_cdc.core_req_wdata[17]$_DFFE_PP_
   0.4660   slack (MET)

shift, hold at FF (hold.rpt of timing/shift/FF)::

   Startpoint: u_lane_1.old_q[123]$_DFF_P_
   Endpoint: u_lane_1.old_q[124]$_DFF_P_
   0.0122   slack (MET)
   Startpoint: u_drain.m_drain_data[38]$_DFF_P_
   Endpoint: u_drain.m_drain_data[37]$_DFF_P_
   0.0134   slack (MET)
   Startpoint: spare_56_flop (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane_1.partial_q[316]$_DFF_P_
   0.0138   slack (MET)
   Startpoint: u_drain.m_drain_data[71]$_DFF_P_
   Endpoint: u_drain.m_drain_data[152]$_DFF_P_
   0.0140   slack (MET)
   Startpoint: u_lane_1.write_data_q[28]$_DFF_P_
   Endpoint: u_lane_1.u_bank_0.u_ram
   0.0140   slack (MET)


What limits the two-lane slice
==============================

The two-lane slice's worst setup at SS fell from +29.2 ps at its first
closure to +16.4 ps at 1.2 and +12.6 ps at 1.3 (+12.7 ps at 1.4, since the
ECO's wires move the clock reference by 0.1 ps). At 1.3 and 1.4 its worst
paths are ``s_axis_tvalid`` into the skid buffer's entry registers. The
worst of them, from this run's report (fanout, load, slew, delay, time in
ns)::

                                 0.3200    0.5723 ^ input external delay
        1    1.9058    0.0174    0.0044    0.5767 ^ s_axis_tvalid (in)
        2    5.0120    0.0228    0.0231    0.5997 ^ s_axis_tvalid_port_buffer7198/Y (BUFx3_ASAP7_75t_SL)
        1    0.6175    0.0135    0.0395    0.6392 ^ hold15358/Y (BUFx4_ASAP7_75t_R)
        5    6.2984    0.0439    0.0400    0.6792 ^ remap10513/Y (AND3x2_ASAP7_75t_SL)
        2    2.2461    0.0200    0.0120    0.6912 v remap10514/Y (INVx2_ASAP7_75t_SL)
        2    3.9263    0.0209    0.0273    0.7185 v rebuffer4883/Y (BUFx2_ASAP7_75t_SL)
       34   22.8150    0.0363    0.0328    0.7513 v rebuffer7168/Y (BUFx6f_ASAP7_75t_SL)
        1    0.7057    0.0195    0.0533    0.8047 v _39402_/Y (AO32x1_ASAP7_75t_R)
        1    0.6723    0.0111    0.0319    0.8365 v hold15278/Y (BUFx2_ASAP7_75t_R)
        1    0.7939    0.0155    0.0396    0.8762 v hold15279/Y (BUFx4_ASAP7_75t_R)
                       0.0155    0.0001    0.8763 v u_ingress.entry_q[0][17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

The logic is about 195 ps, and three hold buffers add 108.6 ps
(``hold15358`` on the tvalid branch, ``hold15278`` and ``hold15279``
between the enable mux and the D pin, where the ``s_axis_tdata[17]`` hold
path put them). Without them the path would have +121.2 ps. The hold
requirement comes from the port budget: the stream inputs may change 0 ps
after the mean clock arrival, and at FF the entry registers are clocked
about 33 ps after it (half skew on the west trunk, half OCV), so with 8 ps
of uncertainty and 6 ps of hold time the bare paths miss by up to 18.5 ps,
and the flow adds its 15 ps hold margin. About 34 ps of delay at FF would
do. The repair inserted 65 to 79 ps, because it ran on estimated
parasitics in which one stage of the west clock branch took 131.8 ps at FF
against 60.3 ps routed, and the registers' hold ended at +48.2 ps once
routed. The buffers are 2.4 to 2.8 times slower at SS than at FF, so the
surplus cost about 2.5 times as much setup. At 1.2 the same estimate was
about 10 ps off, one buffer stood on the path and it had +65.4 ps; the
drop from +29.2 to +16.4 ps was a lane's multiply-accumulate into
``u_lane_0.sum_q``, not the ingress.

Repairing hold against routed clock delays (a hold pass after detailed
routing, or clock wire parasitics taken from the routed tree) would give
about 70 ps back on these paths, and the macro would then be held at about
+17.4 ps by ``u_lane_0.weighted_partial_q[33]``. Smaller steps are the hold
delay of the data bits placed ahead of the enable mux, a stream hold margin
of 0 ps instead of 15 ps (about 35 ps at SS, at the cost of the top's
reserve), or clocking the entry registers earlier, which the 55.6 ps skew
leaves little room for. All of them need a new layout, which a metal-only
release cannot take, so release 1.4 keeps +12.7 ps. The trace and its
figures are in ``runs/lanes2-setup-1.3.rst``; its estimates of the gains
were not measured on a rebuilt layout.

Not run
=======

DRC judged the default windows in this run, as sign-off always does. The
further draws on the 1.4 layouts are in the record drc-windows-1.4.

The own reset checks of the two four-lane layouts ran side by side in one
folder in this run, so their two passes do not show that each judged its
own netlist. Record xcheck-folders gives the cause and the fix, and run
signoff-check-1.4 passed them again, each in its own folder.
