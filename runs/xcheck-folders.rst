==============
xcheck-folders
==============

``make signoff`` and ``make release`` run ``scripts/own_checks.sh`` on all
four layouts side by side. Its four-state reset check
(``tests/xcheck/run.sh``) writes a copy of the netlist and a file list into
a build folder, simulates what the list names, writes ``xcheck.log`` there
and reads the verdict back from it. The two-lane top had a folder under its
run's output folder, but the four-lane top was left on the default
``build/checks/xcheck``. The 1.3 and 1.4 four-lane runs therefore shared
the netlist copy, the file list and the log. Whether the release runs ever
reached the check at the same moment is not recorded.

Side-by-side trials
===================

The good input was the four-lane 1.3 netlist. The faulty one is the
four-lane RTL with ``tests/cases/drain_no_reset.patch``, synthesized by the
project's synthesis script (49,758 cells, sha256
``b7e3afa665cae37183f69f632ce6b98483d2ebda7d6d0aab21da241d032379f8``). Run
alone, it fails::

   core outputs: 490 samples, 486 unknown
   FAIL reset_xcheck (netlist, see build/xcheck-folders/alone-faulty/xcheck.log)

Each trial started ``ONLY=reset_xcheck scripts/own_checks.sh`` on a results
folder holding the good netlist and on one holding the faulty netlist,
either together or with the second run started a little later. The start
order alternated from trial to trial.

.. list-table::
   :header-rows: 1

   * - script
     - second start
     - trials
     - faulty PASS
     - good FAIL
     - both right
   * - before the fix
     - together
     - 24
     - 6
     - 17
     - 1
   * - before the fix
     - 0.2 s later
     - 8
     - 0
     - 4
     - 4
   * - before the fix
     - 0.4 or 0.6 s later
     - 16
     - 0
     - 0
     - 16
   * - after the fix
     - together
     - 24
     - 0
     - 0
     - 24
   * - after the fix
     - 0.2 s later
     - 8
     - 0
     - 0
     - 8

Every failed good run stopped before simulating, because both runs had
written the netlist copy at once and the two texts were mixed::

   build/checks/xcheck/netlist.v:1015: error: _000909_ is declared twice (first at build/checks/xcheck/netlist.v:961)
   build/checks/xcheck/netlist.v:52215: error: syntax error: expected a data type, found w_049097_

Where the faulty run passed, its own simulation had ended without an error,
so it had simulated the good netlist, and both runs read the same
``PASS reset_xcheck`` from the shared log. The check takes
about a second on these netlists, so the runs clash only when they reach it
within that time.

Fix
===

``own_checks.sh`` now sets ``XCHECK_DIR`` to ``xcheck`` under its output
folder and ``XCHECK_TOP`` to its top, for both tops. An ``XCHECK_DIR`` from
the caller's environment is ignored, since it would put every run back in
one folder. In ``tests/checks/run.sh`` the good run of the ``xcheck`` group
has a folder of its own as well.

The new ``xcheck_pair`` group of ``tests/checks/run.sh`` runs the trial
above three times with the netlists started together, and fails unless the
faulty one fails and the good one passes in each round. Against a copy of
the script from before the fix (``OWN_CHECKS``) it failed in three runs,
with 0 of 9 rounds right (3 faulty passes, 6 good failures). With the fix
it passed three runs, 9 of 9 rounds::

   PASS xcheck_pair_1: FAIL reset_xcheck (see build/checks/bad/xcheck_pair/faulty.1/reset_xcheck.log)

Other shared folders
====================

We went through the Makefile, ``scripts/ci.sh``, the test scripts and the
scripts that the own checks call. One more clash was found. The two ECO
equivalence makes that CI runs side by side both refresh
``build/eco/src.sum`` and ``synth.sum`` through one shared ``.new`` file.
We started 300 pairs of makes together on one unchanged sum. 209 makes
failed because the other had already renamed the file, and 91 pairs
reported changed inputs, which would copy the ECO sources again. Each make
now writes its own file and renames it into place, and 300 pairs gave
neither.

The remaining side-by-side runs already have their own folders: the proofs
in ``build/ci/formal`` (one folder per mutant and lane count), the scan
shift and view checks (under each own-check output folder, and named
folders in CI), the equivalence runs (one folder per macro and layout), the
bench builds (``BENCH_BUILD`` per caller, and one build per lane count) and
the sign-off runs (one name or ``--out`` each).

Re-run on the four layouts
==========================

The reset check ran again with the fixed script (commit 2c830c5). The two
four-lane layouts ran side by side, then the two two-lane layouts. The
layouts were built by ``make eco`` and ``make lanes2-eco`` from the checkout
at 6458590. Each run simulated a copy of its own netlist, checked byte for
byte against the input, and every run printed::

   core outputs: 490 samples, 0 unknown
   APB outputs:  28 samples, 0 unknown
   PASS reset_xcheck

.. list-table::
   :header-rows: 1

   * - layout
     - top
     - sha256 of ``6_final.v``
     - result
   * - 1.3, four lanes
     - ``wsg_slice``
     - ``e23d97648e2ac5555278c296489db12a393821d84509a2cfc9c7f60193b7a559``
     - PASS
   * - 1.4 ECO, four lanes
     - ``wsg_slice``
     - ``7403ac34e848f1a57da9724e182e03e51dab9b6f223ca6e9e4339b11ac38e499``
     - PASS
   * - 1.3, two lanes
     - ``wsg_slice_lanes2``
     - ``b426aa3cab96869938ed466b6c0af8371e7e50858881761fa485e6735db121d4``
     - PASS
   * - 1.4 ECO, two lanes
     - ``wsg_slice_lanes2``
     - ``eebf6e4ccf792ee3d1cb132376c73b739edbba8e26f8834132ce4a2be16a120e``
     - PASS

Not run
=======

Neither ``make signoff`` nor ``make release`` was run, and the other own
checks did not run on these layouts, whose views were not built. For the
same reason the ``own_lanes2`` group of ``tests/checks/run.sh``, whose calls
now go through ``OWN_CHECKS``, stopped at its missing input. The ECO sum
change was tested by the paired makes only, not in a CI run.
``scripts/check_views.sh`` compares whatever tables it finds in its output
folder, so a timing session that stops early could be judged on a table
left by an earlier run in the same folder. That is not a side-by-side clash
and was left as it is.
