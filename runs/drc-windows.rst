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
``scripts/drc_windows.py`` places each clip in the grid, as the window
whose clip holds all the markers of the clip's report, and counts the
windows judged; ``runs/drc-windows.csv`` lists the windows of every draw.
An earlier form of the script placed a clip by its cells alone; it put the
one-cell clip of a window over an SRAM into the window below in draws 1
and 9, and stopped on two clips in one window in draw 22. Placed by their
markers, 219 of 222 clips of draws 1, 9 and 22 land where their cells put
them, and the other three are those one-cell clips.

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
     - 15
   * - seed 5
     - 74
     - 13
   * - seed 6
     - 74
     - 9
   * - seed 7
     - 74
     - 8
   * - seed 8
     - 74
     - 9
   * - seed 9
     - 74
     - 2
   * - seed 10
     - 74
     - 1
   * - seed 11
     - 74
     - 3
   * - seed 12
     - 74
     - 6
   * - seed 13
     - 74
     - 5
   * - seed 14
     - 74
     - 4
   * - seed 15
     - 74
     - 4
   * - seed 16
     - 74
     - 3
   * - seed 17
     - 74
     - 1
   * - seed 18
     - 74
     - 1
   * - seed 19
     - 74
     - 2
   * - seed 20
     - 74
     - 5
   * - seed 21
     - 74
     - 1
   * - seed 22
     - 74
     - 2
   * - seed 23
     - 74
     - 2
   * - seed 24
     - 74
     - 1
   * - seed 25
     - 74
     - 3
   * - seed 26
     - 74
     - 2

After 27 draws, 269 of the 368 windows have been judged and 99 have
not. The grid, north up, column 0 at the west edge (``#`` judged, ``.`` not
judged, ``o`` not judged and without a standard cell)::

    15 ##o###oo...oo#.#oo#..##
    14 ##o###oo...oo#..oo...##
    13 #####.###.#oo#.#oo#.##o
    12 ##o####o###oo#########o
    11 ###########.#########.#
    10 #####################.#
     9 o######################
     8 o######################
     7 ######################.
     6 #######################
     5 #######################
     4 #######################
     3 ##o###oo..##o####o#.#oo
     2 ##o###oo####o..#o##..oo
     1 ##o###oo#..oo#.#o#...oo
     0 ##o#..oo...oo###oo.#.oo

Of the 99 windows not judged, 57 hold no standard cell: they lie
over the SRAMs, the grid banks north and south of the lane stripes and
the kernel table at the west end of the central band. The draws took 0 to
3 such windows each, and 19 of the die's 76 windows without a cell have
been judged. The other 42 hold few cells (a median of 229, against 622 in
the windows judged), mostly along the banks' edges. The draws favour
windows dense with cells, and the last ten added 1 to 5 new windows each,
so further draws would take many hours to reach the whole die.
The windows not judged, as column,row from the lower left::

   0,8 0,9 2,0 2,1 2,2 2,3 2,12 2,14 2,15 4,0 5,0 5,13 6,0 6,1 6,2 6,3 6,14
   6,15 7,0 7,1 7,2 7,3 7,12 7,14 7,15 8,0 8,3 8,14 8,15 9,0 9,1 9,3 9,13
   9,14 9,15 10,0 10,1 10,14 10,15 11,0 11,1 11,11 11,12 11,13 11,14 11,15
   12,0 12,1 12,2 12,3 12,12 12,13 12,14 12,15 13,2 14,1 14,2 14,13 14,14
   14,15 15,14 16,0 16,1 16,2 16,13 16,14 16,15 17,0 17,3 17,13 17,14 17,15
   18,0 18,1 18,14 19,1 19,2 19,3 19,13 19,14 19,15 20,0 20,1 20,2 20,14
   20,15 21,0 21,1 21,2 21,3 21,10 21,11 22,0 22,1 22,2 22,3 22,7 22,12
   22,13

``scripts/drc_windows.py`` exits 1 while a window is unjudged, as here, and
2 on a run that it cannot read (seen on a report without a drc check).
