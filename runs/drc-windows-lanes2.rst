==================
drc-windows-lanes2
==================

The two-lane die (211.734 x 141.750 um) falls into a grid of 22 x 15 windows
of about 9.6 x 9.5 um, and sign-off's DRC runs the deck on the clips of 66
of these 330 windows in each draw, a fifth. ``--seed N`` draws others. We
ran the default draw and seeds 1 to 23 on the final layout of commit
90bdeae, which is the layout of release 1.2 (``6_final.gds`` sha256
5fb70ca79ed58fcaaf02..., ``6_final.def`` sha256 43c6df1be830765c6b4e...).
Each draw ran as

::

   signoff run signoff/wsg_slice_lanes2.toml --only drc --seed N -j 3 \
       --out build/signoff/lanes2-drc-N

three at a time, and the default draw (no ``--seed``) went to
``build/signoff/lanes2-drc-default``. The GDS hash was read before every
draw and again after the last one, and every run's report gives the same
input. The default draw is the one that the whole run ``signoff-record-1.2``
took, with the same markers.

``scripts/drc_windows.py`` places each clip in the grid and counts the
windows judged, as for release 1.1 (``runs/drc-windows.rst``). It needed no
change for the two-lane die. ``runs/drc-windows-lanes2.csv`` lists the
windows of every draw. To check the placement we also placed every clip by
its cells alone. 1,566 of the 1,584 clips land in the same window both ways.
The other 18 are one-cell clips of windows over an SRAM or the kernel table,
where the clipped wires lie in the window that the markers give and the one
cell lies in the next window.

Results
=======

Every draw passed. No marker lies outside the classes that stock blocks
break, so there is no judged marker to list and nothing to fix. The stock
markers, which are not judged, came to 38,514 to 43,419 a draw in 12 to 16
rules. Over all draws they fall in 17 rules, most of them in LIG.S.4-5,
M1.S.2, M4.S.5, M5.S.5 and the via enclosure rules V2.M3.AUX.2 to
V7.M8.AUX.2. A draw took 10 to 14 minutes of wall time with three running
side by side.

.. list-table::
   :header-rows: 1

   * - draw
     - windows judged
     - not judged before
     - stock markers
     - minutes
   * - default
     - 66
     - 66
     - 40,553
     - 11
   * - seed 1
     - 66
     - 43
     - 40,023
     - 11
   * - seed 2
     - 66
     - 30
     - 41,071
     - 10
   * - seed 3
     - 66
     - 22
     - 42,636
     - 11
   * - seed 4
     - 66
     - 18
     - 40,682
     - 10
   * - seed 5
     - 66
     - 11
     - 40,522
     - 11
   * - seed 6
     - 66
     - 5
     - 42,866
     - 13
   * - seed 7
     - 66
     - 12
     - 41,745
     - 12
   * - seed 8
     - 66
     - 5
     - 41,437
     - 12
   * - seed 9
     - 66
     - 4
     - 38,514
     - 13
   * - seed 10
     - 66
     - 8
     - 39,962
     - 12
   * - seed 11
     - 66
     - 3
     - 41,772
     - 13
   * - seed 12
     - 66
     - 0
     - 40,016
     - 12
   * - seed 13
     - 66
     - 5
     - 42,050
     - 11
   * - seed 14
     - 66
     - 3
     - 41,890
     - 12
   * - seed 15
     - 66
     - 4
     - 42,499
     - 11
   * - seed 16
     - 66
     - 1
     - 41,124
     - 11
   * - seed 17
     - 66
     - 0
     - 41,653
     - 11
   * - seed 18
     - 66
     - 3
     - 43,419
     - 12
   * - seed 19
     - 66
     - 2
     - 40,414
     - 13
   * - seed 20
     - 66
     - 2
     - 40,640
     - 13
   * - seed 21
     - 66
     - 0
     - 42,075
     - 14
   * - seed 22
     - 66
     - 0
     - 42,245
     - 14
   * - seed 23
     - 66
     - 0
     - 38,717
     - 14

Windows judged
==============

After 24 draws, 247 of the 330 windows have been judged and 83 have not. The
grid, north up, column 0 at the west edge (``#`` judged, ``.`` not judged,
``o`` not judged and without a standard cell)::

    14 o###oo.##oo###ooo##o##
    13 o####o###oo###oo###o..
    12 o###oo###oo####oo##o##
    11 o###oo.##ooo###oo##o##
    10 o.####################
     9 o#####################
     8 o#####################
     7 ######################
     6 o#####################
     5 ######################
     4 ######################
     3 o###oo####oo##o####o.#
     2 o.#######oo###ooo###..
     1 o.##oo.##ooo###oo##o..
     0 o.##o####ooo###oo##o..

Of the 83 windows not judged, 67 hold no standard cell. They lie over the
SRAMs, in the bank rows north and south of the central band (columns 0, 4,
5, 9 to 11, 14 to 16 and 19) and over the kernel table at the west end of
the band (column 0). The draws took 0 to 4 such windows each, and 18 of the
die's 85 windows without a cell have been judged. The other 16 hold few
cells (a median of 216, against 590 in the windows judged), in the narrow
strips of cells beside the banks' edges and the table. The draws favour
windows dense with cells, and the last ten added 0 to 4 new windows each
(the last three none), so further draws would take hours to reach the whole
die. The windows not judged, as column,row from the lower left::

   0,0 0,1 0,2 0,3 0,6 0,8 0,9 0,10 0,11 0,12 0,13 0,14 1,0 1,1 1,2 1,10 4,0
   4,1 4,3 4,11 4,12 4,14 5,1 5,3 5,11 5,12 5,13 5,14 6,1 6,11 6,14 9,0 9,1
   9,2 9,11 9,12 9,13 9,14 10,0 10,1 10,2 10,3 10,11 10,12 10,13 10,14 11,0
   11,1 11,3 11,11 14,2 14,3 14,13 14,14 15,0 15,1 15,2 15,11 15,12 15,13
   15,14 16,0 16,1 16,2 16,11 16,12 16,14 19,0 19,1 19,3 19,11 19,12 19,13
   19,14 20,0 20,1 20,2 20,3 20,13 21,0 21,1 21,2 21,13

``scripts/drc_windows.py`` exits 1 while a window is unjudged, as here.

Not run
=======

This record covers DRC alone. The other checks of the layout are those of
run ``signoff-record-1.2``. The windows listed above were not judged in any
draw, and no draw past seed 23 was run.
