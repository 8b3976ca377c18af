===================
signoff-release-1.2
===================

``make release`` from a clean checkout of commit 9452ffc, release 1.2, with
the locked originals beside it, started at 16:53 and ended at 18:07 (74 minutes). It
built the four-lane layout (release 1.0), the ECO on it (release 1.1) and
the two-lane layout, the views of all three, and ran the three sign-off
configurations side by side under the release bars (``--release``, five
threads each), then the project's own scripts and view checks on the three
layouts.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - as released or recorded
   * - 1.0 (``wsg_slice``)
     - a4df881f97f6fbe9...
     - equal to release 1.0
   * - 1.1 (ECO)
     - 31161cfec982d0c4...
     - equal to release 1.1
   * - 1.2 (``wsg_slice_lanes2``)
     - 162fc6a584b8ad40...
     - the layout of runs ``signoff-record-1.2`` and ``own-lanes2-1.2``:
       without its first line, the router's ``# generated-by`` comment,
       the file is byte for byte the DEF of that layout (43c6df1be830765c...)

The two-lane views built here equal the committed ones byte for byte
(LEF and both Liberty models). The two-lane GDS differs from the one that
the DRC draws judged (``runs/drc-windows-lanes2.rst``) only in the
timestamps of its library and cell headers: a digest of every GDS record
with the timestamps left out is the same for both (checked on the build of
the first attempt below, which had the same DEF).

Sign-off
========

::

   SIGNOFF PASS wsg_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS wsg_slice_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS wsg_slice_lanes2: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - check
     - ``wsg_slice``
     - ``wsg_slice_eco``
     - ``wsg_slice_lanes2``
   * - lock
     - 2 of 2
     - 1 of 1
     - 2 of 2
   * - record
     - 78 of 78
     - 78 of 78
     - 78 of 78
   * - rebuilt (views)
     - not applicable
     - 3 of 3
     - 3 of 3
   * - frozen
     - not applicable
     - 6 of 6
     - not applicable
   * - goals
     - 2 of 2
     - 7 of 7
     - 2 of 2 (die 30,013 um², at most 30,050)
   * - faults
     - 8 of 8
     - 2 of 2
     - 8 of 8
   * - gatesim
     - 22 of 22
     - 24 of 24
     - 24 of 24
   * - setup at SS, hold at FF
     - +18.0 ps, +11.1 ps
     - +18.0 ps, +11.1 ps
     - +16.4 ps, +11.4 ps
   * - power on the sustained run
     - 110.2 mW
     - 110.2 mW
     - 101.9 mW
   * - static drop, worst rail
     - 0.91%
     - 0.91%
     - 1.58%
   * - mutants
     - 96.7% and 85%
     - 96.7% and 85%
     - 93.3% and 85%
   * - DRC, default draw
     - passed
     - passed
     - passed

Every figure lies within 2% of ``runs/signoff.csv`` in all three
configurations (record 78 of 78 each).

Own scripts
===========

``scripts/own_checks.sh`` passed 8 of 8 on each layout (``own checks: 8
passed, 0 failed``, three times), the view checks among them. The two-lane
figures are those of run ``own-lanes2-1.2``: skew 39.0 ps at SS and 34.4 ps
at FF, the Liberty models within 2.2 ps of flat timing at both corners
(worst setup difference -2.173 ps at ``scan_out[5]`` at SS, worst hold
difference -2.225 ps at ``s_axis_tdata[65]``). The four-lane models stay
within 6.7 ps, as at release 1.1, and the four-lane skew is 44.9 ps at SS
and 30.1 ps at FF.

Earlier attempts
================

Two earlier ``make release`` runs of this release did not pass, and are
kept here as misses:

* Commit d8a6cd0, the first release candidate: the ECO configuration's
  ``rebuilt`` check failed, ``views/wsg_slice_*.lib: 4 files are committed
  and 2 built``, because its pattern also matched the two-lane models that
  now stand beside the 1.1 ones in ``views/``. Commit 9452ffc names the two
  1.1 models one by one. The four-lane configurations' other checks that
  had finished passed. The run was stopped.
* Commit 9452ffc, first run: the disk filled while this run, the stopped
  one and the DRC draws' outputs shared it, and the sign-off command
  stopped with ``OSError: [Errno 28] No space left on device`` in the
  two-lane configuration's ``rtl`` check (its ``coverage`` check had failed
  to compile for the same reason). After old build folders were removed,
  the run above repeated the release from a fresh clean checkout.
