===========
drc-windows
===========

Sign-off's DRC runs the deck on clips of the GDS, one for each window of
the die's 23 x 16 grid of 368 windows (about 9.8 x 9.4 um each), and
judges 74 of them, a fifth, in each draw; ``--seed N`` draws others. On
the layout that ships (release 1.1, the ECO's GDS of ``make eco`` at
commit 63daf8d, the same layout as run ``signoff-record-1.1``), the default
draw of that run and further draws
``signoff run signoff/wsg_slice_eco.toml --only drc --seed N -j 3 --out
build/signoff/eco-drc-N`` ran, two at a time, each with its own ``--out``.
``scripts/drc_windows.py`` places each clip in the grid and counts the
windows judged; ``runs/drc-windows.csv`` lists the windows of every draw.

Every draw passed: no marker outside the classes that stock blocks break
(45,970 such markers in the default draw, not judged). There was
nothing to fix.

.. list-table::
   :header-rows: 1

   * - draw
     - windows judged
     - not judged before
   * - default (``signoff-record-1.1``)
     - 74
     - 74
   * - seed 1
     - 74
     - 44
   * - seed 2
     - 74
     - 32
   * - seed 3
     - 74
     - 17
   * - seed 4
     - 74
     - 14
   * - seed 5
     - 74
     - 13
   * - seed 6
     - 74
     - 9
   * - seed 7
     - 74
     - 7
   * - seed 8
     - 74
     - 9
   * - seed 9
     - 74
     - 1
   * - seed 10
     - 74
     - 0
   * - seed 11
     - 74
     - 3
   * - seed 12
     - 74
     - 5
   * - seed 13
     - 74
     - 5
   * - seed 14
     - 74
     - 3

After 15 draws, 236 of the 368 windows have been judged and 132 have
not. The grid, north up, column 0 at the west edge (``#`` judged, ``.`` not
judged, ``o`` not judged and without a standard cell)::

    15 #.o.##oo...oo#..oo...oo
    14 ##o###oo...oo#..oo..#oo
    13 #####.oo#.#oo#..oo#.#oo
    12 ##o###oo#.#oo###oo#.#oo
    11 ######.####.####.####..
    10 o####################.#
     9 o######################
     8 o.#####################
     7 ######################.
     6 #######################
     5 #####################.#
     4 ############.########..
     3 ##o###oo..#oo###oo#.#oo
     2 ##o###oo###oo..#oo#..oo
     1 ##o###oo...oo..#oo#..oo
     0 ##o#..oo...oo##.oo.#.oo

Of the 132 windows not judged, 74 hold no standard cell: they lie
over the SRAMs, the grid banks north and south of the lane stripes and
the kernel table at the west end of the central band, and the draws
have never picked one. The other
58 hold few cells, mostly along the banks' edges. The draws favour
windows dense with cells, and the last draws added a handful of new
windows each, so further draws will not reach the whole die in reasonable
time. The windows not judged, as column,row from the lower left::

   0,8 0,9 0,10 1,8 1,15 2,0 2,1 2,2 2,3 2,12 2,14 2,15 3,15 4,0 5,0 5,13
   6,0 6,1 6,2 6,3 6,11 6,12 6,13 6,14 6,15 7,0 7,1 7,2 7,3 7,12 7,13 7,14
   7,15 8,0 8,1 8,3 8,14 8,15 9,0 9,1 9,3 9,12 9,13 9,14 9,15 10,0 10,1
   10,14 10,15 11,0 11,1 11,2 11,3 11,11 11,12 11,13 11,14 11,15 12,0 12,1
   12,2 12,3 12,4 12,12 12,13 12,14 12,15 13,1 13,2 14,1 14,2 14,13 14,14
   14,15 15,0 15,13 15,14 15,15 16,0 16,1 16,2 16,3 16,11 16,12 16,13 16,14
   16,15 17,0 17,1 17,2 17,3 17,12 17,13 17,14 17,15 18,0 18,14 18,15 19,1
   19,2 19,3 19,12 19,13 19,14 19,15 20,0 20,1 20,2 20,15 21,0 21,1 21,2
   21,3 21,4 21,5 21,10 21,11 21,12 21,13 21,14 21,15 22,0 22,1 22,2 22,3
   22,4 22,7 22,11 22,12 22,13 22,14 22,15

``scripts/drc_windows.py`` exits 1 while a window is unjudged, as here, and
2 on a run that it cannot read (seen on a report without a drc check).
