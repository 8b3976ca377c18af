===============
drc-windows-1.4
===============

Sign-off's DRC runs the deck on clips of the GDS, one for each window of a
grid over the die, and judges a fifth of the windows in each draw;
``--seed N`` draws others. The four-lane die (224.262 x 150.120 um) falls
into 23 x 16 windows of about 9.75 x 9.38 um, of which a draw takes 74; the
two-lane die (211.734 x 141.750 um) into 22 x 15 windows of about 9.62 x
9.45 um, of which a draw takes 66. Run ``signoff-record-1.4`` judged the
default draw of each 1.4 layout only. This record draws further seeds on
both 1.4 layouts until every window that holds standard cells has been
judged, or says which have not.

The layouts
===========

Both are the ECO layouts of release 1.4, built by ``make eco lanes2-eco``
at commit 9e41995 on an empty ``build/``. Their DEFs equal those of run
``eco-1.4`` (sha256 ac154f22d66bba48... four lanes, 199dbf0749c1c609...
two lanes); the GDS files that every draw read have sha256
bd2d276528a637a0... and 0d40e81b0af024e8... Every run's report names the
same inputs.

Method
======

Each draw ran as

::

   signoff run signoff/wsg_slice_eco.toml --only drc --seed N -j 3 \
       --out build/signoff/eco4-drc-N
   signoff run signoff/wsg_slice_lanes2_eco.toml --only drc --seed N -j 3 \
       --out build/signoff/eco2-drc-N

five at a time on the 15 cores, and the default draw without ``--seed``.
``scripts/drc_windows.py`` places each clip in the grid and counts the
windows judged, as for the earlier layouts (records drc-windows and
drc-windows-lanes2); ``runs/drc-windows-1.4.csv`` and
``runs/drc-windows-lanes2-1.4.csv`` list the windows of every draw.

The draws came in two parts.

1. Random draws: the default draw and seeds 1 upward, as they came, until
   the draws added only a window or two each.
2. Chosen draws: the windows still unjudged hold few cells, and the
   sampler, which favours windows dense with cells, reached them in few
   draws. From then on each seed was first tried: the run above was
   started and stopped once it had written its clips, about a minute and a
   half in and before the deck ran; its clips were placed by their cells,
   with the cell rule of ``scripts/drc_windows.py``; and only a seed with
   a clip in a window of standard cells not yet judged was run again,
   from the start and to its end. A seed that was tried and stopped judged
   nothing, made no report, and counts nowhere below. Seeds 200 and up
   were tried this way, in two ranges side by side at four lanes and three
   at two lanes: 75 at four lanes,
   of which 6 were drawn, and 149 at two lanes, of which 9 were drawn.
   At first the tried clips were placed by cells even where a clip held
   one cell over an SRAM, which sent seeds 206, 1208 and 1209 after
   windows 8,15, 20,3 and 18,0 that their markers show they did not
   judge; later tries skipped clips of fewer than 20 cells. Those draws
   count like any other, and seeds 229 and 245 judged 8,15 and 20,3.

The count in ``scripts/drc_windows.py`` changed once on the way (commit
c17b4f8). Two clips of the two-lane draws (seeds 10 and 27) over SRAMs
carried markers on M8 and M9 straps beyond their window, so the script
fell back to their one cell and placed them a window or two east; seed 27
then stopped the count with two clips in one window, as the script should.
A clip now goes to the window whose reach holds the most of its markers
and at least 95% of them. The four-lane draws place clip for clip as
before; the two-lane draw of seed 10 moved one clip from window 11,2 to
10,2, which its shapes show to be right. The earlier records were counted
with the earlier form and were not counted again. The new form still
stops with exit status 2 on a bad input: a copy of seed 27's run with one
clip and its report put in place of another gave "two clips in window
(7, 9)".

Results
=======

Every draw passed: 0 judged markers, no marker outside the rules that
stock blocks break too. There was nothing to fix. The stock markers, which
are not judged, came to 41,476 to 46,479 a draw at four lanes and 39,593
to 44,729 at two. A draw took 10.3 to 13.7 minutes at four lanes and 8.9
to 11.9 at two, five running side by side. In the tables, "not judged
before" counts in the table's order: the default draw, then the seeds
upward, so a chosen draw's new windows may stand against a random draw
of a higher seed that ran before it.

