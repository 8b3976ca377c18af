=============
signoff-first
=============

The first sign-off run read the routed layout of run first-outline (commit
b90e0b0) with every logic, timing, layout and deck check, before the
testbench compiled in the sign-off build. It was meant to show every kind of
miss at once, and it did:

::

   FAIL  structure    fail unread_input: 59 unread inputs not listed ... s_axis_tdata[100] ...
   FAIL  crossings    fail unlisted/func: 300 crossings with no [[crossing]] entry: ...
                      rst_n (asynchronous) to u_ingress.write_q (clk) ...
   FAIL  electrical   fail port_buffers: scan_in[1], scan_in[2], scan_in[3]
   FAIL  slack        fail output_setup/func/SS: -0.010122 ns ... to scan_out[14]
                      fail hold/func/SS: -0.041353 ns (at least 0), scan_in[1] to u_lane_3.write_addr_q[21]/SI
                      fail hold/shift/FF: -0.035558 ns, rst_n to u_core_reset_sync.stage1/D
   FAIL  sdc          fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  drc          fail rule/M6.W.2: 59 ...; fail rule/M7.W.2: 139 ...
   ERROR power, ir    the bench did not compile in the sign-off build (count_range)

Causes and fixes:

- The 59 unread inputs are the reserved bits of the input beat. They are
  listed under ``[[allow]]`` with that reason.
- The reset synchronizers had a test bypass (``scan_mode ? rst_n_in :
  stage2``), so the crossing search saw ``rst_n`` reach 154 core registers.
  The bypass is gone: in ``scan_mode`` the synchronized reset is held
  inactive, and the pins reach only the first synchronizer stage (review row
  R22). Every remaining crossing got a ``[[crossing]]`` entry.
- The scan ports were timed against both clocks and the stitcher connected
  ``scan_in`` straight to the first SI pin. Each chain port is now timed on
  its own clock in both modes (chains 0 to 14 on ``clk``, 15 on ``pclk``),
  the stitcher adds a buffer at each scan input, and the layout repairs hold
  on them (review row R24).
- The grid's via stacks were 1.6 um wide on M6 and M7, over the deck's
  0.64 um limit; run grid limited the cut arrays (record grid).
- The bench's range helper passed a queue by reference, which the sign-off
  build of the simulator could not compile; it now returns the list.

Not run here: lock, design, bench, coverage, mutants, gatesim and the project
checks. The next whole run is signoff-final.
