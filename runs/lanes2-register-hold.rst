====================
lanes2-register-hold
====================

The floorplan script passed 81 of 83 items on the frozen two-lane layout
(commit 66ca5ba)::

   FAIL drain_east             267 east stream registers, 1 outside the east column's band {u_drain.m_drain_data[9]$_DFF_P_}
   FAIL lane_band              lane 0: 1218 registers, 1 outside the band under stripes 0 and 1 {u_lane_0.bcast_pair_q[0]$_DFF_P_}

Cause
=====

We read both registers' places from the database of every stage of that
layout:

.. list-table::
   :header-rows: 1

   * - stage
     - ``u_drain.m_drain_data[9]``
     - ``u_lane_0.bcast_pair_q[0]``
   * - global placement (``3_3``)
     - (195.95, 78.43)
     - (95.64, 98.10)
   * - detailed placement (``3_5``)
     - (195.75, 78.03)
     - (96.77, 97.20)
   * - clock tree stage (``4_cts``) and after
     - (193.21, 78.57)
     - (99.20, 97.20)

The east column starts at x = 195.9 um and the check allows 1 um, so the
drain register was inside at detailed placement and 1.7 um outside after the
clock tree stage. The lane 0 register moved 2.4 um east, past the east side
of stripe 1 at 97.9 um. Both moves came from the legalization in the clock
tree stage, after the tree's buffers and after timing repair, which moved
registers to make room for new cells near them. The regions had already
been removed, since the repair and tree buffers join none.

Fix
===

``flow/lanes2_cts_before.tcl`` sets every placed register to LOCKED before
the tree is built, and ``flow/lanes2_cts_after.tcl`` sets them back to
PLACED after the last legalization of the stage, so that only new and
resized cells move there (7,522 registers held, commit 7108698). The check
and its 1 um tolerance are unchanged.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (66ca5ba)
     - after (90bdeae)
   * - floorplan script
     - 81 of 83
     - 83 of 83
   * - drain registers outside the east column's band
     - 1 of 267
     - 0 of 267
   * - lane 0 registers outside its band
     - 1 of 1,218
     - 0 of 1,218
   * - legalization after the tree (``4_1_cts.log``)
     - utilization 62.3%, no error
     - utilization 62.3%, no error
   * - own scripts
     - 6 of 8
     - 8 of 8

The layout is the one of ``runs/lanes2-congestion.rst``, which changed the
regions at the same time, so the two registers' new places do not separate
the effect of the hold from that of the regions. The hold keeps every
register out of the legalizer's reach in that stage, whatever the regions
do, and the clock tree and hold repair still met their targets with it
(flow setup +11.5 ps and hold +9.6 ps at the final report).