Four lanes: ``wsg_slice_eco``, 52 draws
----------------------------------------

The default draw, seeds 1 to 37, 39, 40, 42, 43, 45, 46, 48 and 49 (one of
the three lanes of random draws was stopped after seed 35 to give its cores
to the two-lane draws, so 38, 41, 44 and 47 were not drawn), and the
chosen seeds 202, 203, 206, 229, 1209 and 1211.

.. list-table::
   :header-rows: 1

   * - draw
     - windows judged
     - not judged before
     - stock markers
     - minutes

   * - default
     - 74
     - 74
     - 45,235
     - 12
   * - seed 1
     - 74
     - 48
     - 44,409
     - 12
   * - seed 2
     - 74
     - 41
     - 44,636
     - 12
   * - seed 3
     - 74
     - 27
     - 45,290
     - 12
   * - seed 4
     - 74
     - 19
     - 45,087
     - 12
   * - seed 5
     - 74
     - 14
     - 43,593
     - 12
   * - seed 6
     - 74
     - 11
     - 45,051
     - 11
   * - seed 7
     - 74
     - 9
     - 41,476
     - 12
   * - seed 8
     - 74
     - 6
     - 41,780
     - 11
   * - seed 9
     - 74
     - 5
     - 45,333
     - 11
   * - seed 10
     - 74
     - 3
     - 44,707
     - 11
   * - seed 11
     - 74
     - 3
     - 46,479
     - 11
   * - seed 12
     - 74
     - 7
     - 44,374
     - 11
   * - seed 13
     - 74
     - 5
     - 44,817
     - 11
   * - seed 14
     - 74
     - 4
     - 44,321
     - 11
   * - seed 15
     - 74
     - 2
     - 44,256
     - 12
   * - seed 16
     - 74
     - 2
     - 42,533
     - 12
   * - seed 17
     - 74
     - 1
     - 43,187
     - 12
   * - seed 18
     - 74
     - 3
     - 42,568
     - 14
   * - seed 19
     - 74
     - 1
     - 45,537
     - 13
   * - seed 20
     - 74
     - 2
     - 43,089
     - 13
   * - seed 21
     - 74
     - 1
     - 42,315
     - 13
   * - seed 22
     - 74
     - 0
     - 45,038
     - 13
   * - seed 23
     - 74
     - 1
     - 45,930
     - 12
   * - seed 24
     - 74
     - 1
     - 44,966
     - 12
   * - seed 25
     - 74
     - 2
     - 44,206
     - 12
   * - seed 26
     - 74
     - 1
     - 43,857
     - 12
   * - seed 27
     - 74
     - 2
     - 45,148
     - 12
   * - seed 28
     - 74
     - 1
     - 45,226
     - 11
   * - seed 29
     - 74
     - 2
     - 45,089
     - 11
   * - seed 30
     - 74
     - 0
     - 45,102
     - 11
   * - seed 31
     - 74
     - 0
     - 42,122
     - 12
   * - seed 32
     - 74
     - 2
     - 43,347
     - 11
   * - seed 33
     - 74
     - 2
     - 45,236
     - 13
   * - seed 34
     - 74
     - 0
     - 45,786
     - 13
   * - seed 35
     - 74
     - 0
     - 44,301
     - 13
   * - seed 36
     - 74
     - 1
     - 46,344
     - 11
   * - seed 37
     - 74
     - 0
     - 43,719
     - 12
   * - seed 39
     - 74
     - 0
     - 45,338
     - 11
   * - seed 40
     - 74
     - 2
     - 42,967
     - 12
   * - seed 42
     - 74
     - 0
     - 44,842
     - 11
   * - seed 43
     - 74
     - 1
     - 43,872
     - 11
   * - seed 45
     - 74
     - 1
     - 43,266
     - 11
   * - seed 46
     - 74
     - 0
     - 42,603
     - 11
   * - seed 48
     - 74
     - 1
     - 45,529
     - 10
   * - seed 49
     - 74
     - 0
     - 42,361
     - 11
   * - seed 202
     - 74
     - 1
     - 45,472
     - 14
   * - seed 203
     - 74
     - 1
     - 43,662
     - 12
   * - seed 206
     - 74
     - 1
     - 44,532
     - 12
   * - seed 229
     - 74
     - 2
     - 45,595
     - 10
   * - seed 1209
     - 74
     - 2
     - 45,976
     - 12
   * - seed 1211
     - 74
     - 1
     - 45,928
     - 12

