DRC draws over the release 1.3 die
==================================

The die of release 1.3 is 190.944 x 159.84 um, which the drc check cuts into
20 x 16 windows of 9.55 x 9.99 um. A run judges a fifth of them, 64 of the
320 (76 of 378 on the larger die of release 1.2), and ``--seed`` draws
others. On the routed GDS of release 1.3 we ran the default draw and nine
seeded draws with ``signoff run signoff/mfnr.toml --only drc --seed N -j 2``,
each with its own ``--out``, at low priority beside the release run and the
ECO rehearsal. At most three draws ran at a time on cores 9 to 14, and three
more on cores 0 to 8 once those runs had ended. The windows are placed by
their vias with ``scripts/drc_windows.py``.

The GDS had the same checksum (``f363acf7``) at the start of every draw and
after the last one. The release build wrote a GDS that differs from it only
in its time stamps. KLayout's layout comparison finds the same shapes, and
the two routed DEFs have the same checksum. The drc check of the
release run drew the same 64 windows as our default draw, judged no marker
and counted the same 62,300 stock markers.

Aiming the seeds
----------------

A draw cuts all its windows before the deck starts, so a run stopped after
the cut shows which windows a seed draws. We previewed seeds 1 to 40 this
way on the release 1.3 layout, two at a time (218 to 347 s each). Each
preview's windows were placed at once and its window layouts deleted, so
only the table of windows was kept. Every full draw cut the same windows as
its preview.

``scripts/drc_seed_plan.py`` ordered the seeds greedily, with a window
counted twice if it lies in a macro row (rows 0 and 1 at the south edge, 14
and 15 at the north edge) or in one of the two eastern columns (18 and 19,
over the strip buffers). These are 104 windows. Seed 4 was picked from the
first eleven previews and started while the others ran, so the plan takes
it as run:

.. code-block:: text

   drc_seed_plan.py 190.944,159.84 --from-table previews.tsv \
       --aim-rows 0,1,14,15 --aim-columns 18,19 --done s4 --target 240

   step   draw  new aimed covered aimed covered
      0 default   64    11      64            11
      1     s4   51    12     115            23 run
      2    s40   36     8     151            31
      3    s29   30     5     181            36
      4    s33   22     3     203            39
      5    s30   14     6     217            45
      6     s2   15     1     232            46
      7    s19   10     2     242            48 target
      8    s14    6     3     248            51
      9    s21    6     2     254            53
     10    s32    4     3     258            56

Together the 40 seeds draw 279 of the 320 windows, and 69 of the 104 aimed
ones. Seeds 14 and 21 ran beyond the target on cores that were free by then.

Placing the windows
-------------------

Vias reach about 0.6 um past the edge of the window whose layout holds them.
On this die the V5 cuts of the power grid (24 x 288 nm, under the M6 strap at
y = 19.26 um) reach 0.87 um below row 2. That is past the 0.7 um margin that
``drc_windows.py`` allowed, and the first two previews failed to place. The
margin is now 1.0 um. Every other via of the first two previews reached at
most 0.66 um past its window. The seven draws of release 1.2 give the same
table and map as before.

Results
-------

``drc_windows.py --list`` over the ten draws:

