==================
wsg_slice releases
==================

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