Two lanes: ``wsg_slice_lanes2_eco``, 55 draws
---------------------------------------------

The default draw, seeds 1 to 39 and 121 to 126 (a third lane of random
draws, started at 121), and the chosen seeds 204, 205, 245, 1200, 1205,
1208, 1230, 2201 and 2214.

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
     - 41,525
     - 11
   * - seed 1
     - 66
     - 42
     - 40,137
     - 10
   * - seed 2
     - 66
     - 31
     - 41,245
     - 10
   * - seed 3
     - 66
     - 20
     - 43,816
     - 11
   * - seed 4
     - 66
     - 19
     - 42,206
     - 9
   * - seed 5
     - 66
     - 14
     - 40,545
     - 10
   * - seed 6
     - 66
     - 6
     - 42,861
     - 10
   * - seed 7
     - 66
     - 12
     - 41,920
     - 9
   * - seed 8
     - 66
     - 4
     - 42,368
     - 9
   * - seed 9
     - 66
     - 2
     - 39,738
     - 10
   * - seed 10
     - 66
     - 7
     - 40,947
     - 10
   * - seed 11
     - 66
     - 6
     - 42,936
     - 10
   * - seed 12
     - 66
     - 0
     - 41,784
     - 11
   * - seed 13
     - 66
     - 4
     - 42,134
     - 10
   * - seed 14
     - 66
     - 1
     - 42,114
     - 12
   * - seed 15
     - 66
     - 4
     - 43,142
     - 11
   * - seed 16
     - 66
     - 1
     - 41,334
     - 11
   * - seed 17
     - 66
     - 0
     - 41,701
     - 12
   * - seed 18
     - 66
     - 2
     - 43,476
     - 10
   * - seed 19
     - 66
     - 3
     - 41,505
     - 11
   * - seed 20
     - 66
     - 2
     - 41,185
     - 10
   * - seed 21
     - 66
     - 0
     - 43,277
     - 10
   * - seed 22
     - 66
     - 1
     - 41,974
     - 9
   * - seed 23
     - 66
     - 0
     - 39,593
     - 10
   * - seed 24
     - 66
     - 1
     - 40,394
     - 10
   * - seed 25
     - 66
     - 1
     - 41,791
     - 10
   * - seed 26
     - 66
     - 2
     - 42,775
     - 11
   * - seed 27
     - 66
     - 3
     - 43,478
     - 11
   * - seed 28
     - 66
     - 1
     - 41,375
     - 10
   * - seed 29
     - 66
     - 0
     - 40,815
     - 10
   * - seed 30
     - 66
     - 1
     - 41,192
     - 10
   * - seed 31
     - 66
     - 2
     - 42,657
     - 10
   * - seed 32
     - 66
     - 0
     - 41,746
     - 10
   * - seed 33
     - 66
     - 1
     - 42,433
     - 10
   * - seed 34
     - 66
     - 1
     - 43,771
     - 9
   * - seed 35
     - 66
     - 0
     - 40,770
     - 9
   * - seed 36
     - 66
     - 0
     - 42,055
     - 9
   * - seed 37
     - 66
     - 1
     - 43,337
     - 9
   * - seed 38
     - 66
     - 0
     - 41,177
     - 9
   * - seed 39
     - 66
     - 1
     - 41,083
     - 9
   * - seed 121
     - 66
     - 3
     - 42,963
     - 10
   * - seed 122
     - 66
     - 0
     - 42,163
     - 10
   * - seed 123
     - 66
     - 3
     - 43,143
     - 9
   * - seed 124
     - 66
     - 1
     - 40,303
     - 9
   * - seed 125
     - 66
     - 0
     - 40,692
     - 10
   * - seed 126
     - 66
     - 0
     - 40,322
     - 9
   * - seed 204
     - 66
     - 2
     - 42,111
     - 12
   * - seed 205
     - 66
     - 1
     - 44,729
     - 10
   * - seed 245
     - 66
     - 1
     - 41,095
     - 9
   * - seed 1200
     - 66
     - 1
     - 41,133
     - 12
   * - seed 1205
     - 66
     - 2
     - 42,432
     - 10
   * - seed 1208
     - 66
     - 1
     - 43,229
     - 10
   * - seed 1230
     - 66
     - 1
     - 42,710
     - 9
   * - seed 2201
     - 66
     - 1
     - 40,377
     - 12
   * - seed 2214
     - 66
     - 1
     - 43,164
     - 10

