==================
wsg_slice releases
==================

Releases 1.0 and 1.1 are of the four-lane macro ``wsg_slice``, release
1.2 adds the two-lane macro ``wsg_slice_lanes2``, release 1.3 gates the
bank clocks of both, and release 1.4 is a metal-only ECO on both 1.3
layouts. The four-lane RTL holds release 1.1's PSLVERR gate itself, so
later commits no longer build the 1.0 layout or the ECO on it. Main builds
release 1.3 of both macros, from whose layouts the 1.4 ECO starts, and
release 1.4. Earlier releases are rebuilt from their own commits, as their
sections below show, and their run records stay in ``runs/``.

Every rebuild starts from a fresh clone checked out at the release commit,
with the locked originals beside it as for any sign-off run. ``make
release`` then builds the layouts and views of that commit and runs its
sign-off configurations under the release bars, followed by the project's
own scripts and view checks. The runs' figures must lie within the record
that the commit holds in ``runs/signoff.csv``.

Release 1.4
===========

Release 1.4 is commit 912bd1e. It ships both macros with one change
of behaviour: an APB transfer to an unmapped address ends with PSLVERR 1
(*wsg_slice interface*, section Unmapped addresses). The base layers of the
1.3 macros are taken as committed to masks, so the change is a metal-only
ECO on the routed 1.3 databases, made with 13 spare cells of four groups in
each macro and routed on M1 to M6 (``runs/eco-1.4.rst``). Footprint, pins,
LEF, ports, clocks, modes, constraints, budgets, latencies, throughput and
power are those of release 1.3. The RTL and bench changes are patches in
``eco/`` that make applies to a copy of the sources, and ``rtl/`` and
``tb/`` are those of release 1.3.

Run ``signoff-record-1.4`` recorded both ECO configurations with SIGNOFF
PASS (31 checks each, ``runs/signoff-record-1.4.rst``): 0 cells added,
removed, moved or resized, 31 nets rerouted, no shape changed on M7 to M9
or V6 to V8, and the patched bench passing on the patched RTL and failing
on the 1.3 RTL. Its figures equal the 1.3 record but for 2 uW of power,
the wire of the 31 nets and about 0.1 ps of slack, each explained in
``runs/eco-1.4.rst``.

What ships
----------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL and bench changes, applied by make to a copy in ``build/eco/src``
     - ``eco/unmapped_rtl.patch``, ``eco/unmapped_bench.patch``
   * - the ECO, by query on each 1.3 final database
     - ``eco/unmapped.tcl``, ``eco/route.tcl``, ``eco/splice.py``,
       ``eco/finish.tcl`` (``make eco``, ``make lanes2-eco``)
   * - LEF (unchanged from 1.3) and Liberty at SS and FF of both macros,
       generated from the ECO layouts
     - ``views/wsg_slice.lef``, ``views/wsg_slice_ss.lib``,
       ``views/wsg_slice_ff.lib``, ``views/wsg_slice_lanes2.lef``,
       ``views/wsg_slice_lanes2_ss.lib``, ``views/wsg_slice_lanes2_ff.lib``
   * - GDS, netlist, SPEF and plain SDC for each mode and corner
     - built by ``make eco-views`` and ``make lanes2-eco-views`` into
       ``build/flow/base/views-eco`` and ``build/flow/lanes2/views-eco``
   * - sign-off configurations
     - ``signoff/wsg_slice_eco.toml`` and ``signoff/wsg_slice_lanes2_eco.toml``

Rebuilding release 1.4
----------------------

::

   git clone REPOSITORY wsg-1.4
   cd wsg-1.4
   git checkout --detach 912bd1e
   make release

