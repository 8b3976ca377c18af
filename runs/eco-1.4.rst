=======
eco-1.4
=======

Release 1.4 makes an APB transfer to an unmapped address end with PSLVERR 1,
as a metal-only ECO on the routed 1.3 databases of both macros
(*wsg_slice specification*, section Metal-only ECO). We ran ``make eco
lanes2-eco`` with the scripts of commit 7d9ecc2. It starts from the 1.3
final databases (four-lane DEF sha256 e75c7f41d3c6..., two-lane
d335a5a9efb6...) and wrote the ECO layouts to
``build/flow/base/results/asap7/wsg_slice/eco`` and
``build/flow/lanes2/results/asap7/wsg_slice_lanes2/eco`` (``6_final.def``
sha256 ac154f22d66b... and 199dbf0749c1...). Each macro took about 90 s:
the edit 20 s, the routing session 4 s, the final report and the GDS the
rest.

.. image:: ../doc/eco_apb.png
   :width: 420

The four-lane APB corner after the ECO (``make pictures``), with the 13 new
nets in blue. The kernel table is the red
block at the lower left and bank 0 of lane 0 the green one right of the APB
column. The fourth group stands in lane 0's north channel beyond it.

The term
========

The PSLVERR register's new D input is its 1.3 D input ORed with R, the net
at the PREADY register's D pin, ANDed with the idle state and the unmapped
decode of ``word_q`` (design review row E1). The script found the same
registers in both netlists (``u_apb.apb_pslverr$_DFF_P_``,
``u_apb.ready_q$_DFF_P_``, ``u_apb.word_q[0..9]$_DFF_P_`` and
``u_apb.state[0..1]$_DFFE_PP_``, all QN-only scan flops), and mapped the
term onto 13 spare cells as the specification's table gives: four NAND2,
four NOR2, three AO22 (one with a pair left on the tie cell as an AND2, one
with the 1.3 D on both B pins as an OR) and two inverters. It took each
cell from the group nearest the PSLVERR register that still had one of its
kind, so four groups serve at each lane count. No cell was added, removed,
moved or resized, and no spare flop was used.

Four lanes
----------

Groups ``spare_35``, ``spare_14`` and ``spare_53`` stand in the APB column
(9.2, 29.3 and 39.5 um from the PSLVERR register, measured to their tie
cells), and ``spare_2`` in lane 0's north channel across bank 0 (46.2 um).
The 31 changed nets took 771.6 um of wire together. Distances are
Manhattan, between cell centres.

.. list-table::
   :header-rows: 1

   * - spare cell
     - place (um)
     - to the PSLVERR register (um)
     - output net
     - wire (um)
     - layers
   * - ``spare_35_nand2``
     - 16.4, 142.2
     - 9.5
     - ``upper_98``
     - 0.7
     - M2 to M4
   * - ``spare_14_nand2``
     - 5.5, 123.8
     - 29.5
     - ``upper_76``
     - 29.9
     - M2 to M5
   * - ``spare_35_nor2``
     - 16.8, 142.2
     - 10.0
     - ``upper_clear``
     - 31.3
     - M2 to M6
   * - ``spare_53_nand2``
     - 15.5, 112.2
     - 38.6
     - ``upper_set``
     - 0.3
     - M2 to M3
   * - ``spare_14_nor2``
     - 5.0, 124.1
     - 29.7
     - ``both_40``
     - 30.3
     - M2 to M6
   * - ``spare_35_inv``
     - 16.5, 142.4
     - 9.3
     - ``either_40_n``
     - 29.6
     - M2 to M5
   * - ``spare_35_ao22``
     - 17.7, 142.2
     - 10.8
     - ``clear_21``
     - 30.7
     - M2 to M6
   * - ``spare_14_ao22``
     - 5.7, 124.1
     - 29.0
     - ``lower_fits``
     - 0.7
     - M2 to M4
   * - ``spare_14_inv``
     - 5.2, 124.1
     - 29.5
     - ``lower_over``
     - 22.6
     - M2 to M6
   * - ``spare_53_nor2``
     - 15.4, 111.9
     - 38.7
     - ``mapped``
     - 55.6
     - M2 to M6
   * - ``spare_2_nand2``
     - 46.8, 136.2
     - 45.8
     - ``busy``
     - 0.4
     - M2 to M4
   * - ``spare_2_nor2``
     - 46.8, 135.9
     - 46.1
     - ``idle_unmapped``
     - 55.5
     - M2 to M6
   * - ``spare_53_ao22``
     - 15.9, 112.2
     - 39.0
     - ``error_eco``
     - 39.0
     - M2 to M5

The existing nets that gained or lost a pin, as rerouted:

.. list-table::
   :header-rows: 1

   * - net
     - carries
     - wire (um)
     - layers
   * - ``_000472_``
     - ``state[0]``, inverted
     - 47.0
     - M2 to M6
   * - ``_000473_``
     - ``state[1]``, inverted
     - 47.1
     - M2 to M6
   * - ``_001386_``
     - ``word_q[0]``, inverted
     - 30.4
     - M2 to M5
   * - ``_001387_``
     - ``word_q[1]``, inverted
     - 17.9
     - M2 to M6
   * - ``_001388_``
     - ``word_q[2]``, inverted
     - 19.0
     - M2 to M5
   * - ``_001389_``
     - ``word_q[3]``, inverted
     - 29.6
     - M2 to M6
   * - ``_001390_``
     - ``word_q[4]``, inverted
     - 26.0
     - M2 to M5
   * - ``_001391_``
     - ``word_q[5]``, inverted
     - 47.0
     - M2 to M6
   * - ``_001392_``
     - ``word_q[6]``, inverted
     - 28.1
     - M2 to M6
   * - ``_001393_``
     - ``word_q[7]``, inverted
     - 26.3
     - M2 to M5
   * - ``_001394_``
     - ``word_q[8]``, inverted
     - 19.3
     - M2 to M5
   * - ``_001395_``
     - ``word_q[9]``, inverted
     - 19.0
     - M2 to M6
   * - ``_037950_``
     - the PSLVERR register's 1.3 D
     - 36.2
     - M2 to M5
   * - ``_046185_``
     - the PREADY register's D
     - 42.7
     - M2 to M6
   * - ``spare_14_low``
     - tie of its group
     - 2.5
     - M2 to M4
   * - ``spare_2_low``
     - tie of its group
     - 2.8
     - M2 to M5
   * - ``spare_35_low``
     - tie of its group
     - 1.8
     - M2 to M4
   * - ``spare_53_low``
     - tie of its group
     - 2.3
     - M2 to M4

Two lanes
---------

Groups ``spare_2`` (4.6 um), ``spare_38`` (35.1 um), ``spare_13`` (50.6 um)
and ``spare_11`` (59.5 um) served. The 31 changed nets took 998.1 um of
wire together.

.. list-table::
   :header-rows: 1

   * - spare cell
     - place (um)
     - to the PSLVERR register (um)
     - output net
     - wire (um)
     - layers
   * - ``spare_2_nand2``
     - 29.2, 136.2
     - 4.8
     - ``upper_98``
     - 0.3
     - M2
   * - ``spare_38_nand2``
     - 28.5, 106.0
     - 35.8
     - ``upper_76``
     - 35.2
     - M2 to M6
   * - ``spare_2_nor2``
     - 28.8, 136.2
     - 5.2
     - ``upper_clear``
     - 48.4
     - M2 to M6
   * - ``spare_13_nand2``
     - 71.0, 130.3
     - 51.0
     - ``upper_set``
     - 0.3
     - M2
   * - ``spare_38_nor2``
     - 28.8, 106.5
     - 34.9
     - ``both_40``
     - 36.9
     - M2 to M6
   * - ``spare_2_inv``
     - 29.2, 135.9
     - 5.1
     - ``either_40_n``
     - 35.3
     - M2 to M6
   * - ``spare_2_ao22``
     - 29.5, 136.5
     - 4.3
     - ``clear_21``
     - 35.4
     - M2 to M6
   * - ``spare_38_ao22``
     - 29.1, 106.2
     - 34.8
     - ``lower_fits``
     - 1.2
     - M2 to M4
   * - ``spare_38_inv``
     - 28.4, 106.5
     - 35.3
     - ``lower_over``
     - 68.7
     - M2 to M6
   * - ``spare_13_nor2``
     - 71.3, 130.3
     - 51.3
     - ``mapped``
     - 91.2
     - M2 to M6
   * - ``spare_11_nand2``
     - 23.1, 88.2
     - 58.9
     - ``busy``
     - 1.3
     - M2 to M5
   * - ``spare_11_nor2``
     - 22.5, 88.7
     - 59.0
     - ``idle_unmapped``
     - 93.0
     - M2 to M6
   * - ``spare_13_ao22``
     - 71.3, 130.0
     - 51.6
     - ``error_eco``
     - 52.3
     - M2 to M6

