==============
own-checks-1.3
==============

Release 1.3 adds three of our own checks to ``scripts/own_checks.sh``, which
``make signoff`` and ``make release`` run on both layouts. No 1.3 layout
exists yet, so each check was tried on the release 1.2 layouts and records,
and on copies of them with one fault put in. The layout flow was not run.

==================  ==========================================================
check               what it holds
==================  ==========================================================
``lef_footprint``   the built LEF against the released one in
                    ``views/released/``: macro name, SIZE, the pin set, each
                    pin's direction and use, and each port's layers and
                    rectangles, in any order and exact to the file's digits
``sram_power``      each grid bank's Liberty power on the sustained run plus
                    the added margin at least 3 mW, the kernel table's at
                    least 1 mW (design review, P3)
``floorplan``       now also the spare cell groups, their spread and the
                    scan chain lengths (design review, P4)
==================  ==========================================================

LEF footprint
=============

The references are the LEFs of release 1.1 (``wsg_slice``) and 1.2
(``wsg_slice_lanes2``), copied unchanged from ``views/`` into
``views/released/``. The supply pins are compared as well, so a change to
the top straps of the power grid shows up here too. OBS is not compared.
A missing file, a PIN without its END, or a statement in a PORT that is not
LAYER or RECT fails the check before any comparison.

Both committed LEFs and both built ones (``build/flow/*/views``) passed
against their references, with 525 pins each (564 rectangles at four lanes,
589 at two). On a copy of the four-lane LEF with ``m_drain_valid`` moved up
by 0.048 um it printed::

   FAIL pin_shapes             1 of 525 pins (564 rectangles) differ in layer or rectangle; m_drain_valid: M4 224.178 93.84 224.262 93.864 (released M4 224.178 93.792 224.262 93.816)

The same pin moved to M6, or made INOUT, failed ``pin_shapes`` or
``pin_kinds``. With the port's END line deleted it stopped at
``FAIL setup ... pin m_drain_valid: 'PIN' not read``, and with no file it
stopped at ``FAIL setup ... No such file or directory``.

SRAM power floor
================

The check reads ``power/instances.tsv`` under sign-off's output folder
(``build/signoff/<top>``, or ``SIGNOFF_DIR``), the per-instance report of the
power run on ``test=workload`` at SS. The report holds Liberty power only:
at two lanes its instances sum to 88.3 mW against 101.9 mW for the run, the
difference being the 0.8 mW that the 1.2 limits added to each of 17 SRAMs.
The margin per SRAM is read from ``power.macro_mw.fakeram_256x64`` in
``signoff/<top>.limits.toml``. It needs 16 banks
(``u_lane_N.u_bank_B.u_ram``, with ``g_second_slot`` for banks 4 to 7 at two
lanes) and the table ``u_kernel.u_table.u_ram``, and where ``report.json``
names another top than the one checked, it fails.

On the release 1.2 records, with the margins now in the limits:

============  ===================  ==============  ===========================
top           bank Liberty power   table Liberty   lowest with the margin
============  ===================  ==============  ===========================
four lanes    3.99 to 4.02 mW      0.589 mW        bank 4.69 mW, table 1.29 mW
two lanes     3.94 to 3.97 mW      0.393 mW        bank 5.14 mW, table 1.59 mW
============  ===================  ==============  ===========================

These banks are clocked every cycle. The gated 1.3 banks are expected near
2.2 mW at two lanes, so the check becomes a real bar only on the 1.3
layouts. It failed on each of these inputs:

- the four-lane report with ``u_lane_2.u_bank_1.u_ram`` set to 2.2 mW:
  ``FAIL sram_floor u_lane_2.u_bank_1.u_ram: 2.200 + 0.7 = 2.900 mW (at least 3.0)``
- the two-lane report without ``u_lane_0.u_bank_2.u_ram``:
  ``FAIL sram_count 15 grid banks (target 16), 1 kernel table (target 1)``
- a folder without a report:
  ``FAIL setup build/signoff/wsg_slice/power/instances.tsv not read``
- limits without the margin: ``FAIL setup no power.macro_mw.fakeram_256x64``
- the two-lane record given for the four-lane top:
  ``FAIL report_top wsg_slice_lanes2 (checking wsg_slice)``

Spare cells and chains
======================

The floorplan check reads ``WSG_SPARE_GROUPS`` from the flow settings as it
reads ``MAX_ROUTING_LAYER``. Group G is complete when ``spare_G_inv``,
``_nand2``, ``_nor2``, ``_ao22``, ``_buf``, ``_flop`` and the tie cell
``spare_G_tie`` are all there, of kinds INV, NAND2, NOR2, AO22, BUF, SDF or
DFF, and TIE. Every complete group's flop must stand in a scan chain. The
spread uses the regions that the check already derives from the banks: each
lane's band under its stripes, each stripe's channel in the bank rows north
and south of the band, and the columns west and east of the stripes (only
the east one at two lanes). Each must hold at least one group, placed by the
mean of its cells' centres. That makes 10 regions at four lanes and 7 at two.

The scan chain count was already checked. The lengths are now held within
one flop over the 15 clk chains. The pclk chain is left out, since it holds
only the APB side's 379 flops.

========================================  =========  ==========================
input (two lanes unless named)            groups     result
========================================  =========  ==========================
1.2 layout, flow settings as committed    none set   9 FAIL, all spare items
1.2 layout, four lanes, as committed      none set   12 FAIL, all spare items
1.2 layout, settings with 2 groups        0 of 2     9 FAIL, all spare items
7 groups added to the DEF, 7 set          7 of 7     spread 7 of 7 PASS,
                                                     ``spare_flops`` FAIL
one group added, 2 set                    1 of 2     groups FAIL, spread 1 of 7
7 groups, ``spare_3_ao22`` an AO21        6 of 7     groups and channel 1 FAIL
chain 0 two flops short                   7 of 7     ``scan_lengths`` FAIL
========================================  =========  ==========================

The added groups are bare COMPONENTS lines, unconnected and not in any
chain, so ``spare_flops`` failed on every copy. All other items passed as
before (84 at two lanes, 73 at four, including ``scan_lengths`` at 475 to
476 and 636 to 637 flops).

Left open
=========

Until the flow settings give ``WSG_SPARE_GROUPS`` and the layouts hold the
groups, the floorplan check fails on both macros. None of the three checks
has run on a 1.3 layout or a 1.3 sign-off report.
