====================
mutant-beat-dropped
====================

Sign-off's mutant draw on the two-lane slice left ``u_kernel.beat_dropped_q``
without its reset alive (``runs/lanes2-freeze.rst``, Mutants). There we only
argued that no port can see it. This run proves it, and shows that the proof
does fail on a mutant of the same register that a port does see.

Cause
=====

``beat_dropped_q`` pulses for one cycle when the kernel drops an
out-of-contract beat. Its only load is the counters unit, where it increments
BEATS_DROPPED and sets the flag behind STATUS.DROPPED. Without its reset the
register keeps loading ``!stall_q && drop_q && front_release`` in reset too.

All copies of the core reset (kernel, hazard, counters) are registered from
the same synchronizer output, so they fall and rise on the same edge. The
hazard unit sets the kernel's stall copy to 1 on the first reset edge, so the
mutant's next value is 0 from the second reset cycle on. The one cycle in
which the mutant can still hold 1 is a cycle in which the counters are also
in reset, and their reset wins over the increment. A core reset lasts at
least 16 ``clk`` cycles, so the mutant is back at 0 long before release.

Method
======

``tests/formal/beat_dropped.sh`` elaborates the real ``wsg_slice_lanes2``
and binds ``tests/formal/beat_dropped_check.sv`` into it. The check holds
the mutant register beside the real one and gives it a second counters unit
of its own, fed by the same inputs. From the first core reset on, it asserts
that both counters units hold the same counts and snapshots, and give the
same read value and drop flag. Since the rest of the slice sees nothing else
of the register, equal counters mean equal ports.

The assumptions are those of the interface for the core domain: functional
mode (``scan_mode`` and ``scan_en`` low), ``rst_n`` low for at least 16
``clk`` cycles whenever it falls, and ``clk`` running. The start state is
free. The comparison begins six cycles into the first reset, once the
counters have taken their reset values, because before it the reset copies
may still disagree from power-up.

Everything that feeds the dropped-beat register or the counters apart from
the reset chain is cut to a free input at every cycle: the kernel's
``front_release`` and ``drop_q``, the hazard unit's ``stall_next``, and the
counters' cycle class, gridded and drained strobes, snapshot and read
index. The proof therefore holds whatever the rest of the slice does,
``pclk`` and the APB side included. Macros are black boxes, and the lanes
and the drain unit are read as black boxes too, because the frontend does
not take their latency assertions. Both lie outside the cone that is left.
That cone holds 47 registers, all on ``clk``, so the clock gate is read as
a plain wire. The engine is ABC's PDR.

Result
======

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - now
   * - ``beat_dropped_q`` without its reset
     - survived, argued
     - proved equal at the ports from reset on (PASS, 63 s)
   * - ``beat_dropped_q`` reset to 1 instead of 0
     - not tried
     - counterexample at step 20 (FAIL, 3 s)

::

  $ tests/formal/beat_dropped.sh no_reset
  SBY 13:56:26 [beat_dropped] summary: engine_0 (abc pdr) returned PASS
  SBY 13:56:26 [beat_dropped] DONE (PASS, rc=0)
  beat_dropped no_reset: PASS, equal to the design at the ports from reset on

  $ tests/formal/beat_dropped.sh reset_inverted
  SBY 13:56:31 [beat_dropped] summary: engine_0 (abc pdr) returned FAIL
  SBY 13:56:31 [beat_dropped] summary:   failed assertion wsg_slice_lanes2._witness_.check_1288 at beat_dropped_check.sv:80.7-80.58 step 20
  SBY 13:56:31 [beat_dropped] summary:   failed assertion wsg_slice_lanes2._witness_.check_1294 at beat_dropped_check.sv:82.7-82.46 step 20
  beat_dropped reset_inverted: FAIL (exit status 2)

In the counterexample ``rst_n`` is low for 16 cycles, high for one and low
again. The counters' reset copy is released for one cycle at step 19 while
the inverted register still holds its reset value of 1, so the mutant's
BEATS_DROPPED counts one beat and its drop flag rises at step 20. A
SNAPSHOT and a counter read or a STATUS read would show it at the APB port.
The script exits 0 only on a proof and 1 on a counterexample or any error.

No bench test was added. No port can see this mutant within the interface's
reset rules, so no test can kill it.

Mutant draw after the proof
===========================

``signoff run signoff/wsg_slice_lanes2.toml --only mutants`` (296 s) gives
the same draw as at freeze, 28 of 30 (93.3%) and 17 of 20 (85%), with 3 and
1 mutants proved equivalent by sign-off itself. The survivors are the four
argued in ``runs/review-draws.rst`` and this one, which sign-off still
counts as a survivor because the bench cannot kill it.

::

  note: survivor 31 (all): rtl/wsg_kernel.sv:314: rst_n_kernel_q stuck at 1 in 'beat_dropped_q <= 1'b0;', in the logic of u_kernel.beat_dropped_q

Not checked
===========

The proof is on the two-lane slice only. The four-lane slice wires the same
copies of the core reset to the same units, but the script does not run on
it. Scan mode is excluded by assumption, since the internal resets are then
held inactive and the register does not differ from the design at all. The
proof says nothing about states before the first core reset.