This builds both 1.3 layouts, the ECO on each and all views, runs the four
sign-off configurations under the release bars (the 1.3 pair side by side,
then the ECO pair), and then the own scripts and view checks on all four
layouts. In run ``signoff-release-1.4``, the last to do so, it took 93
minutes: SIGNOFF PASS for all four (31 checks for each 1.3 configuration,
32 for each ECO configuration, record 79 of 79 in each), own scripts 10 of
10 on each layout, the ECO DEFs and the four-lane 1.3 DEF as recorded, the
two-lane 1.3 DEF as recorded but for its first comment line, and the views
equal to those in ``views/`` and ``views/released/``
(``runs/signoff-release-1.4.rst``). The commits after 912bd1e change only
records and documents.

Release 1.3 from main
---------------------

Main still builds release 1.3 of both macros, since the ECO starts from
those layouts, and ``signoff/wsg_slice.toml`` and
``signoff/wsg_slice_lanes2.toml`` sign them off as before. Their Liberty
models are kept as ``views/released/wsg_slice-1.3_ss.lib`` and the like,
and their LEFs are the files in ``views/``, which the ECO leaves unchanged.
``make release`` at a later commit rebuilds them and holds their figures
to the 1.3 rows of ``runs/signoff.csv``. Release 1.3 as shipped is also
rebuilt from its own commit, as below.

Release 1.3
===========

Release 1.3 is commit 55f3bff. It ships both macros again, ``wsg_slice`` and
``wsg_slice_lanes2``, each with a clock gate in front of every grid bank, so
that an idle bank no longer takes the SRAM's clock power. The footprint, the
pins, the ports, clocks, modes, constraints, latencies and throughput of
each macro are those of release 1.1 (four lanes) and 1.2 (two lanes); the
port timing in the Liberty models and the power move (integration notes,
section Release 1.3). The four-lane RTL holds release 1.1's PSLVERR gate
itself, so neither macro is built as an ECO, and the testbench is that of
release 1.2.

Run ``signoff-record-1.3`` recorded both configurations with SIGNOFF PASS
(30 checks each, ``runs/signoff-record-1.3.rst``). Sign-off's power on the
sustained run fell from 110.17 to 101.63 mW at four lanes and from 101.93
to 81.10 mW at two, and the Liberty power goals are met (89.73 mW against
91, 60.70 mW against 68; ``runs/power-1.3.rst``).

What ships
----------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of both tops and their units, the bank gates in
       ``rtl/wsg_sram_256x64.sv``
     - ``rtl/``
   * - LEF and Liberty at SS and FF of both macros, generated
     - ``views/wsg_slice.lef``, ``views/wsg_slice_ss.lib``,
       ``views/wsg_slice_ff.lib``, ``views/wsg_slice_lanes2.lef``,
       ``views/wsg_slice_lanes2_ss.lib``, ``views/wsg_slice_lanes2_ff.lib``
   * - GDS, netlist, SPEF and plain SDC for each mode and corner
     - built by ``make views`` and ``make lanes2-views`` into
       ``build/flow/base/views`` and ``build/flow/lanes2/views``
   * - reference LEFs of the released footprints and pins
     - ``views/released/``
   * - sign-off configurations
     - ``signoff/wsg_slice.toml`` and ``signoff/wsg_slice_lanes2.toml``

Rebuilding release 1.3
----------------------

::

   git clone REPOSITORY wsg-1.3
   cd wsg-1.3
   git checkout --detach 55f3bff
   make release

This builds both layouts and their views and runs both configurations side
by side under the release bars, then the own scripts and view checks on
both layouts, which took 56 minutes in run ``signoff-release-1.3``, the
last to do so: SIGNOFF PASS for both (31 checks each, record 79 of 79),
own scripts 10 of 10 on each layout, the four-lane DEF as recorded and the
two-lane DEF as recorded but for its first comment line, and the views
equal to those in ``views/`` (``runs/signoff-release-1.3.rst``).

Release 1.2
===========

