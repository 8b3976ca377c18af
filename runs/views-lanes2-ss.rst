===============
views-lanes2-ss
===============

The view check compares the port slacks of each Liberty model with flat
timing of the routed block. On the two-lane layout of run
``signoff-both-macros`` (DEF sha256 ad33765ef9d15b66...), copied out of the
build folder, ``scripts/check_views.sh liberty`` failed the SS model on
three west stream inputs and passed the FF model::

    FAIL liberty_ss             s_axis_tdata[18]: setup -8.46 ps (flat 136.77, view 128.32, limit 7.09)
    FAIL liberty_ss             s_axis_tdata[18]: hold +7.11 ps (flat 72.85, view 79.96, limit 7.09)
    FAIL liberty_ss             s_axis_tdata[26]: setup -8.53 ps (flat 105.26, view 96.72, limit 7.09)
    FAIL liberty_ss             s_axis_tdata[28]: setup -11.28 ps (flat 134.50, view 123.22, limit 7.09)
    FAIL liberty_ss             s_axis_tdata[28]: hold +9.21 ps (flat 87.44, view 96.66, limit 7.09)
    INFO liberty_ss             apb_pwdata[9]: setup -18.94 ps (flat 5486.66, view 5467.72, limit 100.00)

The 18.9 ps at ``apb_pwdata[9]`` is the largest difference, but that port
is timed on ``pclk`` and its limit is 100 ps, so it is not a miss. The
misses are the three ``clk`` inputs above. On every one of them the model
is slower than flat timing, so it is pessimistic for setup and optimistic
for hold.

Cause
=====

A Liberty model gives each input pin the whole capacitance of its net and
times the arcs behind the pin from an ideal ramp there. That is exact when
the first cell sits at the pin. On this layout the first cell of 41 inputs
lies more than 20 um from its pin, and up to 111 um. Of the 33 that were
moved below, 11 are port buffers, and 14 slew buffers, 6 rebuffers and 2
hold buffers that the timing repair put on the port nets.
The 24 inputs whose setup differs by more than 3 ps have 12 to 24 fF and
1.0 to 3.1 kohm of wire ahead of that cell, against a median of 0.5 fF and
160 ohm on the other inputs. In flat timing the driving BUFx4 sees such a wire
through its own resistance. In the model it drives a lumped 20.3 fF, and
the ramp at the pin then pays the whole Elmore delay of the wire. For
``s_axis_tdata[28]`` at SS (port buffer ``input88`` 97.9 um from the pin):

.. list-table::
   :header-rows: 1

   * - timing
     - pin to ``input88/A``
     - slew at ``input88/A``
   * - flat, BUFx4 driving the routed net
     - 56.2 ps
     - 131.8 ps
   * - model, BUFx4 into 20.3 fF, then the wire from a ramp
     - 38.5 + 26.1 ps
     - 159.8 ps

The buffer is also slower on the longer slew, and the whole path comes
to the 11.3 ps of the check.

The generation itself is sound, and each suspect in it was checked:

* The SS model is the SS corner's. Timed flat without the driving cell,
  with the pin slew that the model sees in the check (81.0 ps, and 17.4 ps
  at ``clk``), the path from ``s_axis_tdata[28]`` gives the model's setup
  arc exactly (-8.78 ps). The clock latency inside the arc agrees as well.
* Written again from the same layout and parasitics, the SS model is the
  one in the build folder, byte for byte below its header.
* A driving cell, an input transition or a load on the data inputs in the
  model session leaves the model byte for byte unchanged, since the writer
  drives data inputs with its own ramps. The router's timer offers only
  one delay calculator, so the wire cannot be timed another way there.

The NLDM pin has no way to carry the shielding of a resistive boundary
net, and no setting of the view generation that we found brings these
inputs within the limit. ``flow/views.tcl`` is left as it is, and the
four-lane models stay byte for byte as committed.

Fix shown on a copy
===================

On a copy of the routed database, those 33 cells were moved into fill next
to their pins (1.2 to 5.5 um away, 13.8 um for ``s_axis_tdata[50]``) and
only their nets were routed again. The router reported no violation and
its wiring check no fault. The views were then made by the unchanged steps
of ``flow/views.tcl`` and checked as before.

