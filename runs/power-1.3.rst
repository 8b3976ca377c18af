Gated bank clocks: power of release 1.3
=======================================

Sign-off's power check computes each cell's Liberty power on the sustained
run (``test=workload``, from the start of the sustained window to its end,
mode func, corner SS) with activity from a simulation of the netlist, and
adds the SRAM adder of the locked limits (0.7 mW per SRAM at four lanes,
1.2 mW at two). The gates take the clock edges of idle banks away, and the
SRAM Liberty charges each edge that reaches the clock pin.

Before and after
----------------

Liberty power by part, in mW, from the instance reports of runs
``signoff-record-1.2`` (releases 1.1 and 1.2, the four-lane figures being
those of the ECO configuration with release 1.2's bench) and
``signoff-record-1.3``, made by ``scripts/power_table.py``. The clock
network counts the tree's buffers, the buffers in front of and behind each
bank gate and every ICG; logic is the rest of the standard cells.

.. list-table::
   :header-rows: 1

   * - part
     - four lanes, 1.2
     - four lanes, 1.3
     - two lanes, 1.2
     - two lanes, 1.3
   * - banks
     - 62.01
     - 51.67
     - 61.09
     - 32.30
   * - table
     - 0.46
     - 0.46
     - 0.26
     - 0.26
   * - clock network
     - 5.30
     - 6.22
     - 4.43
     - 5.27
   * - logic
     - 27.77
     - 28.67
     - 20.01
     - 20.30
   * - leakage
     - 2.74
     - 2.72
     - 2.53
     - 2.57
   * - total
     - 98.27
     - 89.73
     - 88.33
     - 60.70

.. list-table::
   :header-rows: 1

   * - figure
     - wsg_slice
     - wsg_slice_lanes2
   * - sign-off power_mw, 1.2 run to 1.3 run
     - 110.17 to 101.63
     - 101.93 to 81.10
   * - liberty_power_mw (goal)
     - 89.73 (at most 91)
     - 60.70 (at most 68)
   * - grid bank, Liberty power
     - 3.34 to 3.38 mW (was 3.99 to 4.03)
     - 2.14 to 2.17 mW (was 3.94 to 3.97)
   * - grid bank with the adder (floor 3 mW)
     - 4.04 to 4.08 mW
     - 3.34 to 3.37 mW
   * - kernel table with the adder (floor 1 mW)
     - 1.29 mW
     - 1.59 mW
   * - static drop VDD / VSS (at most 3%)
     - 0.79% / 0.72%
     - 1.13% / 1.12%

The clock network grows by about 0.9 mW at both lane counts, as the plan
expected for the gates and their buffers, and logic by 0.3 to 0.9 mW with
the spare cells, the enable registers and the layout's other changes.

Clock share per bank
--------------------

The share of ``clk``'s edges that reach each bank's SRAM clock pin, from the
activity at that pin against ``clk``'s, is the same within a lane (each
lane's banks are enabled together in the drains, and in gridding every bank
of a slot is used):

.. list-table::
   :header-rows: 1

   * - slice
     - measured share
     - plan's estimate
   * - wsg_slice
     - 82.8% to 83.1%
     - about 83% (a bank at about 3.3 mW: used in every gridding cycle, 75.2% of the run, and in the drain sweeps of its slot)
   * - wsg_slice_lanes2
     - 52.5% to 52.7%
     - about 55% (a bank at about 2.2 mW: open about 38 of 64 cycles in gridding, 85.9% of the run, and in its slot's drain sweeps)

Both goals are met at the first attempt, and every SRAM clears its floor
(own check ``sram_power``, 19 of 19 items on each layout).
