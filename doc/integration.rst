===========================
wsg_slice integration notes
===========================

``wsg_slice`` is one flat hard macro in ASAP7, and the chip carries 32 copies.
Each takes visibilities from its sorter at the west edge, sends drained layers
east to the tile combiner, and is loaded and read by software over APB. The
behaviour at its ports is given in *wsg_slice interface*, and the design
behind it in *wsg_slice specification*.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the full layout, the SRAM macros merged in
   * - LEF
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M9
   * - Liberty, SS
     - 0.63 V, 100 C, for setup at the chip
   * - Liberty, FF
     - for hold at the chip
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed slice, for flat timing at the chip
   * - SDC
     - the slice's constraints, modes ``func`` and ``shift``

The repository's Makefile builds all six from a clean checkout. The
Liberty views are written one corner at a time and without driving cells on
the ports, so the chip's drivers are timed at the chip. Both Liberty
views rest on an SRAM model that has only a typical view, so their arcs
through the SRAMs carry sign-off's 10% derate. There is no typical-corner
Liberty.

For simulation at the chip, use the SRAM model that the repository keeps for
``fakeram_256x64``. The kit's model ORs each write into the old word, so
the slice's clears and sums would go wrong.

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

Power
=====

Each slice has its supply pins on M9, and the chip must connect its grid to
all M9 straps of the slice, since sign-off feeds the slice's grid over all of
them.

The SRAMs dominate what is known so far. The macro's Liberty charges
1.345 pJ on each clock edge, so a grid bank draws about 3.9 mW whenever its
clock runs, leakage included. With the kernel table gated to about 0.7 mW,
the sixteen banks and the table come to about 63.5 mW a slice, about 100 mA
at 0.63 V, and about 2 W for 32 slices. These figures rest on a typical-only
model and are estimates. The logic's share comes from the workload run's
activity.

The slice holds its static drop, from its M9 pins down to each cell and
SRAM pin, within 3% of the supply on each rail (18.9 mV at SS). Drops in a
hierarchy add, so the chip's grid, from its bumps down to the slice's M9
pins, must stay within the chip's total limit less those 3%.

Measured figures
================

The figures in these notes are the specification's budgets and estimates,
apart from the outline and pin places, which are those of the frozen
floorplan. Measured figures (cell count and area, clock latency and skew,
port timing, power, static drop and chain lengths) stand in the README, each
with the run that made it.
