================
bench-pclk-phase
================

Every bench run picks a ``pclk`` phase offset and prints it, but the clock
process read the offset at time 0, before the run had set it, so ``pclk``
started at 3.217 ns in every run (found while tracing the APB slave's
start-up warning, ``runs/apb-unique-case.rst``). Commit 109daf8 made the
clock process wait until the run has set its offset; each run's first
``pclk`` edge then came at its own offset (6.361 ns for ``apb_reset``,
2.441 ns for ``core_reset``, 7.721 ns for ``workload``).

With that bench, all runs passed at both lane counts and on release 1.1's
patched sources, and the sign-off command's bench check passed on both
four-lane configurations (``--only lock,design,bench``). Its record check
then failed on both, 56 of 64 figures within 2%, because traffic meets
``pclk`` at other phases and the hazard holds and stalls fall differently:

.. list-table::
   :header-rows: 1

   * - figure
     - record
     - with the fix
     - change
   * - bench_stall_hazard_cycles
     - 70
     - 78
     - +11.4%
   * - bench_first_half_stall_hazard_cycles
     - 42
     - 36
     - -14.3%
   * - bench_second_half_stall_hazard_cycles
     - 28
     - 42
     - +50%
   * - bench_stress_stall_drain_cycles
     - 9,544
     - 9,282
     - -2.75%
   * - bench_stress_stall_hazard_cycles
     - 56
     - 54
     - -3.6%

The three share figures that follow the hazard counts moved with them. The
cycles per visibility (32.00), beats drained and the model's hold sum did
not change, and the power window moved by 6 ns.

The released configurations must keep their record, so commit cbda025 took
the fix back, and the defect is listed in the README's open points until
the four-lane slice is recorded again. The runner's own fixes from the same
work stay: ``tests/run_bench.sh`` now passes a run only with exit status 0,
BENCH PASS as its last line and no failure line, which the four-state
simulator's failed assertions had slipped past (seen failing on a copy
with an assertion planted to fail at 1 us).
