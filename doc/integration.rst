===========================
wsg_slice integration notes
===========================

``wsg_slice`` is one flat hard macro in ASAP7, and the chip carries 32 copies.
Each takes visibilities from its sorter at the west edge, sends drained layers
east to the tile combiner, and is loaded and read by software over APB. The
behaviour at its ports is given in *wsg_slice interface*, and the design
behind it in *wsg_slice specification*.

A drain's first beat leaves 9 cycles after the drain starts, at both lane
counts, where the requirements allow 6 (*wsg_slice interface*, section
Window, retire and drain). A tile combiner that schedules on the first beat
must allow for 9 cycles.

Views
=====

The repository builds release 1.4 of both macros (see Release 1.4 below)
and release 1.3, from whose layouts the 1.4 ECO starts. ``make eco-views``
builds every view of release 1.4 of ``wsg_slice`` into
``build/flow/base/views-eco/``, and ``make lanes2-eco-views`` those of
``wsg_slice_lanes2`` into ``build/flow/lanes2/views-eco/``. The LEF and the
two Liberty models of each are also committed under ``views/``, and
sign-off checks that they equal the ones that make builds. The GDS, netlist,
SPEF and SDC are built only. ``make views`` and ``make lanes2-views`` build
release 1.3's views into ``build/flow/base/views/`` and
``build/flow/lanes2/views/``, and its Liberty models are kept in
``views/released/``. Releases 1.1 and 1.2 are no longer built here.
*wsg_slice releases* says how each is rebuilt from its own commit.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and mode
     - contents
   * - GDS
     - ``wsg_slice.gds``
     - all
     - the full layout, the SRAM macros merged in
   * - LEF
     - ``wsg_slice.lef``
     - all
     - 224.262 x 150.120 um, signal pins on M4 (west and east) and M5
       (north), 20 ``VDD`` and 21 ``VSS`` straps on M9, obstructions over
       the whole die on M1 to M9
   * - Liberty
     - ``wsg_slice_ss.lib``
     - SS (0.63 V, 100 C), ``func``
     - one cell, for setup and hold at SS
   * - Liberty
     - ``wsg_slice_ff.lib``
     - FF (0.77 V, 0 C), ``func``
     - one cell, for hold at FF
   * - netlist
     - ``wsg_slice.v``
     - all
     - the routed netlist with the scan chains stitched, without fill and
       tap cells
   * - SPEF
     - ``wsg_slice.spef``
     - SS and FF
     - the routed slice's parasitics, extracted as sign-off extracts them
   * - SDC
     - ``wsg_slice_func_ss.sdc``, ``wsg_slice_func_ff.sdc``,
       ``wsg_slice_shift_ss.sdc``, ``wsg_slice_shift_ff.sdc``
     - one file for each mode and corner
     - plain constraints with every budget as a number

ASAP7 has a single set of extraction rules, so one SPEF serves both the
slow corner (maximum RC) and the fast one (minimum RC). There is no typical
Liberty and no timing model of scan shift. Shift timing at the chip uses
the netlist, the SPEF and the shift SDC.

Constraints
===========

The slice's port budgets count from the mean clock arrival at its port
registers. The hand-off SDC writes each budget as a plain number against
the clock edge at the slice's own ``clk`` or ``pclk`` pin. Each file adds
the clock arrival at one reference register, the port register nearest the
mean, to every input delay and subtracts it from every output delay. The
late arrival is used for ``-max`` delays and the early one for ``-min``
delays, both with the 5% OCV derates. The header of each file names its
reference registers and their arrivals. The arrivals change with the
corner, so each mode has one file for each corner, and each file goes with
the Liberty model of the same corner. On the layout of commit 7865905, that
of releases 1.0 and 1.1, the arrivals were:

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - SS late
     - SS early
     - FF late
     - FF early
   * - ``clk``
     - ``func``
     - 225.75 ps
     - 192.53 ps
     - 134.04 ps
     - 114.61 ps
   * - ``clk``
     - ``shift``
     - 227.55 ps
     - 193.58 ps
     - 135.44 ps
     - 116.62 ps
   * - ``pclk``
     - both
     - 83.81 ps
     - 69.30 ps
     - 48.94 ps
     - 41.10 ps

