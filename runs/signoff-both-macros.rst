===================
signoff-both-macros
===================

``make signoff`` from a clean checkout of commit 65dfb24, the first run that
covers both macros. It rebuilt the four-lane layout, the 1.1 ECO and the
two-lane layout from the sources, built the views of all three, ran the
sign-off command's whole run on ``signoff/wsg_slice.toml`` (1.0),
``signoff/wsg_slice_eco.toml`` (1.1) and ``signoff/wsg_slice_lanes2.toml``,
then the project's own scripts on the three layouts. The locked originals
stood beside the checkout, so the lock check ran. Commits after 65dfb24
change only documents, records and ``tools/README.rst``.

Four-lane releases rebuilt as shipped
=====================================

The four-lane synthesis of today's RTL is the netlist of release 1.0, byte
for byte, and the flow rebuilt the same layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256
     - as released
   * - 1.0
     - a4df881f97f6fbe9...
     - yes
   * - 1.1 (ECO)
     - 31161cfec982d0c4...
     - yes

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
     - setup at SS
     - hold at FF
   * - ``wsg_slice`` (1.0)
     - SIGNOFF PASS
     - 30 passed, record 78 of 78
     - +18.0 ps
     - +11.1 ps
   * - ``wsg_slice_eco`` (1.1)
     - SIGNOFF PASS
     - 32 passed, record 78 of 78, rebuilt 3 of 3, frozen 6 of 6, goals 7
       of 7, faults 1 of 1
     - +18.0 ps
     - +11.1 ps
   * - ``wsg_slice_lanes2``
     - SIGNOFF PASS
     - 30 passed, record 78 of 78
     - +29.2 ps
     - +11.2 ps

Both four-lane configurations pass with ``runs/signoff.csv`` unchanged for
them. Power (109.7 mW) and drop (0.91%) are the released figures. The
two-lane configuration repeats every figure of ``signoff-lanes2-record``
(``runs/lanes2-freeze.rst``) and now passes its record check against the
rows that run wrote. Its DEF differs from the one of that run only in the
writer's first comment line.

Own scripts
===========

The own scripts passed 8 of 8 on the 1.0 layout and 8 of 8 on the 1.1
layout, view checks included. On the two-lane layout they passed 6 of 8,
with the same three misses as in ``own-lanes2-freeze``, which stand in
``signoff/pending``::

   FAIL drain_east             267 east stream registers, 1 outside the east column's band {u_drain.m_drain_data[9]$_DFF_P_}
   FAIL lane_band              lane 0: 1218 registers, 1 outside the band under stripes 0 and 1 {u_lane_0.bcast_pair_q[0]$_DFF_P_}
   FAIL liberty_ss             s_axis_tdata[28]: setup -11.28 ps (flat 134.50, view 123.22, limit 7.09)

so ``make signoff`` ended with an error after 121 min 42 s. The two-lane
figures of the other scripts are those of ``runs/lanes2-freeze.rst``.

CI
==

``.ci/run`` in a fresh clone of 65dfb24, with an empty environment and
HOME and ``THREADS=4`` for each macro, ran beside this run and passed 22 of
22 steps in 28 min 22 s (1,702 s), the two macros side by side: the
function checks took 565 s (four lanes) and 591 s (two lanes), sign-off's
routed-layout checks about 480 s each, and the two-lane routed netlist was
proved EQUIVALENT to its RTL in 8 s.
