============
review-draws
============

The mutant score and the DRC sample of a sign-off run each rest on one draw.
For commit 79bcb63 we ran the default draw inside the whole run
``signoff-record`` and two more with
``signoff run signoff/wsg_slice.toml --only mutants,drc --seed N``, for
seeds 2 and 3, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - draw
     - mutants caught, all
     - mutants caught, control
     - DRC windows
     - judged markers
     - stock-class markers
   * - default (``signoff-record``)
     - 29 of 30
     - 17 of 20
     - 74 of 368
     - 0
     - 45,970
   * - seed 2
     - 29 of 30
     - 17 of 20
     - 74 of 368
     - 0
     - 45,724
   * - seed 3
     - 30 of 30
     - 19 of 20
     - 74 of 368
     - 0
     - 46,073

No DRC marker outside the classes that stock blocks break was found in any
draw. The three draws cover at most 222 of the 368 windows, so the deck has
not seen the whole die.

Survivors
---------

Before these runs the bench gained four tests: a core reset at its minimum
length started in each of the 156 ``clk`` cycles of a table read, a table
write, a counter read, a SNAPSHOT and a CTRL write crossing from APB (alone
and with ``presetn``), late hazard successors that must not be held, rows
gridded before each reset of the write-back sweep, and counters that must
hold their snapshot while they move. On the bench of 24a9fd2, seed 3 then
lost ``u_hazard.gap_q[1]`` stuck at 0 (STALL_HAZARD grew by 38 for late
successors) and seed 2 lost the counters' snapshot enable stuck at 1, which
the new reset sweep had briefly let through.

Each survivor below changes no output within the specification's
conditions, as argued. None was proved; each argument was backed by a
simulation of the mutated RTL with the bench.

.. list-table::
   :header-rows: 1

   * - mutant (draw and number)
     - why no test within the specification tells it apart
   * - ``sum_valid_q`` without its reset in lane 1 (default 16), and
       ``product_valid_q`` likewise (seed 2, 101)
     - each loads from a register that is reset, so it is 0 from the second
       edge of the lane's internal reset, while the write valid is held in
       reset; only an internal reset of one edge, far below the 16-cycle
       minimum, would show it
   * - the kernel's table read capture enabled on the wrong cycles
       (default 92)
     - the table's clock is gated off in the cycle that the mutant skips, so
       its output is the same in the cycle that the mutant captures; only
       ``scan_en`` high opens the gate
   * - ``rst_n_cdc_q`` stuck inactive, the handshake's core reset copy
       (default 102)
     - while the core is in reset and clears, every request is answered at
       once with an error, and the APB side sees CORE_RESET and drops its
       request long before the clear ends; only ``pclk`` stopped across the
       reset and the clear separates them (the RTL then waits, the mutant
       does not), and the interface now requires ``pclk`` to run then
   * - the drain's base capture always enabled (default 103)
     - its input, the window base, changes only when a drain event is
       taken, and is constant from there to the end of the sweep, when the
       base is read
   * - the APB launch not blocked by CORE_RESET (seed 2, 8)
     - the request flop gives the reset priority anyway; the extra launch
       only reloads the held payload, which the core reads only behind a
       raised request, and the next real launch reloads it
   * - the broadcast row strobe inverted in lanes 2 and 1 (seed 2, 93;
       seed 3, 98)
     - the partial products are then taken a head cycle early, when the
       data and row weight of lanes 0 to 2 are already in place; lane 3's
       weight arrives later, and its mutant dies
   * - bit 0 of the hazard hold count inverted (seed 2, 107)
     - holds are always 0, 2 or 4 cycles and the stall register samples the
       cause only every other edge, so counting 4, 2, 0 instead of 4, 3, 2,
       1, 0 gives the same stall
