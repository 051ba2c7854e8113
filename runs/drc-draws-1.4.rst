DRC draws over the release 1.4 die
==================================

Release 1.4 keeps the die of release 1.3, 190.944 x 159.84 um, which the drc
check cuts into 20 x 16 windows of 9.55 x 9.99 um, and judges 64 of them a
run. The layout is new, so the windows judged on release 1.3 and 1.3.1 do
not carry over. On the routed GDS of signoff-1.4 (checksum ``2ba2adcf`` at
the start and end of every draw) we ran nine seeded draws with
``signoff run signoff/mfnr_g125.toml --only drc --seed N -j 2``, each with
its own ``--out``, three at a time on cores 0 to 8 at low priority. The
seeds are the first nine of the order that ``scripts/drc_seed_plan.py``
gave for release 1.3's previews (``runs/drc-draws-1.3.rst``). The draws were
stopped (SIGSTOP) while a whole sign-off run's mutant check was running, so
their wall times (40 to 115 minutes) say little about their work.

Every draw ended in ``PASS  drc  3 of 3 items`` with no marker; each left
58,000 to 61,000 stock markers in the rules that stock blocks break too,
which the check does not judge. With the default draw of signoff-1.4 the ten
draws judged 251 of the 320 windows. The windows were placed by their vias
on the release 1.4 GDS (``scripts/drc_seed_plan.py`` over the run folders),
which puts the seeds' windows a little differently from release 1.3's
previews, so the order below is that of this layout.

.. code-block:: text

   step   draw  new aimed covered aimed covered
      0 default   64     0      64             0
      1     s4   51     0     115             0
      2    s33   37     0     152             0
      3     s2   32     0     184             0
      4    s40   24     0     208             0
      5    s19   15     0     223             0
      6    s14   10     0     233             0
      7    s21    9     0     242             0
      8    s29    5     0     247             0
      9    s30    4     0     251             0
   covered 251 of 320; no draw judges 69

The 69 windows that no draw judged (column, row; column 0 at the west edge
and row 0 at the south edge) are listed in full in
``runs/excerpts/drc-draws-1.4.txt``. 53 of them lie in the two southern and
two northern rows of macros (rows 0, 1, 14 and 15) or the two eastern
columns (18 and 19), where the SRAMs and the strip buffers stand. The other
16 are five on the west edge (column 0, rows 2, 8, 9, 12 and 13) and one
beside it (1, 12), six in row 13 below the northern macros (columns 8 to
13), and four in columns 13 to 15 of rows 2 and 3 above the southern
accumulator macros. Seeds 32, 38, 7,
20, 34, 35, 37, 6, 15, 23, 26, 10 and 16, which the release 1.3 plan put
next, were not run.

The metal-only rehearsal's run judged its default draw on the patched GDS,
with no marker; it is not counted here, since its GDS differs.
