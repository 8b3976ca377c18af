===============
apb-unique-case
===============

The four-state simulator warns twice in every bench run that no item of the
APB slave's ``unique case`` on its state matches, on the 1.0 RTL and on
release 1.1's alike. We traced it on clean trees of commit b7accbc (``rtl/``
and the patched copy that ``make eco-src`` builds), running the eleven runs
of the 1.0 bench on each tree in the four-state simulator, with a probe
module beside the bench that printed the APB slave's reset, state and port
signals at every ``pclk`` edge. All 22 runs pass, and each gives exactly the
two warnings.

Cause
=====

The warnings come at the first two ``pclk`` edges of every run, at 3.217 and
13.217 ns, before the APB reset has reached the slave:

.. list-table::
   :header-rows: 1

   * - ``pclk`` edge
     - ``presetn``
     - synchronizer stage 1
     - synchronizer stage 2 (``prst_n``)
     - state
     - case runs
   * - 1
     - 0
     - x
     - x
     - x
     - yes, warning
   * - 2
     - 0
     - 0
     - x
     - x
     - yes, warning
   * - 3
     - 0
     - 0
     - 0
     - x, then IDLE
     - no, reset branch

The two flops of the APB reset synchronizer have no reset and start unknown,
so for two edges the slave's ``if (!prst_n)`` sees an unknown condition, takes
the other branch, and its ``unique case (state)`` meets the unknown state. The
item that fails to match is the unknown value, not the unused code 2'b11.
From the third edge the synchronized reset is 0 and the state is IDLE. At the
first edge ``apb_pready`` and ``apb_pslverr`` are already 0, and the bench
judges the APB ports only from the third edge, so nothing of this shows at
the ports. Verilator starts its flops at 0 and prints nothing.

Reachability after reset
========================

The state register has one writer. The reset branch sets IDLE, and every arm
of the case writes one of the constants IDLE, ISSUE or RESPONSE, so once the
synchronized reset has been sampled 0 the state stays within those three
codes. The interface holds ``presetn`` low for at least 8 ``pclk`` cycles with
``pclk`` running and ``scan_mode`` at 0, so that edge is the third. Later
``presetn`` pulses reach the slave through the synchronizer as clean levels
(runs ``apb_reset`` and ``both_reset`` pulse it in mid-transfer). Eight
random start states of ``apb_reset`` gave no warning; in one the state began
at 2'b11 with the reset already sampled 0 and was cleared at the first edge.

As a check of the probe, we forced the state to 2'b11 at the 500th edge of
run ``registers``: the probe counted the uncovered state at every later
edge, PREADY never rose again, and the bench failed with an APB transfer
that never ended. So 2'b11 would hang every APB transfer until the next
``presetn``, and only a scan load followed by leaving test mode without a
reset could put it there. The RTL stays as it is, in both macros: a
``default`` item would silence the start-up warning without changing what
reset does. The gate-level behaviour in 2'b11 was not simulated.

Found on the way
================

- The bench prints a ``pclk`` phase offset for each run, but its clock
  process reads the offset at time 0, before the run sets it, so every run
  starts ``pclk`` at the same phase. Crossing phases still vary within a run,
  because 10 ns is not a whole number of 709 ps periods.
- ``tests/run_bench.sh --sim`` judged a run by its last lines only and missed
  a failed assertion of the four-state simulator, which prints it in another
  form. No default run has such a failure.
- From a random start state, the lanes' two one-cycle assertions can fire at
  the first ``clk`` edge, before the reset copies are known, since they are
  enabled by the lane's registered reset.