.. code-block:: text

   draw             windows   new  covered  judged   stock  verdict
   default               64    64       64       0   62300  pass
   s4                    64    51      115       0   61582  pass
   s40                   64    36      151       0   60451  pass
   s29                   64    30      181       0   58680  pass
   s33                   64    22      203       0   60693  pass
   s30                   64    14      217       0   64140  pass
   s2                    64    15      232       0   61844  pass
   s19                   64    10      242       0   59568  pass
   s14                   64     6      248       0   59827  pass
   s21                   64     6      254       0   62283  pass
   covered 254 of 320 windows (20 x 16 of 9.55 x 9.99 um)
   not judged: 66
     ######.#.#.......#..
     .#####....#...#.##..
     .#######......####..
     ..################..
     ###################.
     ####################
     .###################
     .###################
     ####################
     ####################
     ####################
     ####################
     #############.####..
     .############.#.##..
     .#####.#.####.###...
     .####..#.......#.#..
   not judged, by row (0 at the south edge): columns
     row 15 (149.85 to 159.84 um): 6 8 10 11 12 13 14 15 16 18 19
     row 14 (139.86 to 149.85 um): 0 6 7 8 9 11 12 13 15 18 19
     row 13 (129.87 to 139.86 um): 0 8 9 10 11 12 13 18 19
     row 12 (119.88 to 129.87 um): 0 1 18 19
     row 11 (109.89 to 119.88 um): 19
     row  9 ( 89.91 to  99.90 um): 0
     row  8 ( 79.92 to  89.91 um): 0
     row  3 ( 29.97 to  39.96 um): 13 18 19
     row  2 ( 19.98 to  29.97 um): 0 13 15 18 19
     row  1 (  9.99 to  19.98 um): 0 6 8 13 17 18 19
     row  0 (  0.00 to   9.99 um): 0 5 6 8 9 10 11 12 13 14 16 18 19

No draw judged a marker. In the map north is at the top, and ``#`` is a
window judged at least once.

The ten draws judged 254 of the 320 windows, and 53 of the 104 aimed ones.
The eight planned draws alone judged 242. The 66 windows still unjudged lie
mostly where the macros stand:

- 35 in the four northern rows (12 to 15), under and between ``u_tr0``,
  ``u_ref``, ``u_acc0`` and ``u_acc1`` (columns 6 to 16), over ``u_ola0``
  (columns 18 and 19) and at the west edge.
- 28 in the four southern rows (0 to 3), under and beside ``u_tr1``,
  ``u_acc2``, ``u_acc3`` and ``u_ola1``, along the south edge and at the
  west edge.
- 3 elsewhere: column 19 of row 11 at the foot of ``u_ola0``, and column 0
  of rows 8 and 9 at the west edge.

By column, 17 of them lie in the two eastern columns and 8 in column 0.

43 of the 66 overlap a macro and 31 are at least half under one. Of the 35
windows of the die that are at least half under a macro, 4 are judged, and
seeds 1 to 40 draw only 14 of them. 41 of the 66 are drawn by none of these
seeds. Past seed 21 the plan adds about 4 windows a draw, so the remaining
windows stay unjudged on this layout.

Run times
---------

.. list-table::
   :header-rows: 1

   * - draw
     - cores
     - start (UTC)
     - end (UTC)
     - seconds
   * - default
     - 9 to 14
     - 10:17:49
     - 11:08:18
     - 3029
   * - s4
     - 9 to 14
     - 11:08:18
     - 12:01:55
     - 3218
   * - s40
     - 9 to 14
     - 11:58:46
     - 13:39:32
     - 6046
   * - s29
     - 9 to 14
     - 11:58:46
     - 13:39:48
     - 6062
   * - s33
     - 9 to 14
     - 12:02:01
     - 13:43:18
     - 6077
   * - s30
     - 0 to 8
     - 13:25:34
     - 14:09:49
     - 2656
   * - s2
     - 0 to 8
     - 13:25:36
     - 14:09:08
     - 2612
   * - s19
     - 0 to 8
     - 13:25:38
     - 14:07:35
     - 2517
   * - s14
     - 9 to 14
     - 13:47:05
     - 14:23:38
     - 2193
   * - s21
     - 9 to 14
     - 13:47:08
     - 14:24:06
     - 2218

Seeds 40, 29 and 33 were stopped twice, from 12:06 to 12:33 and from 12:56
to 13:23, while the mutant checks of the release run and of the ECO
rehearsal ran, so each of them ran for about 47 minutes. Seeds 30, 2 and 19
ran on cores 0 to 8 once the release and ECO runs had ended. A draw took 36
to 54 minutes of running, and the cut took about five minutes of that.