.. list-table::
   :header-rows: 1

   * - model
     - layout
     - worst setup difference
     - worst hold difference
     - ``clk`` ports, worst
     - result
   * - two-lane SS
     - as frozen
     - -18.94 ps (``apb_pwdata[9]``)
     - +16.12 ps (``apb_pwdata[9]``)
     - -11.28 ps (``s_axis_tdata[28]``)
     - FAIL
   * - two-lane SS
     - first cells at the pins
     - -0.99 ps (``apb_prdata[20]``)
     - -5.78 ps (``s_axis_tvalid``)
     - -5.78 ps (``s_axis_tvalid``)
     - PASS
   * - two-lane FF
     - as frozen
     - -10.31 ps (``apb_pwdata[9]``)
     - +9.40 ps (``apb_pwdata[9]``)
     - -6.91 ps (``s_axis_tdata[28]``)
     - PASS
   * - two-lane FF
     - first cells at the pins
     - -0.77 ps (``apb_prdata[25]``)
     - -3.02 ps (``s_axis_tvalid``)
     - -3.02 ps (``s_axis_tvalid``)
     - PASS
   * - four-lane SS, 1.0 and 1.1
     - as released
     - -5.31 ps (``scan_in[12]``)
     - -6.67 ps (``s_axis_tvalid``)
     - -6.67 ps (``s_axis_tvalid``)
     - PASS
   * - four-lane FF, 1.0 and 1.1
     - as released
     - -3.24 ps (``scan_in[12]``)
     - +2.72 ps (``scan_in[12]``)
     - -3.24 ps (``scan_in[12]``)
     - PASS

At ``s_axis_tdata[28]`` the differences fell from -11.28 ps (setup) and
+9.21 ps (hold) to +0.16 and -0.84 ps at SS. The hold difference left at
``s_axis_tvalid`` is of the other sign, so the model is pessimistic there,
and the four-lane models show the same.

The rebuild with the better floorplan has to keep each input's first cell
at its pin, the port buffers and any cell that the repair adds to a port
net alike. The view check then holds it without a change to the views.

Not checked
===========

Only the Liberty items of the check ran. The SDC and LEF items were not
run again, since nothing that they read changed. The moved copy is an
experiment and was not signed off: no DRC, LVS, equivalence or whole flat
timing beyond the check's own sessions. Its FF hold slack fell to 3.5 ps
at ``s_axis_tdata[18]``, because the hold buffers on those nets moved
with the others. Eight inputs (``s_axis_tdata[64]`` and ``[71]`` to
``[77]``) found no fill within 15 um of their pins and were left where
they were. None of them differs by more than 1 ps.

Fix in the flow
===============

Commit 90bdeae makes the layout keep the first cells at the pins.
``flow/lanes2_place.tcl`` moves each input's buffer, after global placement,
to the first place in from its pin, east of the kernel table for the pins
in front of it, and sets the net from pin to buffer dont_touch, so the
repair buffers go behind the port buffer (139 inputs). On the layout that
``make lanes2-final`` built from it, ``make lanes2-own-checks`` ran the view
check whole::

   PASS liberty_ss             453 ports timed and 66 without a path on either side, worst setup difference -2.173 ps (scan_out[5]), worst hold difference -2.225 ps (s_axis_tdata[65]), 733 differences over 1 ps within the limit
   PASS liberty_ff             453 ports timed and 66 without a path on either side, worst setup difference -2.221 ps (scan_out[12]), worst hold difference -1.900 ps (s_axis_tdata[65]), 732 differences over 1 ps within the limit

.. list-table::
   :header-rows: 1

   * - model
     - frozen layout (66ca5ba)
     - rebuilt layout (90bdeae)
   * - two-lane SS, worst ``clk`` port
     - -11.28 ps (``s_axis_tdata[28]``), FAIL
     - -2.23 ps (``s_axis_tdata[65]``), PASS
   * - two-lane FF, worst ``clk`` port
     - -6.91 ps (``s_axis_tdata[28]``), PASS
     - -2.22 ps (``scan_out[12]``), PASS

The SDC and LEF items passed as well, and the sign-off run on that layout
gave hold +11.4 ps at FF. The four-lane models are unchanged, so the view
check holds both macros at the same 7.09 ps.
