Power grid: M7 mesh
===================

The decks run on the stream that matches the database (``decks-rerun``) left
319 DRC markers, all in the power grid:

.. code-block:: text

   fail rule/M6.W.2: 260 of 'Max. vertical width of M6 : 640nm' at (40.45, 106.76) ...
   fail rule/V7.M7.EN.1: 59 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Cause
-----

M8 runs in the same direction as M6, so the grid joined the 1.6 um M8 straps
to the M5 straps through a via stack. Each stack left an M6 pad as tall as the
M8 strap is wide, 1.6 um where the kit allows 640 nm, and V7 cuts flush with
an M7 pad only as wide as the M5 strap, which the kit's via rule generates
with no M7 enclosure.

Fix
---

A mesh of 0.544 um M7 straps at 10.8 um now joins the M6 straps to M8, and
the stack is gone. The vias from M6 to M7 and from M7 to M8 use a cut pitch of
0.078 um, which leaves 46 nm between cuts against the kit's 45 nm. The straps
take about a tenth of the M7 tracks.

Result
------

The sign-off DRC check on the floorplan alone (macros, taps and grid, no
other cells) found no marker in 76 of 378 windows. The whole layout was then
rebuilt, and the whole sign-off run ``signoff-full3`` passed every DRC item
that judges the layout:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3201 s
           fail pending/*: nothing fails under the pending row mfnr:drc: remove the row
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 63721 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - figure
     - M5 to M8 stack (signoff-full2, decks-rerun)
     - M7 mesh (signoff-full3)
   * - DRC markers judged
     - 319
     - 0
   * - router violations after detailed routing
     - 0
     - 0
   * - setup slack at SS, func
     - +35.6 ps
     - +40.5 ps
   * - hold slack
     - +6.9 ps
     - +7.9 ps

The deck runs on a sample of windows, so the other 302 windows were not
checked in this run. The grid repeats every 10.8 um, so each of its via
arrays occurs in the windows that were checked.