For example, on that layout the 320 ps input budget of ``s_axis_tvalid``
read ``set_input_delay 545.7521 -max`` in ``wsg_slice_func_ss.sdc``, and the
320 ps output budget of ``s_axis_tready`` read ``set_output_delay 94.2479
-max``. The driving cells and loads are the slice's own (a
``BUFx4_ASAP7_75t_R`` on every input, 3 fF on each output and 6 fF on the
drain outputs). When the netlist and SPEF are timed flat with a plain file,
every port gets the same setup and hold slack as with the slice's own
constraints, within 0.001 ps.

Neither the Liberty libraries of the kit nor the slice's SDC set a fanout
limit, so the flow's repair was held only to the libraries' slew and
capacitance limits (0.32 ns and 23.04 fF at SS). The routed slice has
60,278 signal and clock nets, of which 57,620 have at most 8 loads and the
largest 64 (buffered select and enable nets inside the lanes), and sign-off
finds its worst slew at 0.219 ns at SS. Every port meets one buffer inside
the slice, so the chip's constraints need no fanout limit for the slice's
pins. A fanout limit that the chip's flow sets for its own logic would be
checked on the slice's Liberty model as on one cell and does not reach
inside it.

Timing models
=============

Each Liberty model holds one cell, ``wsg_slice``, in mode ``func``, so
``scan_mode`` and ``scan_en`` must be 0. Each corner is written in a
session of its own, from that corner's libraries and sign-off's
parasitics. The driving cells on the inputs are left out, so the chip's own
drivers are timed at the chip. The arcs are tables over input transition
and load, and they hold the slice's clock insertion delay. The
clock-to-output arcs carry no OCV derate, so the chip must apply its own 5%
cell derate to the slice as to any other cell. The setup and hold arcs
already contain the slice's derates.

``scripts/check_views.sh`` times each model with the SDC of its corner and
compares every port's setup and hold slack with flat timing of the routed
netlist on the SPEF. It fails where a port differs by more than 1 ps or by
1% of its clock period, whichever is larger (7.09 ps on ``clk``). On the
layout of commit 7865905 the largest differences were these:

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``s_axis_*``
     - -1.1 to +0.9 ps
     - -6.7 to +1.4 ps
     - -1.0 to +0.8 ps
     - -1.4 to +1.1 ps
   * - ``m_drain_*``
     - -1.6 to -1.3 ps
     - +0.6 to +0.9 ps
     - -1.4 to -1.2 ps
     - +0.6 to +0.7 ps
   * - ``apb_*``
     - -0.7 to +0.3 ps
     - -0.4 to +0.3 ps
     - -0.6 to +0.2 ps
     - -0.3 to +0.2 ps
   * - ``scan_in``, ``scan_out``
     - -5.3 to +0.5 ps
     - -0.9 to +4.3 ps
     - -3.2 to +0.7 ps
     - -0.9 to +2.7 ps

The models do not cover the reset pins. The slice's constraints bound each
reset pin by one period from the pin to the first stage of its
synchronizer, with the clock latency ignored, and a Liberty check arc can't
leave the latency out. The models therefore give ``rst_n`` 168 ps more
setup slack than flat timing at SS (105 ps more at FF), and ``presetn``
64 ps more (39 ps at FF). At the chip, either time the reset pins on the
netlist or subtract these figures from their slack.

Changes from release 1.0
------------------------

Release 1.1 gated ``apb_pslverr`` with the synchronized APB reset, so that
PSLVERR is never 1 while PREADY is 0. It was made as an ECO on the 1.0
layout, which added one OR2 next to the pin and rerouted three nets, so only
the APB output arcs moved. The LEF is the same file as at 1.0. Between the
Liberty models of the two releases, with the first table entry of each
arc:

