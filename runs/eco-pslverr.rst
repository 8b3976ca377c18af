===========
eco-pslverr
===========

Release 1.1 gates ``apb_pslverr`` with the synchronized APB reset, as an ECO
on the routed layout of release 1.0 (*wsg_slice interface*, APB port). The
stage is ``eco/pslverr.tcl``, run by ``make eco``: it reads the 1.0 routed
database, finds the PSLVERR register, the port and the reset net by query,
places one OR2 in place of fill next to the pin, routes only the nets whose
pins changed, and writes the database, DEF, GDS and netlist to
``build/flow/base/results/asap7/wsg_slice/eco``.

The figures come from ``make signoff RECORD=1`` in a clean checkout of
commit 63daf8d (run ``signoff-record-1.1``), which rebuilt the 1.0 layout
(DEF sha256 a4df881f..., the same file as release 1.0), applied the ECO and
ran the whole sign-off on ``signoff/wsg_slice.toml`` (1.0) and
``signoff/wsg_slice_eco.toml`` (1.1). Both gave SIGNOFF PASS (28 and 30
checks passed; ``lock`` was not applicable in that checkout, which had no
locked originals beside it to compare with), and the own scripts passed on
both layouts, 8 of 8 each. The ECO stage itself takes about 5 s, and
with the final report and GDS about 25 s.

The stage's report
==================

``eco.rpt``, as the stage wrote it::

   PSLVERR register u_apb.apb_pslverr$_DFF_P_ pin QN, net _009940_
   first cell on the way to apb_pslverr: _059288_ (INVx1_ASAP7_75t_R)
   synchronized APB reset, active high: net _038821_, gating PREADY in _080537_ (NOR2x1_ASAP7_75t_R)
   gate site: (7.722, 143.1) R0, 0.162 um from _059288_
   fill removed: FILLER_526_123 (DECAPx6_ASAP7_75t_R)
   gate: eco_pslverr_gate (OR2x2_ASAP7_75t_R) A _009940_ B _038821_ Y eco_pslverr_gated_n -> _059288_/A
   fill added: 2 cells
   nets routed: _009940_ _038821_ eco_pslverr_gated_n
   wiring faults: 0

The register's QN is the inverted PSLVERR, and ``_038821_`` is high while
the synchronized ``presetn`` is asserted, so the OR2 forces the inverter
that drives the output buffer to give 0. The detailed router ended with 0
violations.

What changed
============

Sign-off's ``frozen`` check compares the ECO's DEF with the 1.0 DEF, and
its ``goals`` hold the figures (run ``signoff-record-1.1``):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells added
     - at most 1
     - 1 (``eco_pslverr_gate``, OR2x2_ASAP7_75t_R)
   * - cells removed
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - at most 3
     - 3 (``_009940_``, ``_038821_``, ``eco_pslverr_gated_n``)
   * - ports, pins, pin order, outline, clock tree, placement
     - as at 1.0
     - as at 1.0

Fill is not counted: the gate stands where the DECAPx6 ``FILLER_526_123``
stood, and a DECAPx2 and a FILLER close the row. A plain ``diff`` of the two
DEF files shows nothing else: 137,479 components against 137,477 and
60,278 nets against 60,277. Wire length grew by 3.0 um (425,678.3 um).

Timing before and after
=======================

Worst slack of each mode from sign-off's ``slack`` check, setup at SS and
hold at FF, on the 1.0 layout and on the ECO's (run ``signoff-record-1.1``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, ``func``, SS
     - +18.0 ps
     - +18.0 ps
   * - hold, ``func``, FF
     - +11.1 ps
     - +11.1 ps
   * - setup, ``shift``, SS
     - +454.8 ps
     - +454.8 ps
   * - hold, ``shift``, FF
     - +11.1 ps
     - +11.1 ps

The worst paths are in the lanes and the scan chains, far from the gate, and
the five worst setup and hold paths of ``func`` are the same in both runs
(``runs/signoff-release.rst``). The ports that the ECO touches, from the
same runs' endpoint slacks:

.. list-table::
   :header-rows: 1

   * - port, check, mode and corner
     - 1.0
     - 1.1
   * - ``apb_pslverr`` setup, ``func``, SS
     - +5,814.7 ps (from the PSLVERR register)
     - +5,684.4 ps (from the reset synchronizer)
   * - ``apb_pslverr`` hold, ``func``, FF
     - +56.6 ps
     - +68.4 ps
   * - ``apb_pslverr`` setup, ``shift``, SS
     - +2,814.7 ps
     - +2,783.5 ps
   * - ``apb_pslverr`` hold, ``shift``, FF
     - +56.6 ps
     - +68.4 ps
   * - ``apb_pready`` setup, ``func``, SS
     - +5,706.4 ps
     - +5,703.9 ps
   * - ``apb_pready`` hold, ``func``, FF
     - +62.7 ps
     - +62.7 ps

PREADY's reset net drives one more pin, which costs its setup 2.5 ps.

DRC and LVS
===========

Both configurations, run ``signoff-record-1.1``:

::

   wsg_slice      drc pass: gds/wires, gds/cells, deck; 0 judged markers
                  the deck ran on 74 of the die's 368 windows
                  45970 markers lie in 14 rules that stock blocks break too
   wsg_slice_eco  drc pass: gds/wires, gds/cells, deck; 0 judged markers
                  the deck ran on 74 of the die's 368 windows
                  45970 markers lie in 14 rules that stock blocks break too
   wsg_slice      lvs pass: gds/wires, gds/cells, wells, devices, ports, shorts, opens
   wsg_slice_eco  lvs pass: gds/wires, gds/cells, wells, devices, ports, shorts, opens

The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
cells' pins and extracts no device. The further DRC draws on the 1.1 layout
are in ``runs/drc-windows.rst``.

Function and equivalence
========================

- Sign-off's ``bench`` check of the ECO configuration ran all twelve bench
  runs on the patched RTL and passed, ``test=pslverr_reset`` included;
  ``gatesim`` ran them on the patched RTL's netlist and on the ECO's
  netlist (24 of 24 passed).
- Its fault ``pslverr_1_0_rtl`` puts the 1.0 RTL back into the patched
  sources; the bench then fails, as it must::

     ERROR 1848.217 ns, clk cycle 2606: apb_pslverr 1 without apb_pready, 2 pclk edges after presetn fell

  ``test=pslverr_reset`` gave 2 such errors and ``test=both_reset`` 10.
- Sign-off's ``equiv`` (6 of 6) and ``rtl`` (7 of 7) checks compared the
  ECO's netlist with the patched RTL and passed.
- ``make equiv-eco``, the project's own equivalence check (``tools/README.rst``,
  ECO steps), run in the main working tree at commit 63daf8d, found the
  ECO's netlist equivalent to the patched RTL in 23 s. The same netlist
  against the 1.0 RTL (``make equiv NETLIST=.../eco/6_final.v``) was found
  not equivalent in 51 s, with ``eco_pslverr_gate`` among the suspects
  that its diagnosis names.
