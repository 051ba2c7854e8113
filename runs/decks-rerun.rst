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
The only failure was the stale pending row, which has been removed. The DRC
result of this run was not yet in when these records were written, so the
DRC row stays open with the figure of the back end's own earlier run (316
markers in the power grid).
