=============
signoff-final
=============

The whole sign-off run on the routed layout of run freeze (commit 7865905,
a frozen copy of its results), with the configuration, bench and scripts of
commit 097dfd4, whose RTL and constraints are those of 7865905. It passed,
and it wrote ``runs/signoff.csv`` for the record check:

::

   PASS  crossings    7 of 7 items passed, 177 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  gatesim      20 of 20 items passed, 644 s
   PASS  ir           2 of 2 items passed, 753 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9
   PASS  drc          3 of 3 items passed, 838 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 907 s
   SIGNOFF PASS wsg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-first
     - signoff-final
   * - setup slack at SS (func)
     - -10.1 ps
     - +18.0 ps
   * - hold slack (worst corner)
     - -41.4 ps
     - +11.1 ps (FF)
   * - clock skew, latency
     - not read
     - 25.3 ps, 209 ps at SS
   * - utilization
     - 55.1%
     - 62.1%
   * - power on the workload, SS
     - not run
     - 85.5 mW (SRAMs 63.6 mW, table 0.30 mW)
   * - static drop
     - not run
     - 0.76% (4.8 mV)
   * - coverage, lines and branches
     - not run
     - 100%, 99.7%
   * - mutants caught, all and control
     - not run
     - 93% and 85%

Mutant survivors noted by the run: a lane's write-back valid that keeps its
value through reset (``rtl/wsg_lane.sv``, ``sum_valid_q``), the kernel's
APB read capture enabled on the wrong cycles (``table_rdata_q``), and the
handshake's reset copy stuck inactive (``rst_n_cdc_q``). They are listed in
the README with what the bench does about them. The hazard unit's own stall
copy reset to 0 survived the run before and was caught here, after the bench
began to hold the post-reset clear count to exactly 258 cycles.

The drop figure feeds each rail at the block's M9 pins, as a hard macro is
fed. The chip's own grid adds its drop above that. The deck ran on a fifth of
the die's windows, as the sign-off command samples them.