.. list-table::
   :header-rows: 1

   * - net
     - carries
     - wire (um)
     - layers
   * - ``_00472_``
     - ``state[0]``, inverted
     - 63.1
     - M2 to M6
   * - ``_00473_``
     - ``state[1]``, inverted
     - 60.4
     - M2 to M6
   * - ``_01386_``
     - ``word_q[0]``, inverted
     - 39.7
     - M2 to M6
   * - ``_01387_``
     - ``word_q[1]``, inverted
     - 7.9
     - M2 to M5
   * - ``_01388_``
     - ``word_q[2]``, inverted
     - 8.0
     - M2 to M5
   * - ``_01389_``
     - ``word_q[3]``, inverted
     - 40.9
     - M2 to M6
   * - ``_01390_``
     - ``word_q[4]``, inverted
     - 37.3
     - M2 to M6
   * - ``_01391_``
     - ``word_q[5]``, inverted
     - 54.3
     - M2 to M6
   * - ``_01392_``
     - ``word_q[6]``, inverted
     - 38.9
     - M2 to M6
   * - ``_01393_``
     - ``word_q[7]``, inverted
     - 36.8
     - M2 to M6
   * - ``_01394_``
     - ``word_q[8]``, inverted
     - 5.0
     - M2 to M6
   * - ``_01395_``
     - ``word_q[9]``, inverted
     - 4.6
     - M2 to M5
   * - ``_37107_``
     - the PREADY register's D
     - 49.3
     - M2 to M6
   * - ``_37219_``
     - the PSLVERR register's 1.3 D
     - 42.7
     - M2 to M6
   * - ``spare_11_low``
     - tie of its group
     - 3.1
     - M2 to M5
   * - ``spare_13_low``
     - tie of its group
     - 1.9
     - M2 to M5
   * - ``spare_2_low``
     - tie of its group
     - 1.5
     - M2 to M5
   * - ``spare_38_low``
     - tie of its group
     - 3.2
     - M2 to M5

Routing and layers
==================

The routing session (``eco/route.tcl``) read the edited DEF, turned every
other net into special wiring (62,707 nets and 1,079,012 shapes at four
lanes, 46,681 nets and 853,842 shapes at two) and routed the 31 changed
nets from M2 to M6. The global router routed all 31, with a first overflow
of 7 tracks on 5 gcell edges at two lanes that its own passes cleared, and
the detailed router ended with 0 violations at both lane counts. Only the
wiring of those 31 nets was then copied into the edited database
(``eco/splice.py``, ``eco/finish.tcl``). On a trial run a DEF written from
that database was equal, line for line, to the edited DEF with the routing
session's entries of the 31 nets pasted in.