.. list-table::
   :header-rows: 1

   * - arc
     - SS, 1.0
     - SS, 1.1
     - FF, 1.0
     - FF, 1.1
   * - ``pclk`` to ``apb_pslverr``, rise / fall
     - 211.5 / 207.5 ps
     - 335.7 / 336.5 ps
     - 106.9 / 106.8 ps
     - 169.6 / 168.3 ps
   * - ``pclk`` to ``apb_pready``, rise / fall
     - 305.0 / 316.1 ps
     - 306.8 / 318.4 ps
     - 155.6 / 158.2 ps
     - 156.5 / 159.2 ps
   * - ``pclk`` minimum period
     - 971.0 ps
     - 970.0 ps
     - 
     - 

At 1.1 the PSLVERR arc runs from the reset synchronizer through the gate,
and PREADY's reset net drives one more pin. No other arc moved by more than
0.5 ps, and the area grew by 0.087 um2 (20,020.818 um2). With the 4 ns
output budget of the APB outputs at a 10 ns ``pclk``, ``apb_pslverr`` kept
5.68 ns of setup slack at SS in ``func`` (5.81 ns at 1.0), and its hold
slack at FF grew from 56.6 to 68.4 ps (run ``signoff-record-1.1``). From
release 1.3 the gate is part of the four-lane RTL, and the layout is built
anew (see Release 1.3).

Simulation models
=================

The RTL instantiates ``fakeram_256x64`` for the 17 SRAMs and
``ICGx2_ASAP7_75t_R`` for the clock gates, and the netlist keeps both. For
simulation at the chip, use the repository's models
``tb/models/fakeram_256x64.sv`` and ``tb/models/ICGx2_ASAP7_75t_R.sv``. The
kit's SRAM model ORs each write into the old word, so with it the slice's
clears and saturating sums would go wrong. Sign-off's own simulations use
the same SRAM model.

Outline and pins
================

The core is a 3:2 rectangle with the long side east-west, frozen at RTL
freeze from the placed area at 62% utilization, and the die adds 1.08 um on
each side for the pins. The core is 222.10 x 147.96 um and the die
224.26 x 150.12 um. Positions below are die coordinates from the south-west
corner. Signals use M1 to M7 and the slice's grid uses M8 and M9, so the chip
can route nothing over the slice.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - place
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[127:0]``
     - west, M4
     - y = 2 to 63 um, below the kernel table
   * - ``m_drain_valid``, ``m_drain_last``, ``m_drain_layer[8:0]``, ``m_drain_data[255:0]``
     - east, M4
     - y = 44 to 97 um, between the bank rows
   * - ``clk``, ``rst_n``
     - north, M5
     - x = 88 to 96 um, over the mouth of lane 1's channel
   * - ``pclk``, ``presetn``, ``apb_*``
     - north, M5
     - x = 2 to 18 um
   * - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north, M5
     - x = 214 to 223 um
   * - ``VDD``, ``VSS``
     - M9
     - straps across the block

The sorter abuts the west edge, so its pins should face the slice's west pins
in the same order. The tile combiner is farther east, and the drain bus
crosses the space between them in the chip's routing.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - relation
   * - ``clk``
     - 709 ps (1.41 GHz)
     - 5 ns (200 MHz)
     - shared with the sorter and the tile combiner
   * - ``pclk``
     - 10 ns (100 MHz)
     - 5 ns (200 MHz)
     - asynchronous to ``clk``

The slice resynchronizes everything that crosses between ``clk`` and
``pclk``, so the chip may supply them from unrelated sources. The west and
east stream ports are synchronous to ``clk``, and the chip's clock tree must
balance the slice's ``clk`` pin against the sorter's and the combiner's
registers. The slice's insertion delay is part of the Liberty arcs, and the
README gives its measured value. In ``shift`` both clocks run at 200 MHz.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and may be asserted and released at any time, because the slice
synchronizes both edges of each in the domain that it resets. Each may be asserted
alone. The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``pclk``
cycles for ``presetn``, with the clock running, since the slice's registers
reset synchronously.

