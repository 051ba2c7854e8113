Hand-off views and their read-back
==================================

``make handoff`` and ``make handoff-readback`` ran at commit ecf597f on the
layout of ``signoff-full5`` (the stages up to the repair round copied from a
build of the same flow inputs; the final stage was rerun, since the views
part of its script had changed). The folder ``build/handoff`` holds the GDS,
the LEF, Liberty at SS and FF, the final netlist, SPEF, the ``func`` and
``shift`` SDC, the pin order and a manifest with the source commit and a
checksum for each file. Neither SDC reads a file outside the folder.

The LEF check passed: every one of the 209 signal pins and both supply pins
match the routed DEF in layer and rectangle, the die is 203.904 x 170.64 um,
the supply pins are on M9 and the obstructions cover M1 to M7.

For the read-back a wrapper instantiates ``mfnr`` from the LEF and one
Liberty file at a time, with the port budgets of the ``func`` SDC, and the
worst slack of each port group is compared with the flat routed layout timed
with SPEF at the same corner. Lines from ``runs/excerpts/handoff-readback.txt``:

.. code-block:: text

   group    direction corner check     flat    model difference  no crpr  verdict
   m_axis_  input     ss     setup    45.06    49.15      +4.09    45.06  pass
   m_axis_  output    ss     setup   155.27   130.30     -24.97   135.55  FAIL
   s_axis_  input     ss     setup    58.81    62.91      +4.10    58.81  pass
   s_axis_  output    ss     setup   246.81   221.82     -24.99   227.08  FAIL
   s_axis_  output    ff     hold     78.68    60.60     -18.08    56.96  crpr
   FAIL 16 rows: 2 failed, 3 explained by crpr

Eleven of the sixteen rows agree within 5 ps. At the outputs the model is
pessimistic: the flat run credits the clock path that the launching register
shares with the register that the port budget counts from, and the model has
no internal clock path to share. Timed without that credit the flat figures
come within 5 ps for three rows, and within 5.3 ps for the two SS output
setup rows of the streams, which therefore stay as a listed miss of 0.3 ps
over the bound. In every output row the model gives less slack than the flat
layout, so a top timed with the views is not optimistic there. At the inputs
the model is optimistic by 4.1 ps at SS, since the one-corner session counts
the port budgets from a different reference register than the SDC names.

Not done: the read-back ran on one layout only. The release run of the
requirements, ``make signoff`` and ``make handoff`` on one clean checkout of
one commit, was not made.
