==================
wsg_slice releases
==================

Each release below is of the four-lane macro ``wsg_slice``. The two-lane
macro ``wsg_slice_lanes2`` has reached its RTL freeze and a first full pass
at its frozen outline, and has no release yet; the README gives its status.
Its work left both releases as they were: make rebuilds the 1.0 DEF and the
1.1 layout unchanged, and today's four-lane synthesis is release 1.0's
netlist byte for byte.

Release 1.1
===========

Release 1.1 is commit 54cd18f. It records the figures of run
``signoff-record-1.1`` (commit 63daf8d) for the 1.1 layout in
``runs/signoff.csv``. ``make release`` from a clean checkout of 54cd18f
rebuilt the 1.0 layout (the same DEF as release 1.0), applied the ECO,
built the views of both, and ran both sign-off configurations under the
release bars: SIGNOFF PASS for both, every figure equal to the record, and
the own scripts and view checks passed on both layouts (run
``signoff-release-1.1``, record ``runs/signoff-release-1.1.rst``).

The change
----------

From release 1.1, ``apb_pslverr`` is 1 only in a cycle where ``apb_pready``
is 1, in every cycle, the APB reset included (*wsg_slice interface*, APB
port). At 1.0 it could stay 1 for one ``pclk`` cycle with PREADY 0, where
the synchronized ``presetn`` takes effect just as a transfer's error is
registered. Nothing else at the ports changes.

The change is made as an ECO on the routed 1.0 layout, so the placed and
routed slice stays as it was signed off. The frozen design is not edited:
``make`` rebuilds the 1.0 layout with the same DEF as release 1.0, and the
RTL and bench changes are patches in ``eco/`` that make applies to a copy of
the sources. ``eco/pslverr.tcl`` finds the PSLVERR register, the port and
the synchronized APB reset by query, places one OR2 in place of fill next to
the pin, and routes only the three nets whose pins changed.

ECO figures
-----------

From run ``signoff-record-1.1`` (``runs/eco-pslverr.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
   * - cells added, removed, moved, resized
     - 1, 0, 0, 0 (fill not counted: one DECAPx6 out, two fill cells in)
   * - nets rerouted
     - 3
   * - ports, pins, pin order, outline, clock tree, placement
     - as at 1.0 (sign-off ``frozen``)
   * - worst setup at SS, ``func`` and ``shift``
     - +18.0 ps and +454.8 ps, as at 1.0
   * - worst hold at FF, ``func`` and ``shift``
     - +11.1 ps and +11.1 ps, as at 1.0
   * - ``apb_pslverr`` setup at SS, ``func``
     - +5,684.4 ps (1.0: +5,814.7 ps)
   * - DRC, LVS
     - 0 judged markers, LVS clean, as at 1.0
   * - equivalence of the ECO's netlist
     - equivalent to the patched RTL; not equivalent to the 1.0 RTL

Power (109.7 mW), static drop (0.91%), cell area (+0.09 um2) and every bench
figure are those of 1.0.

Views
-----

The hand-off views of 1.1 come from the ECO's database (``make
eco-views``), and ``views/`` holds the LEF and Liberty of 1.1. The LEF is
the same file as at 1.0; the Liberty arcs that moved are those from
``pclk`` to ``apb_pslverr`` and ``apb_pready`` (integration notes, Changes
from release 1.0).

Sign-off configurations
-----------------------

``signoff/wsg_slice.toml`` judges the 1.0 layout and
``signoff/wsg_slice_eco.toml`` the 1.1 layout; both include the same locked
limits and common settings. The ECO configuration adds a ``[frozen]`` table
with the 1.0 routed DEF as its start, goals on the cells added, removed,
moved and resized and on the nets rerouted, the views of 1.1 as rebuilt
files, and a fault that puts the 1.0 RTL back and must fail the bench.
Equivalence and the RTL comparison run against the patched RTL.

Open points
-----------

- LANES = 2 is not supported by the RTL.
- Eight mutants are argued equivalent within the specification's
  conditions, not proved (README, Open points).
- The Liberty models leave out the reset pins' bounds, and there is no
  model of scan shift (integration notes, Timing models).