After ``rst_n`` the slice clears its grid banks for 256 cycles with
``s_axis_tready`` low, and STATUS.CORE_RESET reads 1 until the clear is done.
The kernel table is not cleared by any reset and holds arbitrary data at power
up. Software must load it in load mode before the first visibility, and
again after any scan test, since scan shift also clocks the SRAMs.

Port budgets
============

The slice's budgets count from the mean ``clk`` (or ``pclk``) arrival at its
port registers. What is left of each period belongs to the neighbour and the
chip's wiring between them.

.. list-table::
   :header-rows: 1

   * - ports
     - slice's constraint
     - what the neighbour and the chip must meet
   * - ``s_axis_tvalid``, ``s_axis_tdata`` in
     - input delay 320 ps at most
     - the sorter's data reaches the pin within 320 ps of the clock at the slice, and does not change before that clock (minimum delay 0)
   * - ``s_axis_tready`` out
     - output delay 320 ps
     - the sorter captures TREADY within 320 ps of the pin, its setup and the skew between the two included
   * - ``m_drain_*`` out
     - output delay 355 ps
     - the wire to the tile combiner, its repeaters, its setup and the skew fit in 355 ps
   * - ``apb_*`` in and out
     - 4 ns each way at 10 ns
     - the APB bridge and the wires fit in 4 ns each way

The slice's constraints drive each input from ``BUFx4_ASAP7_75t_R`` and load
each output with 3 fF, the drain outputs with 6 fF. The chip must keep to
those, which means a neighbour's first cell, or a repeater, within about 12 um
of each output pin and 30 um of each drain output, and no driver weaker than
a BUFx4 on an input. The sorter's share of the west ports
is short, 320 ps for its clock to output and the wire, which is why it abuts
the slice.

Scan
====

The slice has full scan in 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``, shifted at 200 MHz with ``scan_mode`` and ``scan_en``
both 1. Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``pclk`` flops, so
each chain shifts on one clock, and each scan port is timed on its chain's
clock. ``scan_en`` is also the test enable of the slice's clock gates. In
``scan_mode`` both internal resets are held inactive, so the reset pins have
no effect during test. ``scan_mode`` and ``scan_en`` must be 0 in functional
operation. The scan flops have only an inverting output, so a chain may invert
from input to output. The chain lengths and order come from the stitched
netlist.

Power and static drop
=====================

The slice has its supply pins on M9. The chip must connect its grid to all
of the slice's M9 straps, because sign-off feeds the slice over all of them.
In run signoff-record, on the layout of releases 1.0 and 1.1, the static
drop at SS, from those straps down to every cell and SRAM pin, was 0.88% on
``VDD`` (5.55 mV) and 0.91% on ``VSS`` (5.74 mV). It takes the sustained
run's activity and adds 0.7 mW to each SRAM, so that every grid bank draws
at least 3 mW and the kernel table at least 1 mW. Drops in a hierarchy add.
To keep within 3% per rail, the chip's grid may therefore take at most 2.12%
of the supply on ``VDD`` (13.4 mV at 0.63 V) and 2.09% on ``VSS`` (13.2 mV),
from its bumps to the slice's M9 straps.

The SRAM macro has only a typical view. Sign-off times the SRAMs at SS and
FF from that view with a 10% derate, and takes their power from it. The
slice's power on the sustained run at SS (109.7 mW in run signoff-record,
76.6 mW of it in the SRAMs with the 0.7 mW each added, or 97.8 mW and
64.7 mW from the Liberty alone) and the static drop above are therefore
estimates. No path from a
port or to a port passes through an SRAM, so the Liberty models' arcs do
not depend on the SRAM's view. The slice's internal timing, which sign-off
passed, does.

Measured figures
================

The figures in these notes are the specification's budgets and estimates,
apart from the outline and pin places, which are those of the frozen
floorplan. Measured figures (cell count and area, clock latency and skew,
port timing, power, static drop and chain lengths) stand in the README, each
with the run that made it.