Against the 1.3 DEF, the ECO DEF differs only in the 31 nets' entries and
the NETS count. Their old wiring used M1 to M4 with V1 to V3 at four lanes
and M1 to M5 with V1 to V4 at two, and their new wiring uses M1 to M6 with
V1 to V5 (a via's metal counted on both its layers). Shapes therefore
changed on M1 to M6 and V1 to V5 only, and none on M7 to M9 or V6 to V8.
The nets cross bank 0 on M5 and M6, which the SRAMs leave free. Sign-off's
frozen check confirmed it on both layouts (12 of 12 items: base layers,
ports, pins, pin order, outline, clock tree and the held layers), with 0
cells added, removed, moved or resized and 31 nets rerouted, the goal's
bound. The 31 are the 13 new nets, the 14 that gained or lost a pin (ten
word bits, two state bits, the PREADY register's D net and the PSLVERR
register's old D net) and the four groups' tie nets, whose wiring ran to
pins that moved away. Both LEFs came out byte for byte as in 1.3.

Spare groups left
=================

Every used group keeps its buffer and its flop, ``spare_53`` (four lanes)
and ``spare_13`` (two lanes) also an inverter, and ``spare_2`` (four lanes)
and ``spare_11`` (two lanes) an inverter and an AO22. The next groups near
the APB unit are whole:

.. list-table::
   :header-rows: 1

   * - macro
     - whole groups, distance from the PSLVERR register (um)
   * - four lanes
     - ``spare_33`` 63.6, ``spare_9`` 70.1, ``spare_63`` 87.1, ``spare_67`` 87.9
   * - two lanes
     - ``spare_26`` 64.2, ``spare_34`` 68.9, ``spare_39`` 75.0, ``spare_31`` 83.9

A later change in the four-lane APB unit therefore finds no whole group in
the APB column, and the next ones lie beyond bank 0 or the kernel table.

Timing of the term
==================

``scripts/eco_paths.tcl`` times the paths into the PSLVERR register's D pin,
all of which now run through the term, on the ECO netlist with the flow's
extracted parasitics, each corner on its own copy:

.. list-table::
   :header-rows: 1

   * - macro
     - setup at SS, func
     - setup at SS, shift
     - hold at FF, func
     - hold at FF, shift
   * - four lanes
     - +9,169.2 ps
     - +4,169.2 ps
     - +112.4 ps
     - +123.6 ps
   * - two lanes
     - +8,857.6 ps
     - +3,857.6 ps
     - +130.2 ps
     - +130.2 ps

The worst setup path at four lanes runs from ``u_apb.word_q[0]`` through
six spare cells to the D pin in 836 ps, of which the last stage
(``spare_53_ao22`` with its 39 um net) takes 123 ps::

   154.5  240.9 v u_apb.word_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    92.5  333.3 ^ spare_14_nor2/Y (NOR2x1_ASAP7_75t_R)
    78.8  412.2 v spare_35_inv/Y (INVx1_ASAP7_75t_R)
    59.8  472.0 v spare_14_ao22/Y (AO22x1_ASAP7_75t_R)
    41.1  513.1 ^ spare_14_inv/Y (INVx1_ASAP7_75t_R)
    83.0  596.2 v spare_53_nor2/Y (NOR2x1_ASAP7_75t_R)
   114.1  710.3 ^ spare_2_nor2/Y (NOR2x1_ASAP7_75t_R)
   122.7  833.0 ^ spare_53_ao22/Y (AO22x1_ASAP7_75t_R)
     3.2  836.1 ^ u_apb.apb_pslverr$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
          9169.2   slack (MET)

The worst hold path comes from the APB reset synchronizer through the last
AO22 alone (41 ps). In shift mode the D pin is not selected, and its
figures are the same paths against the 5 ns shift period.

Sign-off
========

Run ``signoff-record-1.4`` signed off both ECO layouts with
``signoff/wsg_slice_eco.toml`` and ``signoff/wsg_slice_lanes2_eco.toml``
(``runs/signoff-record-1.4.rst``), 31 checks each. Beside the 1.3 record
of the same configurations' starting layouts, every figure of
``runs/signoff.csv`` is equal but these:

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes, 1.3
     - four lanes, 1.4
     - two lanes, 1.3
     - two lanes, 1.4
   * - setup slack, func, SS
     - +21.2 ps
     - +21.2 ps
     - +12.622 ps
     - +12.749 ps
   * - hold slack, worst corner
     - +8.669 ps
     - +8.683 ps
     - +12.2 ps
     - +12.2 ps
   * - power_mw
     - 101.628 mW
     - 101.630 mW
     - 81.096 mW
     - 81.098 mW
   * - liberty_power_mw
     - 89.728 mW
     - 89.730 mW
     - 60.696 mW
     - 60.698 mW
   * - wire length
     - 497,912 um
     - 498,615 um
     - 479,198 um
     - 480,121 um
   * - synthesized cells
     - 49,761
     - 50,070
     - 34,538
     - 34,475

The wire grew by 703 and 923 um, the new wiring of the 31 nets less their
old wiring. The power grew by 2 uW at both lane counts, the switching of
the new nets and gates on the sustained run, where every APB access is
mapped. At two lanes the new wires run beside the net of
``clkbuf_leaf_0_clk`` and add 0.2 fF to it (81.89 to 82.09 fF), which moves
the clock arrivals by about 0.1 ps and with them the mean arrival from
which the stream port budgets count, so the worst setup path (the same
``s_axis_tvalid`` to ``u_ingress.entry_q[0][17]``) gained 0.13 ps. The
four-lane hold moved by 0.014 ps in the same way. ``synth_cells`` counts
``files.synth``, the patched RTL synthesized on its own for the equivalence
checks. The decode adds about 15 gates there, and the optimizer's other
choices move the count by +309 and -63 cells. The layouts hold exactly the
1.3 cells (0 added, removed, moved or resized), so the placed cell area is
unchanged. Equivalence (``equiv``, against that netlist) and the RTL
comparison (``rtl``, against the patched RTL) passed on both ECO netlists,
and ``make equiv-eco`` and ``make equiv-lanes2-eco`` proved them
EQUIVALENT to the patched RTL in 20 s and 8 s. The 1.3 netlist against the
patched RTL is NOT-EQUIVALENT at ``apb_pslverr``, as it must be.

The patched bench passed its twelve runs (16 items with the planted
checks) at both lane counts on the patched RTL, and sign-off's gate-level
check ran all twelve, ``test=unmapped`` among them, on the patched
synthesis and on the ECO netlist from three random start states and from
all ones, and all passed. Both planted faults failed the bench: the 1.3
RTL in ``test=registers`` and the unreset term with ``apb_pslverr 1
without apb_pready``. Coverage is 100% of 760 lines and 303 branches at
four lanes and 758 of 760 and 301 of 302 at two, as at 1.3, and the
mutant draws left the same survivors as 1.3 (93.3% and 90% at both lane
counts).

Not run
=======

Capture-mode test of the new term was not simulated, and the ECO's nets
were not checked for crosstalk, which no limit asks for.
