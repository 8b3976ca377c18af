=================
lanes2-setup-1.3
=================

In release 1.3 the worst setup paths of ``wsg_slice_lanes2`` at SS run from
``s_axis_tvalid`` into the skid buffer's entry registers
(``u_ingress.entry_q``), +12.6 to +14.5 ps. Release 1.4 changes only a
``pclk`` path in the APB unit, so it inherits them unchanged. The tvalid
path is short logic: the port buffer, the AND3 that forms the buffer's
write enable, two buffers that fan it out to 34 loads and the AO32 enable
mux at each D pin, about 195 ps at SS. On the worst path three hold
buffers add 108.6 ps to that. One (``hold15358``) sits on the tvalid
branch itself, and two (``hold15278``, ``hold15279``, 71.5 ps) sit between
the AO32 and the D pin, where they were put for the hold path from
``s_axis_tdata[17]``. The tvalid path shares them there. Without these
buffers the path would have +121.2 ps.

Figures below come from OpenSTA sessions on the netlist and the extracted
parasitics of sign-off's 1.3 runs (``signoff-record-1.3`` and, for 1.2,
``signoff-record-1.2``), one corner a session, with the functional
constraints read after the parasitics as sign-off reads them. They give
sign-off's +12.6 ps at SS and its input paths exactly. The sessions were
interactive queries (``report_checks`` through the named pins, and the
same netlist with placement estimates in place of the parasitics), and
their scripts are not part of the repository.

Where the hold requirement comes from
=====================================