Two-lane slice
==============

``wsg_slice_lanes2`` is the second macro, for chips that need half the
gridding rate in less area. It has the same port names, widths and order,
the same clocks, modes, resets and scan ports, the same port budgets and
drain format, and the same PSLVERR behaviour, so everything above holds
for it except what this section gives. Its behaviour at the ports is in
*wsg_slice interface*, section Two-lane slice.

.. list-table::
   :header-rows: 1

   * - item
     - ``wsg_slice``
     - ``wsg_slice_lanes2``
   * - cycles a visibility, outside stalls
     - 32
     - 64
   * - ID register
     - 0x57534704
     - 0x57534702
   * - die
     - 224.26 x 150.12 um
     - 211.734 x 141.750 um (30,013 um²)
   * - views under ``views/``
     - ``wsg_slice.lef``, ``wsg_slice_ss.lib``, ``wsg_slice_ff.lib``
     - ``wsg_slice_lanes2.lef``, ``wsg_slice_lanes2_ss.lib``,
       ``wsg_slice_lanes2_ff.lib``
   * - make target for all views
     - ``make views`` (into ``build/flow/base/views/``)
     - ``make lanes2-views`` (into ``build/flow/lanes2/views/``)

Software tells the two apart by the ID register's low byte, the lane count.
A visibility takes twice as many cycles, so CYC_ACTIVE grows by 64 for each
gridded visibility and the sorter sees TREADY high half as often under
sustained load. STALL_HAZARD stays 0, since a slot's reads are 33 cycles
apart.

The pins sit in other places, because the two-lane slice has no west column
of banks and its kernel table stands at the west edge of the central band:

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - place
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[127:0]``
     - west
     - 31 pins on M4 at y = 43 to 56 um, below the kernel table, and 99 on
       M6 at y = 56 to 98 um, over the table
   * - ``m_drain_valid``, ``m_drain_last``, ``m_drain_layer[8:0]``, ``m_drain_data[255:0]``
     - east, M4
     - y = 44 to 98 um, between the bank rows
   * - ``clk``, ``rst_n``
     - north, M5
     - x = 119 um, over the mouth of stripe 2's channel
   * - ``pclk``, ``presetn``, ``apb_*``
     - north, M5
     - x = 18 to 32 um, over stripe 0's channel
   * - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north, M5
     - x = 196 to 211 um, over the east column
   * - ``VDD``, ``VSS``
     - M9
     - straps across the block

The stream pins over the table are on M6, since the table blocks M1 to M4,
so the sorter's west pins meet them on M6 there. Each input's first buffer
sits at its pin, east of the table for those 99 pins, which keeps the
Liberty models within 2.2 ps of the block's own timing at both corners.
The hand-off SDC files carry the two-lane slice's own clock arrivals in
their headers, at release 1.2 for example 227.75 ps (late) and 193.03 ps
(early) at SS at the ``clk`` reference register. The chip's tree balances
to those arrivals as for the four-lane slice. Its measured power, drop,
latency and port slack are in the README.

Release 1.4
===========

Release 1.4 of both macros ends an APB transfer to an unmapped address with
PSLVERR 1. Every transfer, read or write, to a word outside 0x000 to 0x024
and 0x040 to 0x060 still takes one wait state, returns PRDATA 0 and has no
effect, but now ends with PSLVERR 1 together with PREADY, so that the
interconnect can pass a decode error to software (*wsg_slice interface*,
section Unmapped addresses). Releases 1.0 to 1.3 answered it with PSLVERR 0.
Mapped addresses answer as before, and PSLVERR is still 1 only together
with PREADY, across an APB reset too.