Release 1.2 is commit 9452ffc. It ships ``wsg_slice_lanes2``, the two-lane
slice, beside release 1.1 of the four-lane slice. It records the figures of
run
``signoff-record-1.2`` in ``runs/signoff.csv``: the whole sign-off run of the
two-lane configuration with ``--record``, and the bench and power figures of
both four-lane configurations (``--only bench,power``), whose bench changed
(record ``runs/signoff-record-1.2.rst``). ``make release`` from a clean
checkout of 9452ffc built all three layouts and their views, ran the three
sign-off configurations under the release bars and the own scripts and view
checks on all three layouts: SIGNOFF PASS for each (30, 32 and 31 checks),
every figure within the record (78 of 78 each), own scripts 8 of 8 on each
layout, and the 1.0 DEF and 1.1 layout with their released hashes (run
``signoff-release-1.2``, record ``runs/signoff-release-1.2.rst``).

What ships
----------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - two-lane top and the shared units at ``LANES`` = 2
     - ``rtl/wsg_slice_lanes2.sv``, ``rtl/``
   * - LEF and Liberty at SS and FF, generated
     - ``views/wsg_slice_lanes2.lef``, ``views/wsg_slice_lanes2_ss.lib``,
       ``views/wsg_slice_lanes2_ff.lib``
   * - GDS, netlist, SPEF and plain SDC for each mode and corner
     - built by ``make lanes2-views`` into ``build/flow/lanes2/views``
   * - layout flow
     - ``flow/lanes2.mk`` and the ``flow/lanes2_*.tcl`` scripts over the
       four-lane flow
   * - sign-off configuration
     - ``signoff/wsg_slice_lanes2.toml`` with the locked limits of the
       two-lane slice, the frozen outline among them as a goal

The ports, clocks, modes, registers and budgets are the four-lane slice's,
with release 1.1's PSLVERR behaviour. A visibility takes 64 cycles, the ID
register reads 0x57534702, and the pins stand in other places (*wsg_slice
interface*, section Two-lane slice; integration notes, section Two-lane
slice).

Rebuilding release 1.2
----------------------

::

   git clone REPOSITORY wsg-1.2
   cd wsg-1.2
   git checkout --detach 9452ffc
   make release

This builds all three layouts of the commit (1.0, the 1.1 ECO on it and the
two-lane slice) and runs the three configurations side by side, which took
74 minutes in run ``signoff-release-1.2``, the last to do so. ``make
lanes2-gds lanes2-views`` builds only the two-lane layout and its views. In
that run the two-lane DEF was the layout of run ``signoff-record-1.2``
apart from the router's first comment line, and the two-lane LEF and
Liberty models equalled those in ``views/`` byte for byte.

Two-lane figures
----------------

From run ``signoff-record-1.2`` and the own scripts' run ``own-lanes2-1.2``
on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
   * - die, core, utilization
     - 211.73 x 141.75 um (30,013 um², goal at most 30,050), 209.57 x 139.59
       um, 62.0%
   * - cells
     - 34,647 synthesized, 42,200 routed (6,078 um²), 9.7% SLVT
   * - setup, func, SS / TT / FF
     - +16.4 / +152.3 / +197.9 ps
   * - hold, func, FF / TT / SS
     - +11.4 / +21.0 / +28.8 ps
   * - setup, shift, SS
     - +430.3 ps
   * - skew, SS and FF
     - 39.0 ps and 34.4 ps
   * - global route overflow, detailed router violations
     - 31, 0
   * - static drop at SS, VDD and VSS
     - 1.23% and 1.58%
   * - power on the sustained run, SS
     - 101.9 mW
   * - sustained throughput
     - 64.00 cycles a visibility outside stalls, 74.53 overall
   * - coverage, mutants
     - 99.7% of lines, 99.7% of branches; 93.3% and 85%
   * - planted faults caught
     - 8 of 8
   * - Liberty against flat timing, SS and FF
     - within 2.2 ps (limit 7.09 ps)
   * - floorplan check
     - 83 of 83 items
   * - DRC, LVS
     - 0 judged markers in the default draw and seeds 1 to 23 (247 of 330
       windows judged, ``runs/drc-windows-lanes2.rst``), LVS clean

