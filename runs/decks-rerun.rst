Decks on the mended GDS
=======================

After the GDS merge was given every LEF, the flow was rebuilt from a clean
checkout of commit 5e0de1b and the sign-off command ran its LVS check alone on
the new stream (``--only drc,lvs``).

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 320 s
           fail pending/*: nothing fails under the pending row mfnr:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Every LVS item that judges the layout passed: the stream holds the same cells
in the same places as the database, and every pin and port lies on its net.
The only failure was the stale pending row, which has been removed. DRC judged the
same stream and passed 3 of its 5 items (the stream matches the database);
the two failed rules both lie in the power grid:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 1055 s
           fail rule/M6.W.2: 260 of 'Max. vertical width of M6 : 640nm' at (40.45, 106.76) ...
           fail rule/V7.M7.EN.1: 59 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (153.66, 48.14) ...

Both sit on the M5 strap columns where the supply via stacks rise from M5 to
M8: the stacked vias leave M6 landing pads wider than 640 nm and V7 cuts
short of M7 enclosure. The grid's via stacks need narrower pads and a cut
pitch of their own, which has not been done.
