================
bench-pclk-phase
================

Every bench run picks a ``pclk`` phase offset and prints it, but the clock
process read the offset at time 0, before the run had set it, so ``pclk``
started at 3.217 ns in every run (found while tracing the APB slave's
start-up warning, ``runs/apb-unique-case.rst``). Commit 109daf8 made the
clock process wait until the run has set its offset, and cbda025 took that
back to keep the released configurations on their record. Commit 8e724f2
lands the fix again, with the bench patch of release 1.1 regenerated so
that it applies. Each run's first ``pclk`` edge now comes at its own offset
(6.361 ns for ``apb_reset``, 2.441 ns for ``core_reset``, 7.721 ns for
``workload``).

Runs
====

The sign-off command's function checks ran on all three configurations
with ``--only lock,design,bench`` and no record, on commit 8540d03 (the fix
and the reset runs from a random start, ``runs/reset-random-start.rst``),
each in its own folder:

.. list-table::
   :header-rows: 1

   * - configuration
     - output
     - bench
   * - ``wsg_slice``
     - ``build/bench17-10``
     - 11 of 11 runs passed, 114 s
   * - ``wsg_slice_eco``
     - ``build/bench17-11``
     - 12 of 12 runs passed, 125 s
   * - ``wsg_slice_lanes2``
     - ``build/bench17-12``
     - 12 of 12 runs passed, 129 s

``tests/run_bench.sh`` passed every run at both lane counts, on the sources
and on the patched copy that ``make eco-src`` builds (twelve runs there,
``pslverr_reset`` included), and the four-state simulator passed
``workload``, ``registers`` and the three reset runs at both lane counts.
With the 1.0 RTL put back under the patched bench, ``pslverr_reset`` still
fails, as it must::

   ERROR 6331.201 ns, clk cycle 8929: apb_pslverr 1 without apb_pready, 2 pclk edges after presetn fell

Figures that move
=================

Traffic now meets ``pclk`` at other phases, so table accesses and their
holds fall on other visibilities and the hazard holds and stalls come out
differently. Of the 63 recorded bench figures of each four-lane
configuration, these move, the same in ``wsg_slice`` and
``wsg_slice_eco``:

.. list-table::
   :header-rows: 1

   * - figure
     - record
     - now
     - change
   * - bench_stall_hazard_cycles
     - 70
     - 78
     - +11.4%
   * - bench_hazard_share_pct
     - 0.09
     - 0.10
     - +11.1%
   * - bench_first_half_stall_hazard_cycles
     - 42
     - 36
     - -14.3%
   * - bench_first_half_hazard_share_pct
     - 0.10
     - 0.09
     - -10.0%
   * - bench_second_half_stall_hazard_cycles
     - 28
     - 42
     - +50.0%
   * - bench_second_half_hazard_share_pct
     - 0.07
     - 0.10
     - +42.9%
   * - bench_stall_drain_cycles
     - 20,151
     - 20,143
     - -0.04%
   * - bench_drain_share_pct
     - 24.66
     - 24.65
     - -0.04%
   * - bench_first_half_stall_drain_cycles
     - 10,068
     - 10,074
     - +0.06%
   * - bench_first_half_drain_share_pct
     - 24.64
     - 24.65
     - +0.04%
   * - bench_second_half_stall_drain_cycles
     - 10,083
     - 10,069
     - -0.14%
   * - bench_second_half_drain_share_pct
     - 24.68
     - 24.64
     - -0.16%
   * - bench_sustained_start_ns
     - 9,558
     - 9,552
     - -0.06%
   * - bench_sustained_end_ns
     - 67,498
     - 67,492
     - -0.01%
   * - bench_stress_start_ns
     - 6,078
     - 6,077
     - -0.02%
   * - bench_stress_end_ns
     - 18,193
     - 17,982
     - -1.16%
   * - bench_stress_vis_gridded
     - 228
     - 227
     - -0.44%
   * - bench_stress_active_cycles
     - 7,296
     - 7,264
     - -0.44%
   * - bench_stress_idle_cycles
     - 416
     - 413
     - -0.72%
   * - bench_stress_stall_drain_cycles
     - 9,544
     - 9,282
     - -2.75%
   * - bench_stress_stall_hazard_cycles
     - 56
     - 54
     - -3.57%
   * - bench_stress_stall_table_cycles
     - 8,142
     - 8,144
     - +0.02%

The stress run grids one visibility fewer, for the reason given with the
two-lane figures below. The cycles per visibility
(42.56), the interval of 32.00 cycles, the beats drained, the gridded
count of the workload and the model's hold sum (186 cycles) do not move,
and the power window (``sustained_start_ns`` to ``sustained_end_ns``)
shifts by 6 ns at the same length.

At two lanes the workload and hazard figures hold (the hazard stall stays
0), and the stress run moves far more:

.. list-table::
   :header-rows: 1

   * - figure
     - record
     - now
     - change
   * - bench_stress_beats_drained
     - 8,704
     - 5,376
     - -38.2%
   * - bench_stress_stall_drain_cycles
     - 12,372
     - 7,734
     - -37.5%
   * - bench_stress_end_ns
     - 26,022
     - 21,952
     - -15.6%
   * - bench_stress_vis_gridded
     - 243
     - 226
     - -7.0%
   * - bench_stress_active_cycles
     - 15,552
     - 14,464
     - -7.0%
   * - bench_stress_idle_cycles
     - 422
     - 408
     - -3.3%
   * - bench_stress_stall_table_cycles
     - 8,152
     - 8,150
     - -0.02%
   * - bench_stress_start_ns
     - 6,078
     - 6,077
     - -0.02%
   * - bench_stall_drain_cycles
     - 20,149
     - 20,148
     - -0.005%
   * - bench_first_half_stall_drain_cycles
     - 10,082
     - 10,081
     - -0.01%
   * - bench_window_cycles
     - 143,089
     - 143,088
     - -0.001%
   * - bench_first_half_window_cycles
     - 71,552
     - 71,551
     - -0.001%
   * - bench_sustained_start_ns
     - 10,278
     - 10,272
     - -0.06%
   * - bench_sustained_end_ns
     - 111,728
     - 111,722
     - -0.01%

The stress run offers traffic until 220 more beats are accepted, while the
APB side waits a random number of ``pclk`` cycles between table reads. Both
draw from the simulator's one random sequence, so with the APB side's draws
at other times the generator draws other tile closes and window advances.
At two lanes, where a visibility takes 64 cycles, the run now drains 21
layers instead of 34 and grids 17 fewer visibilities. The cycles per
visibility of the stress run (64.00) and of the workload (64.00) do not
move.

The reset runs print no figures, so their start from a random state moves
none. The record (``runs/signoff.csv``) was not changed: all three
configurations are to be recorded together in one run.

Recorded
========

Run ``signoff-record-1.2`` recorded these figures for all three
configurations (``runs/signoff-record-1.2.rst``): the bench and power of both
four-lane configurations with ``--only bench,power``, and the two-lane
configuration whole. Every bench figure that it wrote equals the one in the
tables above, and the power of the four-lane sustained window moved from
109.73 to 110.17 mW. The DEF hashes of the four-lane layouts stay as
released.
