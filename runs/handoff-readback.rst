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

In that first read-back eleven of the sixteen rows agreed within 5 ps; the
two SS output setup rows of the streams were 5.3 ps apart even without the
common clock path credit, and the inputs were 4.1 ps optimistic at SS.

Cause and second read-back
--------------------------

The flat side read the flow's own constraints, whose port budgets count from
the register nearest the mean clock arrival, picked again in each session.
In a session with only the SS corner loaded that is another register than the
one that the final SDC names (the final SDC was written with every corner
loaded), and the two arrivals differ by 4.1 ps. The wrapper counts from the
final SDC's register. The difference was one of constraints, not of the
model. From commit 1d929c1 the flat side reads the hand-off SDC, as the
wrapper does. ``make handoff-readback`` at 1d929c1, on the same hand-off
folder and layout, then passed all 16 rows (lines from
``runs/excerpts/handoff-readback.txt``):

.. code-block:: text

   group    direction corner check     flat    model difference  no crpr  verdict
   m_axis_  input     ss     setup    49.04    49.15      +0.11    49.04  pass
   m_axis_  output    ss     setup   145.20   130.30     -14.90   130.52  crpr
   s_axis_  input     ss     setup    62.79    62.91      +0.12    62.79  pass
   s_axis_  output    ss     setup   236.73   221.82     -14.91   222.05  crpr
   s_axis_  output    ff     hold     70.75    60.60     -10.15    60.70  crpr
   PASS 16 rows: 0 failed, 5 explained by crpr

Inputs now agree within 0.5 ps at both corners. At the outputs the model is
pessimistic by 10 to 15 ps, all of it the common clock path credit that the
flat layout gives between the launching register and the reference register
and that a model, with no internal clock path to share, cannot give; without
that credit the flat figures lie within 0.5 ps of the model's, except the APB
read data at SS (0.7 ps). In every row where the two differ by more than 1 ps
the model gives less slack, so a top timed with the views is not optimistic.
Timed with the hand-off SDC the flat inputs show about 4 ps more slack at SS
than sign-off's figures, which count from the register of the one-corner
session; the sign-off figures stand.

Not done: the read-back ran on one layout only. The release run of the
requirements, ``make signoff`` and ``make handoff`` on one clean checkout of
one commit, was not made.