The change was made in metal on the routed 1.3 layouts, with the 1.3 spare
cells, and leaves the base layers as they were. Nothing else that the chip
sees changes: the footprint, pins, ports, clocks, modes, constraints, port
budgets, latencies, throughput and power are those of release 1.3, and the
LEF of each macro is byte for byte the 1.3 LEF. The Liberty models are
written again from the ECO layouts, whose extracted parasitics differ from
1.3's on the changed nets and their neighbours, so their tables differ in
points and values and a chip built with 1.3's models should take 1.4's.
Each is held to flat timing of its own layout by the project's view check
(record ``signoff-record-1.4``). Shapes changed on M1 to M6 and V1 to V5
only, and none on M7 to M9.

Spare cells used and left
-------------------------

The decode and the AND-OR took 13 spare cells of four groups in each macro.
These cells now carry logic and must not be reused:

.. list-table::
   :header-rows: 1

   * - macro
     - groups used
     - cells used in each group
     - left in those groups
   * - ``wsg_slice``
     - ``spare_35``, ``spare_14``, ``spare_53``, ``spare_2``
     - all of inverter, NAND2, NOR2 and AO22 in ``spare_35`` and
       ``spare_14``, NAND2, NOR2 and AO22 in ``spare_53``, NAND2 and NOR2 in
       ``spare_2``
     - every buffer and flop, the inverter of ``spare_53``, the inverter and
       AO22 of ``spare_2``
   * - ``wsg_slice_lanes2``
     - ``spare_2``, ``spare_38``, ``spare_13``, ``spare_11``
     - all of inverter, NAND2, NOR2 and AO22 in ``spare_2`` and
       ``spare_38``, NAND2, NOR2 and AO22 in ``spare_13``, NAND2 and NOR2 in
       ``spare_11``
     - every buffer and flop, the inverter of ``spare_13``, the inverter and
       AO22 of ``spare_11``

Every other group is whole: 68 of 72 at four lanes and 56 of 60 at two. The
nearest whole groups to the APB unit are ``spare_33`` (64 um from the
PSLVERR register) at four lanes and ``spare_26`` (64 um) at two, so a later
change in the APB unit will need longer wires than this one did. The
record ``runs/eco-1.4.rst`` gives every cell used, its place and its nets.

Release 1.3
===========

Release 1.3 of both macros clocks each of the sixteen grid banks through a
clock gate of its own, which is open only in the cycles in which the bank
can be accessed, to take out the power that idle banks burned. Each layout
also holds spare cells for later metal-only changes. The four-lane slice now
carries release 1.1's PSLVERR gate in its RTL, as the two-lane slice already
did, so neither macro is built with an ECO. In both netlists
``apb_pslverr`` is the registered PSLVERR ANDed with the synchronized APB
reset, and the pin behaves as at releases 1.1 and 1.2.

Footprint and pins
------------------

The LEF footprint (SIZE) and every pin, with its layers and rectangles, are
those of release 1.1 for ``wsg_slice`` and release 1.2 for
``wsg_slice_lanes2``. The project's check ``lef_footprint``, which
``make signoff`` and ``make release`` run, holds each built LEF to the
released one kept in ``views/released/``. It compares the macro name, SIZE,
the pin set, each pin's direction and use, and each port's layers and
rectangles, the ``VDD`` and ``VSS`` straps included, exact to the file's
digits. Obstructions are not compared. A chip floorplan made for 1.1 or 1.2
therefore takes 1.3 without change, the connections to the M9 straps
included.

The clocks, modes, constraints, port budgets, latencies and throughput are
unchanged, and so are the resets, the scan ports and the registers, the
value of the ID register included.

Port timing and power
---------------------

Both layouts are built anew, so the port timing in the Liberty models and
the power move. The clock tree is built again with the bank gates on early
branches, each driving its SRAM's clock pin through a buffer beside the pin
(``sram_gated_buffer_<n>``), and the clock arrivals at the port registers
change with it. The 1.3 hand-off SDC files give the new reference
arrivals in their headers and must be used with the 1.3 Liberty models.

