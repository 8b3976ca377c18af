==============
signoff-record
==============

``make signoff RECORD=1`` from a clean checkout of commit 79bcb63. The flow
rebuilt the slice from RTL to GDS, and the DEF came out identical to that of
the frozen layout of commit 7865905, since the RTL assertions added since
then leave the synthesized netlist unchanged. The views were built, the
whole sign-off run passed with the new locked limits, and the own scripts
passed. The run wrote ``runs/signoff.csv``.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 390 s
   PASS  power        4 of 4 items passed, 1160 s
           note: activity is counted from 9558 to 67478 ns of the run's 69388.2
   PASS  ir           2 of 2 items passed, 1279 s
   PASS  gatesim      22 of 22 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1399 s
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  faults       7 of 7 items passed, 413 s
   N/A   record       76 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wsg_slice: 30 passed; not applicable: frozen, antenna, levels, record
   own checks: 8 passed, 0 failed

The static drop now takes 0.7 mW more in every SRAM, as the locked limits
ask, and the activity of the sustained run:

::

   VDD  Worstcase IR drop: 5.55e-03 V   Percentage drop  : 0.88 %
   VSS  Worstcase IR drop: 5.74e-03 V   Percentage drop  : 0.91 %

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-final
     - signoff-record
   * - setup slack at SS (func)
     - +18.0 ps
     - +18.0 ps
   * - hold slack (worst corner)
     - +11.1 ps (FF)
     - +11.1 ps (FF)
   * - power at SS
     - 85.5 mW on the old workload, Liberty only
     - 109.7 mW on the sustained run with 0.7 mW a SRAM (97.8 mW Liberty
       only)
   * - static drop, VDD and VSS
     - 0.73% and 0.76%
     - 0.88% and 0.91%
   * - mutants caught, all and control
     - 93% and 85%
     - 97% and 85%
   * - clk skew at FF (own script)
     - 27.5 ps, both corners on one parasitics set
     - 30.1 ps, a copy a corner
   * - faults planted and caught
     - none
     - 7 of 7

The fault runs plant a write-back one register late (seen by the SRAM pin
check, the port check and the lanes' RTL assertion), a write-back to the
wrong row, a drain beat one register late (seen by the port check and the
drain unit's RTL assertion) and a drain that never reads the banks. The
mutant survivors of this and two more draws are in ``review-draws``.