The stream inputs have a minimum input delay of 0 ps, measured from the
mean clock arrival at the registers (sign-off's reference pin), which the
specification's port budget allows at most. At FF the entry registers are
clocked 163 to 173 ps after the clock pin, against 135.1 ps at the reference
register (``u_lane_0.product_q[28]``). That gap of about 33 ps is half real
skew (about 18 ps without derates, since the ingress leaves hang on the
west trunk ``clkbuf_1_0__f_clk``) and half OCV (5% late on the capture
clock and 5% early on the reference). The reference and capture clocks
share the root buffers, but an input delay taken from a reference pin gets
no reconvergence credit. With 8 ps of hold uncertainty and 6 ps of hold
time, a bare path of port buffer and AO32 (about 27 ps at FF) misses by up
to 18.5 ps, and the layout repairs to 15 ps beyond that
(``HOLD_SLACK_MARGIN``). So about 34 ps of delay at FF is needed on the
worst data bit, and tvalid's own paths need none (+30 ps bare). Against
an ideal port clock at 0 ps the need would be the whole capture latency,
about 168 ps. At SS the same registers are clocked 30 ps before the
reference (222.2 against 252.2 ps, about 6 ps of it without derates),
which costs every input path that much setup.

What was inserted is far more. The entry D pins end at +48.2 ps of hold
at FF, with up to 79 ps of hold buffers on a bit (64.8 ps on the worst
one) and 3,155 hold buffers in the macro against 1,744 in release 1.2. The repair runs on
estimated parasitics after the clock tree and after global routing, and
both estimates see the west trunk much slower than it routes. On the
final 1.3 layout with placement estimates, the stage into
``clkbuf_1_0__f_clk`` takes 131.8 ps at FF against 60.3 ps routed, and the
entry registers sit 72 ps behind the reference instead of 33 ps. The worst
entry hold reads +11.8 ps there, just under the margin, and +48.2 ps
routed. The same comparison on the 1.2 layout gives +2.3 and +12.1 ps,
so the estimate error grew from about 10 ps to about 36 ps with the 1.3
tree. The hold buffers are RVT BUFx2 and BUFx4, which are 2.4 to 2.8
times slower at SS than at FF (BUFx4 39.6 ps against 16.2 ps), so each
picosecond of surplus hold at FF costs about 2.5 ps of setup at SS.

History
=======

At first closure (the frozen layout) the worst path was the evaluator's
row-weight multiplier at +29.2 ps, and tvalid to ingress had +68.3 ps. The
drop to +16.4 ps in release 1.2 is a lane's multiply-accumulate into
``u_lane_0.sum_q``, not the ingress. In the 1.2 record run the tvalid paths
still have +65.4 ps, the worst of them with one hold buffer (28 to 41 ps at
SS), and the entry D pins +12.1 ps of hold at FF. The 1.3 logic of this
path is in fact about 19 ps faster than 1.2's (+121.2 against +102.5 ps without hold buffers),
so the whole 52.8 ps loss is the extra hold delay. Behind the ingress
paths the next setup limiter of the 1.3 layout is
``u_lane_0.weighted_partial_q[33]`` at +17.4 ps, so no ingress fix alone
can lift the macro's WNS above that.

.. list-table::
   :header-rows: 1

   * - figure
     - first closure
     - release 1.2
     - release 1.3 (and 1.4)
   * - worst setup at SS, macro
     - +29.2 ps (row weights)
     - +16.4 ps (``u_lane_0.sum_q``)
     - +12.6 ps (tvalid to ingress)
   * - tvalid to ``u_ingress.entry_q``, setup at SS
     - +68.3 ps
     - +65.4 ps
     - +12.6 ps
   * - hold buffers on that path, delay at SS
     - not reported
     - 1, 37.1 ps
     - 3, 108.6 ps
   * - the same path without hold buffers
     - not reported
     - +102.5 ps
     - +121.2 ps
   * - entry D pins, hold at FF (routed)
     - not reported
     - +12.1 ps
     - +48.2 ps
   * - the same with placement estimates
     - not reported
     - +2.3 ps
     - +11.8 ps
   * - entry registers behind the reference, FF
     - not reported
     - 19.2 ps
     - 31.1 ps
   * - hold buffers in the macro
     - not reported
     - 1,744
     - 3,155

Recovery
========

Release 1.4 is metal-only, and its base layers are those of 1.3, so it
keeps +12.6 ps. A metal change could bypass the two D-side buffers on the
five worst endpoints and leave at least about +20 ps of hold at FF, but that puts
``clk`` port paths into an ECO that the plan keeps to one ``pclk`` path,
and the macro would only reach +17.4 ps. We do not recommend it. The
options below need a new layout. Gains are estimates from the figures
above, not measured on a rebuilt layout.

* Repair hold against routed clock delays. A hold pass after detailed
  routing on extracted parasitics, or clock wire parasitics for the
  estimates taken from the routed tree, would insert about 34 ps at FF on
  the worst bit instead of 65 to 79 ps. That is worth about 70 ps at SS on
  the tvalid paths, bringing them back to the 1.2 level (+65 ps or more),
  and the macro to +17.4 ps. It costs flow run time and a late repair on a
  routed database, and it affects every block path, which is likely the
  larger gain.
* Hold delay before the enable mux. With the tdata bits' delay on their
  own branch ahead of the AO32, tvalid's path loses the D-side buffers
  (71.5 ps on the worst path). The tdata paths keep theirs, and the worst
  of them (``s_axis_tdata[10]``, six buffers, 221 ps at SS) is itself at
  +15.9 ps, so this only helps together with the first option.
* Input hold margin. Repairing the stream inputs to 0 ps instead of 15 ps
  would save about 15 ps at FF (about 35 ps at SS). The margin is global,
  so this needs a layout-only tighter minimum input delay with a written
  reason, and it spends the reserve that the margin keeps for the top.
* Clock latency of the entry registers. Moving them about 15 ps earlier
  at FF saves about 2.5 times that in buffer delay at SS but costs about
  1.5 times that in capture time, a net of about 15 ps. The two-lane skew
  is 55.4 ps against 60 ps, so there is little room.
* A plain register at the pins. Registering ``s_axis_tvalid`` and
  ``s_axis_tdata`` without an enable, ahead of the skid buffer, leaves a
  port buffer and a D pin on the input paths (over 200 ps of slack at SS)
  and gives the enable logic a whole cycle. It is an RTL change with one
  more cycle of input latency, a deeper skid buffer to keep TREADY
  registered, about 130 more flops, and new bench and interface text.

Not checked: the timing at the moment of each repair pass (we estimated
the repair's view on the final layout), a rebuilt layout for any option,
the four-lane slice's ingress paths, and the TT corner. The first-closure
database is no longer in the build folder, so its row comes from its run
record.

Release 1.4's record run gives the same path +12.7 ps, since the ECO's
wires add 0.2 fF to a clock leaf net and move the reference arrival by
about 0.1 ps (``runs/eco-1.4.rst``).