The table compares the SS models by the first table entry of each arc (the
smallest transition and load) and the larger of rise and fall. The two
worst-case rows cover the stream and drain ports on ``clk``.
The power is sign-off's figure on the sustained run at SS, with the margin
that sign-off adds to each SRAM and, in parentheses, from the Liberty alone.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wsg_slice`` 1.1
     - ``wsg_slice`` 1.3
     - ``wsg_slice_lanes2`` 1.2
     - ``wsg_slice_lanes2`` 1.3
   * - ``pclk`` to ``apb_pslverr``, rise / fall
     - 335.7 / 336.5 ps
     - 280.5 / 292.2 ps
     - 468.9 / 480.8 ps
     - 609.4 / 634.4 ps
   * - worst input setup
     - 81.1 ps (``s_axis_tvalid``)
     - 72.2 ps (``s_axis_tvalid``)
     - 95.7 ps (``s_axis_tvalid``)
     - 103.8 ps (``s_axis_tvalid``)
   * - worst output clock-to-Q
     - 338.7 ps (``m_drain_data[123]``)
     - 341.1 ps (``m_drain_valid``)
     - 383.1 ps (``s_axis_tready``)
     - 406.8 ps (``s_axis_tready``)
   * - power on the sustained run (sign-off, SS)
     - 110.2 mW (98.3 mW)
     - 101.6 mW (89.7 mW)
     - 101.9 mW (88.3 mW)
     - 81.1 mW (60.7 mW)

The 1.1 and 1.2 figures come from the Liberty models in ``views/`` at
release 1.2 and from run ``signoff-record-1.2``, whose testbench 1.3 keeps.
Sign-off still adds 0.7 mW to each SRAM at four lanes, and at two lanes
it adds 1.2 mW from release 1.3 (0.8 mW at 1.2), so that a gated bank still
counts at least 3 mW for the static drop. The two releases therefore
compare best on the Liberty figures. Like every power figure here, these
rest on the SRAM's typical view and are estimates. The static drop is
measured again on each 1.3 layout, and the chip's share of the 3% (section
Power and static drop) follows from that run.

In the netlist each bank's gate is ``u_lane_N.u_bank_B.g_gate.u_gate.u_icg``
(an ICGx2 whose test enable is ``scan_en``), with its enable register
``u_lane_N.u_bank_B.g_gate.open_q``. At two lanes banks 4 to 7 of a lane
stand under ``g_second_slot`` (``u_lane_N.g_second_slot.u_bank_B``). In
shift ``scan_en`` opens every gate. As before, scan shift clocks every SRAM,
and the kernel table must be loaded again after a scan test.

Spare cells
-----------

The flow places groups of spare cells in each 1.3 layout, seven cells to a
group, named by the group's number G (from 0):

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - connections
   * - ``spare_<G>_inv``
     - ``INVx1_ASAP7_75t_R``
     - input tied low, output open
   * - ``spare_<G>_nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - inputs tied low, output open
   * - ``spare_<G>_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - inputs tied low, output open
   * - ``spare_<G>_ao22``
     - ``AO22x1_ASAP7_75t_R``
     - inputs tied low, output open
   * - ``spare_<G>_buf``
     - ``BUFx2_ASAP7_75t_R``
     - input tied low, output open
   * - ``spare_<G>_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - clock on ``clk``, scan enable on ``scan_en``, D tied low, in a
       ``clk`` scan chain
   * - ``spare_<G>_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - drives the group's tie net ``spare_<G>_low``

``wsg_slice`` has 72 groups (504 cells) and ``wsg_slice_lanes2`` 60 groups
(420 cells), spread over the lane bands, the channels and the columns. An
ECO script finds a kind of cell by the name pattern ``spare_*_<kind>`` (for
example ``spare_*_nand2`` for every spare NAND2) and takes the group
nearest the net to be changed. It then moves the cell's inputs from the tie
net to their new signals and connects its output. A multiplexer, which the
kit lacks, is made from the AO22 and the inverter of one group. Every cell
but the flop is kept from optimization.

The spare flop takes ``clk`` and sits in one of the ``clk`` scan chains with
its D input tied, because a flop with every input tied would be an
unclocked register. The ``clk`` chains hold the spare flops as well, and
their lengths come from the stitched netlist as before.