Windows judged
==============

After 52 draws, 316 of the four-lane slice's 368 windows have been judged
(against 269 on the 1.1 layout), and after 55 draws 280 of the two-lane
slice's 330 (against 247 on the 1.2 layout). The grids, north up, column 0
at the west edge (``#`` judged, ``.`` not judged, ``o`` not judged and
without a standard cell)::

   four lanes
     15 ##o###o####oo###o####o#
     14 ######oo###oo####o#####
     13 ###########oo###oo####o
     12 ##o####o###o##########o
     11 #######################
     10 o######################
      9 o######################
      8 o######################
      7 #######################
      6 #######################
      5 #######################
      4 #######################
      3 ##o###oo####o####o###oo
      2 ##o###oo########o####oo
      1 ######o####oo###oo###oo
      0 ######oo..#oo#####.##oo

   two lanes
     14 o########oo###o#o#####
     13 o########oo########o##
     12 ####oo###o#####oo##o##
     11 o###oo###oo########o##
     10 o#####################
      9 o#####################
      8 ######################
      7 ######################
      6 o#####################
      5 ######################
      4 ######################
      3 o###oo####o###o#######
      2 o########o#o####o##o.#
      1 o###oo###ooo####o##o#.
      0 o########oo####oo##o##

Not every window that holds standard cells has been judged. Three are left
at four lanes, 8,0, 9,0 and 18,0 (column,row from the lower left), at the
die's south edge between SRAMs of the south bank row, with 127, 291 and
94 cells against a median of 653 in the windows judged; and two at two
lanes, 20,2 and 21,1, at the south end of the east column, with 228 and
333 cells against a median of 530. The sampler rarely draws them: placed
by their cells, no clip of the 75 seeds tried at four lanes or the 149 at
two lay in one of them, and the tries were stopped at the end of the
time given to this record, so these five stay open. The other 49 and 48 windows not judged hold no
standard cell: they lie over the SRAMs, in the bank rows north and south of
the lane stripes, and over the kernel table at the west end of the central
band. The windows not judged, as column,row from the lower left:

- four lanes: 0,8 0,9 0,10 2,2 2,3 2,12 2,15 6,0 6,1 6,2 6,3 6,14 6,15 7,0 7,2 7,3 7,12 7,14 8,0 9,0 11,0 11,1 11,12 11,13 11,14 11,15 12,0 12,1 12,3 12,13 12,14 12,15 16,1 16,2 16,13 16,15 17,1 17,3 17,13 17,14 18,0 21,0 21,1 21,2 21,3 21,15 22,0 22,1 22,2 22,3 22,12 22,13
- two lanes: 0,0 0,1 0,2 0,3 0,6 0,9 0,10 0,11 0,13 0,14 4,1 4,3 4,11 4,12 5,1 5,3 5,11 5,12 9,0 9,1 9,2 9,11 9,12 9,13 9,14 10,0 10,1 10,3 10,11 10,13 10,14 11,1 11,2 14,3 14,14 15,0 15,12 16,0 16,1 16,2 16,12 16,14 19,0 19,1 19,2 19,11 19,12 19,13 20,2 21,1

``scripts/drc_windows.py`` exits 1 while a window is unjudged, as here.

Not run
=======

This record covers DRC alone; the other checks of the 1.4 layouts are
those of runs ``signoff-record-1.4`` and ``signoff-release-1.4``. The five
windows of standard cells listed above were not judged in any draw. The
draws of the 1.3 layouts, which the ECO changed only on M1 to M6 over the
APB column and lane 0, were not run.
