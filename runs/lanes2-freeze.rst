=============
lanes2-freeze
=============

RTL freeze of the two-lane slice and its first layout and whole sign-off
run at the frozen outline. Commit 66ca5ba sets the outline, and every figure
here comes from a clean checkout of it in which ``make lanes2-final
lanes2-gds`` built the layout, ``signoff run signoff/wsg_slice_lanes2.toml``
ran twice (run ``signoff-lanes2-first``, then ``signoff-lanes2-record`` with
``--record``), and ``make lanes2-own-checks`` ran the project's own scripts
(run ``own-lanes2-freeze``).

Freeze
======

The RTL is that of e3e5620. At freeze its bench passed 12 of 12 runs on
release 1.1's patched sources, coverage reached 99.7% of lines and 99.3% of
branches, mutants 28 of 30 and 17 of 20 (``--only
lock,design,bench,coverage,mutants``), and the layout at the plan's outline
(``runs/lanes2-first.rst``) met 709 ps at SS. That layout held 6,110 um² of
cells and 106 um² of taps without fill, so ``PLACED_CELL_AREA`` became 6,216
um² and the core (6,216 + 11,938) / 0.62 at 3:2, 209.574 x 139.590 um, with
a die of 211.734 x 141.750 um (30,013 um²).

Layout at the frozen outline
============================

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, routed, without taps and fill
     - 43,383 of 6,142 um² (34,647 synthesized, by sign-off's count)
   * - taps
     - 4,283 of 125 um²
   * - utilization (sign-off)
     - 62.2%
   * - stripes, east column
     - four of 47.93 um from the west edge, 1.05 um apart; east column 14.71 um
   * - stream pins
     - 31 on M4 below the table, 99 on M6 in front of it
   * - global route overflow
     - 1,451, of which 1,263 on M6
   * - detailed router violations
     - 0

The global router's overflow is ten times that of the first layout (140) and
lies mostly in horizontal M6 over the bank rows of stripes 2 and 3 and at
the east column (x = 120 to 200 um, y = 0 to 40 and 100 to 140 um), where the
M5 and M6 straps over the banks leave fewer tracks. The detailed router
cleared it with no violation, and sign-off's routing, DRC and LVS checks
pass, but it is the first thing to look at in closure.

Sign-off
========

``signoff-lanes2-first`` gave SIGNOFF FAIL with 29 checks passed and one
failed, ``record``::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wsg_slice_lanes2: run once with --record, and commit it

``signoff-lanes2-record`` repeated the run with ``--record`` and gave
SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and record
not applicable), in 22 minutes. Its 76 figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup slack
     - worst hold slack
   * - func, SS
     - +29.2 ps
     - +30.0 ps
   * - func, TT
     - +158.4 ps
     - +21.4 ps
   * - func, FF
     - +203.4 ps
     - +11.2 ps
   * - shift, SS
     - +340.7 ps
     - +30.0 ps
   * - shift, TT
     - +453.6 ps
     - +21.4 ps
   * - shift, FF
     - +520.8 ps
     - +11.2 ps

The worst setup path at SS is in the evaluator's row-weight multiplier
(``u_kernel.row_weight_q[4]`` to ``u_kernel.weight_low_q[22]``), and the
worst hold at FF a scan hop in lane 1. The stream inputs keep at least
+68.3 ps at SS (``s_axis_tvalid`` to ingress) and the data bits +105.4 ps,
through the M6 pins over the table. Static drop at SS is 1.07% on VDD and
1.29% on VSS with 0.8 mW added to each SRAM. Power on the sustained run is
103.5 mW, 77.2 mW of it in the SRAMs. The instance report gives the kernel
table 0.39 mW (0.25 mW internal and 0.13 mW leakage) and a bank 3.95 mW
(``u_lane_0.u_bank_0``; 3.94 mW for ``u_lane_1.g_second_slot.u_bank_7``),
so the table takes 1.19 mW and a bank 4.75 mW with the added 0.8 mW.

Bench, coverage and mutants: 12 of 12 runs pass, with
``FIGURE vis_interval_cycles 64.00`` and no hazard stall cycle in any run.
The sustained run grids 1,920 visibilities in 143,089 cycles: 85.88%
active, 14.08% drain, 0.04% idle, no hazard, table or clear cycles, 74.53
cycles a visibility overall and 18.9 million visibilities a second. Coverage
is 99.7% of lines and 99.3% of branches; what is left is the hazard class of
the cycle classifier, which cannot occur at two lanes, and one APB else
branch. The seven latency faults are caught at two lanes (7 of 7).

Mutants: 28 of 30 and 17 of 20. Four survivors are the four-lane slice's
argued ones (a lane's ``sum_valid_q`` without its reset, the kernel's table
read capture condition, the handshake's core reset copy stuck inactive, the
drain's base capture always enabled; ``runs/review-draws.rst``). The new
one is ``u_kernel.beat_dropped_q`` without its reset. In reset the hazard
unit holds the evaluator's stall copy at 1 from the same edge as the
kernel's reset copy, so the register's next value is 0 anyway one cycle
after reset starts, and BEATS_DROPPED and STATUS.DROPPED, which it feeds,
are reset in the same cycles by their own copy. A reset lasts at least 16
cycles, so no port can see the difference. This is argued, not proved.

Own scripts
===========

``own-lanes2-freeze``: 6 of 8 pass.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan
     - FAIL, 81 of 83 items: one of 267 east stream registers
       (``u_drain.m_drain_data[9]``) outside the east column's band, one of
       1,218 lane 0 registers (``u_lane_0.bcast_pair_q[0]``) outside the band
       under stripes 0 and 1
   * - SLVT share
     - 12.1% of 43,383 cells
   * - skew over all ``clk`` sinks
     - 40.8 ps at SS, 34.4 ps at FF (7,133 registers and 17 SRAM clock pins)
   * - stall and broadcast endpoints
     - pass (figures in the specification)
   * - SRAM clock leads
     - 17 of 17 within the specification's limits
   * - scan shift
     - 16 chains, 4,204 bits, no error
   * - four-state reset check on the netlist
     - pass
   * - views
     - FAIL, 6 of 7 items: the SS Liberty model differs from flat timing by
       up to 18.9 ps (``apb_pwdata[9]``) and 11.3 ps (``s_axis_tdata[28]``)
       against the 7.09 ps limit; the FF model, the plain SDC files and the
       LEF pass

Both floorplan misses are single registers that the repair or the
legalizer moved after the placement regions were removed, and the Liberty
miss is on inputs whose first register sits far from the pin; the
four-lane models stay within 5.3 ps. The three misses stand in
``signoff/pending``. The derivative's views are not shipped yet.