- DRC windows: 269 of the 368 windows judged on the 1.1 layout
  after the default draw and seeds 1 to 26, with no marker; 99 not, 57 of
  them over the SRAMs without a cell (``runs/drc-windows.rst``).
- The PSLVERR reset test infers the cycle of the error rather than observing
  it, and sweeps ``presetn`` only in whole ``pclk`` cycles (README, Open
  points).
- The ECO configuration plants only its own fault; the 1.0 configuration's
  seven faults of the bench's latency checks run on the 1.0 sources only.

Release 1.0
===========

Release 1.0 is commit eef9c4c. It holds the RTL, constraints, scripts and
layout of commit 79bcb63, whose sign-off run ``signoff-record`` wrote
``runs/signoff.csv``, together with that record and the documents that
describe it. ``make release`` from a clean checkout of eef9c4c rebuilt the
layout from RTL to GDS, built the hand-off views, and ran the sign-off
command under its release bars and the project's own scripts and view
checks. The command gave SIGNOFF PASS with every figure equal to the
record, and every own script passed (run ``signoff-release``, record
``runs/signoff-release.rst``).

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, 15 modules, LANES = 4
     - ``rtl/``
   * - testbench (eleven runs), reference model, SRAM and clock-gate models
     - ``tb/``, ``model/``
   * - constraints for ``func`` and ``shift``, and the layout's own
     - ``constraints/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and view scripts
     - ``flow/``, ``tools/``
   * - LEF and Liberty at SS and FF, generated
     - ``views/``
   * - GDS, netlist, SPEF and plain SDC for each mode and corner, built by
       ``make views``
     - ``build/flow/base/views/``
   * - specification, interface, integration notes, design review
     - ``doc/``

Figures that changed since the first pass
-----------------------------------------

The first pass signed off the layout of commit 7865905 with a later
testbench (run ``signoff-final``). Release 1.0 rebuilds the same layout,
netlist for netlist, and judges it with its own commit's testbench, limits
and scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - release 1.0
     - why it moved
   * - power, SS
     - 85.5 mW on the stress mix
     - 109.7 mW with 0.7 mW added to each SRAM (SRAMs 76.6 mW); 97.8 mW from the Liberty alone (SRAMs 64.7 mW)
     - the sustained run gives the activity, and sign-off adds 0.7 mW to
       each SRAM
   * - static drop, worst rail
     - 0.76% (4.8 mV)
     - 0.88% on VDD (5.55 mV) and 0.91% on VSS (5.74 mV) with 0.7 mW added to each SRAM
     - the 0.7 mW per SRAM and the sustained activity
   * - clk skew at FF
     - 27.5 ps
     - 30.1 ps
     - each corner now reads its own copy of the parasitics
   * - FF arrival spread, stall, broadcast in and out
     - 213, 189 and 288 ps
     - 222, 197 and 299 ps
     - the same
   * - SRAM clock lead window
     - 15 to 25 ps planned, not met
     - banks at least 3 ps and the table at least -25 ps at FF, all at
       most 35 ps at SS, met
     - derived from the routed margins
   * - cycles a visibility
     - 32.00 outside stalls on the stress mix
     - 32.00 outside stalls, 42.56 overall on the sustained run
     - the sustained run is new
   * - mutants caught, all and control (default draw)
     - 93% and 85%
     - 97% and 85%
     - new reset, hazard and counter tests
   * - cell ceiling in the locked limits
     - 160,000
     - 100,000
     - the limits now take twice the corrected plan of 50,000

Setup (+18.0 ps at SS), hold, utilization, cell counts and DRC are the same
as in the first pass.

Open points
-----------

- LANES = 2 is not supported by the RTL, which stops elaboration for any
  value but 4.
- ``apb_pslverr`` can be 1 with PREADY 0 in the cycle where ``presetn``
  takes effect. This is specified and not changed at this release.
- Eight mutants are argued equivalent within the specification's
  conditions, not proved (README, Open points).
- The Liberty models leave out the reset pins' bounds, and there is no
  model of scan shift (integration notes, Timing models).
- DRC is judged on three draws of a fifth of the die's windows each.
