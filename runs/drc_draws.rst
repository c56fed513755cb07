Further DRC draws
=================

The sign-off's DRC check runs the kit's deck on a sample of the die's windows: 180 of 900 on
north and 202 of 1008 on base, drawn with more weight where the cells are dense. Each whole
sign-off run draws the default seed. The further draws ran ``signoff run signoff/bru.toml --only drc
--seed N -j 4`` with their own output folders on the routed layouts built from commit c5d86f0,
whose layout inputs equal those of the signed-off commit a89f359, with seeds 11 and 12 on each
floorplan.

.. list-table::
   :header-rows: 1

   * - floorplan, seed
     - verdict
     - windows
     - markers judged
     - markers in the rules that stock blocks break too (not judged)
   * - north, 11
     - PASS, 3 of 3 items, 1192 s
     - 180
     - 0
     - 218,960
   * - north, 12
     - PASS, 3 of 3 items, 1253 s
     - 180
     - 0
     - 214,289
   * - base, 11
     - PASS, 3 of 3 items, 1405 s
     - 202
     - 0
     - 239,782
   * - base, 12
     - PASS, 3 of 3 items, 1454 s
     - 202
     - 0
     - 238,141
   * - north, default (release-3)
     - PASS, 3 of 3 items, 3092 s
     - 180
     - 0
     - 214,247
   * - base, default (release-3)
     - PASS, 3 of 3 items, 2878 s
     - 202
     - 0
     - 238,452

The windows of each draw were listed from the window clips in its output folder by
``scripts/drc_windows.py``, which names a window by its centre, so that a window drawn twice is
counted once.

.. list-table::
   :header-rows: 1

   * - floorplan
     - windows shared by two draws
     - windows of all three draws
   * - north (default, 11, 12)
     - 70, 74 and 81
     - 351 of 900 (39%)
   * - base (default, 11, 12)
     - 92, 94 and 91
     - 379 of 1008 (38%)

Windows per tenth of the north die for seed 12 (north edge at the top)::

   0  1  1  0  0  1  0  1  1  0
   0  1  1  0  0  0  1  1  2  0
   0  1  1  0  0  1  0  0  0  0
   2  4  1  3  4  6  3  0  0  1
   8  5 11  5  7  6  4  5  4  6
   4  4  5  4  2  3  5  3  2  3
   4  2  6  2  1  0  5  1  2  2
   2  4  3  0  1  0  0  1  0  1
   1  1  1  0  0  0  1  0  0  1
   0  0  0  0  0  1  2  0  0  1

No draw found a marker, so no layout changed. About three fifths of each die's windows have not
been checked by any draw.

Draws on the release 1.2 ECO layouts
------------------------------------

The ECO layouts that release-8 built (commit e8e2957) were drawn with seeds 21 and 22 beside the
default seed of release-8's own sign-off, with ``signoff run signoff/bru_eco1.toml -D
variant=VARIANT --only drc --seed N -j 4`` and an output folder of their own, in the release
clone after its sign-off had passed the DRC check. The windows were listed with
``scripts/drc_windows.py``, which with ``--def`` also counts the ECO's added gates and buffers
(the cells named ``eco1_*``; the three new flops carry register names) whose origin lies within
5.5 um of a drawn window's centre, about half the side of one clip.

.. list-table::
   :header-rows: 1

   * - floorplan, seed
     - verdict
     - windows
     - markers judged
     - markers in the rules that stock blocks break too (not judged)
   * - north, default (release-8)
     - PASS, 3 of 3 items, 1658 s
     - 180
     - 0
     - 213,614
   * - north, 21
     - PASS, 3 of 3 items, 1324 s
     - 180
     - 0
     - 213,064
   * - north, 22
     - PASS, 3 of 3 items, 1380 s
     - 180
     - 0
     - 215,432
   * - base, default (release-8)
     - PASS, 3 of 3 items, 1712 s
     - 202
     - 0
     - 235,371
   * - base, 21
     - PASS, 3 of 3 items, 1590 s
     - 202
     - 0
     - 234,912
   * - base, 22
     - PASS, 3 of 3 items, 1446 s
     - 202
     - 0
     - 233,059

.. list-table::
   :header-rows: 1

   * - floorplan
     - windows shared by two draws
     - windows of all three draws
     - added ``eco1_*`` cells in a drawn window
   * - north (default, 21, 22)
     - 72, 88 and 82
     - 345 of 900 (38%)
     - 39 of 43
   * - base (default, 21, 22)
     - 86, 92 and 88
     - 388 of 1008 (38%)
     - 38 of 44

No draw found a marker. About three fifths of each ECO layout's windows, and 4 and 6 of the
added cells, lie in no drawn window.