What changed for the four-lane slice
------------------------------------

Only the bench and the record. The bench starts ``pclk`` at each run's own
phase offset, starts the reset runs from a random state of every register
and SRAM word (seeds 4111, 4127 and 4133, in sign-off's runs too), and the
read-after-write check at the bank pins has a planted fault in both
four-lane configurations. The hazard and drain stall counts of the
sustained and stress runs moved (``runs/bench-pclk-phase.rst``: hazard
stalls 70 to 78, drain stalls 20,151 to 20,143), and the power from 109.7 to
110.2 mW, so these were recorded again. The RTL that synthesis reads, the
constraints, the flow and the layouts are unchanged, and the 1.1 views
in ``views/`` are the same files.

Closure of the two-lane slice
-----------------------------

The frozen layout passed the sign-off command but missed three of the
project's own items, and its global route overflowed by 1,451 tracks.
Closure at the same outline and RTL fixed each at its cause:

- Port buffers join the region at their pin, a bank counts as its stripe,
  and the drain's selection logic joins its lane or the drain: overflow 31
  (``runs/lanes2-congestion.rst``).
- Registers stay in place through the clock tree stage: floorplan check 83
  of 83 (``runs/lanes2-register-hold.rst``).
- Input buffers at their pins, the pin nets kept from repair: SS model
  within 2.2 ps of flat timing, from 11.3 ps (``runs/views-lanes2-ss.rst``).
- The one new mutant survivor is proved equivalent from reset
  (``runs/mutant-beat-dropped.rst``), and the read-after-write check has a
  ``[[fault]]`` entry in every configuration.

Open points
-----------

The README's open points apply. For the two-lane slice: four argued mutant
survivors, setup +16.4 ps against +29.2 ps on the frozen layout, and 83 DRC
windows not judged (67 of them over macros with no standard cell).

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
the sources. The ECO script ``eco/pslverr.tcl`` finds the PSLVERR register, the port and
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
eco-views``), and ``views/`` at this release holds the LEF and Liberty of
1.1. The LEF is the same file as at 1.0; the Liberty arcs that moved are those from
``pclk`` to ``apb_pslverr`` and ``apb_pready`` (integration notes, Changes
from release 1.0).

Sign-off configurations
-----------------------

At this release ``signoff/wsg_slice.toml`` judges the 1.0 layout and
``signoff/wsg_slice_eco.toml`` the 1.1 layout; both include the same locked
limits and common settings. The ECO configuration adds a ``[frozen]`` table
with the 1.0 routed DEF as its start, goals on the cells added, removed,
moved and resized and on the nets rerouted, the views of 1.1 as rebuilt
files, and a fault that puts the 1.0 RTL back and must fail the bench.
Equivalence and the RTL comparison run against the patched RTL.

Rebuilding release 1.1
----------------------

::

   git clone REPOSITORY wsg-1.1
   cd wsg-1.1
   git checkout --detach 54cd18f
   make release

This rebuilds the 1.0 layout, applies the ECO to it and runs both
configurations. ``make eco eco-views`` builds only the 1.1 layout and its
views. Run ``signoff-release-1.1`` did so from this commit (90 minutes on
8 threads). The last run to rebuild the 1.1 layout is
``signoff-release-1.2``, from commit 9452ffc with the same commands, whose
1.1 DEF (sha256 31161cfec982d0c4...) equals that of release 1.1 and whose
ECO configuration passed under the release bars.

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

Rebuilding release 1.0
----------------------

::

   git clone REPOSITORY wsg-1.0
   cd wsg-1.0
   git checkout --detach eef9c4c
   make release

``make gds views`` builds only the layout and its views. Run
``signoff-release`` did so from this commit. The last run to rebuild the
1.0 layout is ``signoff-release-1.2``, from commit 9452ffc, whose 1.0 DEF
(sha256 a4df881f97f6fbe9...) is the file of release 1.0 and whose 1.0
configuration passed under the release bars.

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
