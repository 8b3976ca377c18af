Release run of 1.3
==================

Run ``signoff-release-1.3`` was ``make release`` in a fresh clone of the
repository checked out at commit 55f3bff, with the locked originals beside
it and its ``build/`` on an empty folder. It synthesized both macros, ran
both layout flows, built the GDS and views of both, ran
``signoff/wsg_slice.toml`` and ``signoff/wsg_slice_lanes2.toml`` side by
side under the release bars (7 threads each), and then the project's own
scripts on both layouts. It took 56 minutes, and make ended with status 0.

::

   SIGNOFF PASS wsg_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS wsg_slice_lanes2: 31 passed; not applicable: frozen, antenna, levels
   own checks: 10 passed, 0 failed      (four lanes)
   own checks: 10 passed, 0 failed      (two lanes)

In each configuration ``lock`` passed 3 of 3, ``rebuilt`` 3 of 3 (the
committed LEF and both Liberty models equal to those built), ``goals`` 3 of
3 (the outline and ``liberty_power_mw``), ``faults`` 10 of 10 and
``record`` 79 of 79. The figures equal those of run ``signoff-record-1.3``:
setup +21.2 and +12.6 ps, hold +8.7 and +12.2 ps, power 101.63 and 81.10 mW,
Liberty power 89.73 and 60.70 mW.

The layouts came out as in the working checkout that recorded them: the
four-lane DEF has sha256 e75c7f41d3c64597... in both, and the two-lane DEF
differs from the recorded one only in its first comment line (with it,
1d1d8972b33edcd8...; without, the same content). The LEF and Liberty
models of both macros equalled those in ``views/`` byte for byte, and the
own ``lef_footprint`` check found both LEFs equal to the released
footprints and pins. The own scripts ran floorplan, vt_share, clock_skew,
endpoints, sram_clock, scan_shift, reset_xcheck, views, lef_footprint and
sram_power on each layout.

The DRC check judged its default windows only, as in every run of 1.3.
The commits after 55f3bff add a report script for the gate enables, the
design review's figures and this record.
