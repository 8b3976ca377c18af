===============
signoff-release
===============

``make release`` from a clean checkout of commit eef9c4c, which is 79bcb63
with the figures of run ``signoff-record`` in ``runs/signoff.csv`` and the
documents that describe them. The flow rebuilt the same layout, the views
were built, and the sign-off command ran under its release bars, in which
nothing may be open, and compared its figures with the record. It passed,
and so did the own scripts and view checks.

::

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed, 1321 s
   PASS  ir           2 of 2 items passed, 1483 s
   PASS  mutants      2 of 2 items passed, 1562 s
   PASS  faults       7 of 7 items passed, 390 s
   PASS  record       78 of 78 items passed, 0 s
   SIGNOFF PASS wsg_slice: 31 passed; not applicable: frozen, antenna, levels
   own checks: 8 passed, 0 failed

Every figure equals that of ``signoff-record``: setup +18.0 ps at SS, hold
+11.1 ps at FF, 109.7 mW on the sustained run, a static drop of 0.91% on
the worse rail, and mutants 97% and 85%. The own scripts gave the same
skew, endpoint, SRAM clock and view figures as in the README.

A first attempt ran ``make release RECORD=1`` on 79bcb63 and stopped at
once: the command refuses to record in a release run, since a release
compares its figures with the record. The record was therefore written by
``signoff-record`` and committed before this run.
