DRC of the release 1.3.1 patch
==============================

The drc check cuts the die of release 1.3 into 20 x 16 windows of 9.55 x
9.99 um and judges 64 of them a run, and ``--seed`` draws others. The metal
patch of release 1.3.1 rerouted 35 nets (19 that had wires and 16 new ones),
so every window that holds a wire of one of them was judged on the patched
GDS.

Windows to judge
----------------

``scripts/eco_drc_windows.py`` reads the routed paths of the nets in the ECO
stage's ``touched_nets.txt`` from the patched DEF and maps every segment,
with 0.1 um around its centre line, to the windows. The clock leaf of the
request synchronizer and the scan enable ``net9`` were rerouted whole, so the
windows reach from the south edge to the input unit:

.. code-block:: text

   scripts/eco_drc_windows.py 190.944,159.84 build/eco_metal/mfnr_final.def \
       build/eco_metal/touched_nets.txt --draws previews.tsv --done default

   35 of 35 touched nets have wires in build/eco_metal/mfnr_final.def
   windows holding their wires: 21
     1,0 1,1 1,2 1,3 1,4 1,5 1,6 1,7 1,8 2,0 2,1 2,7 3,1 3,2 3,3 3,4 4,3 4,4 4,5 4,6 4,7
   draws that judge them, the ones done anyway first, then greedily:
     default    6 windows: 1,0 1,3 1,8 2,1 3,1 3,3 (done anyway)
     s36        7 windows: 1,2 1,5 1,7 4,3 4,4 4,5 4,7
     s31        5 windows: 1,1 2,7 3,2 3,4 4,6
     s8         2 windows: 1,4 1,6
     s9         1 windows: 2,0

The table of the windows that each seed draws is that of the 40 previews on
release 1.3's layout (runs/drc-draws-1.3.rst), and was not committed. The
windows that each draw judged were then placed again from its own window
layouts, so the table's role ends at picking the seeds.

Draws
-----

Seeds 36, 31, 8 and 9 ran with ``signoff run signoff/mfnr_eco.toml --only
drc --seed N -j 2``, each with its own ``--out``, side by side at low
priority beside the all-layer reference's sign-off (64 to 66 minutes each).
The default draw is that of ``signoff-1.3.1``. Every draw passed with no
judged marker. ``scripts/drc_windows.py`` placed the windows:

.. code-block:: text

   draw             windows   new  covered  judged   stock  verdict
   default               64    64       64       0   62298  pass
   s36                   64    47      111       0   62643  pass
   s31                   64    37      148       0   62654  pass
   s8                    64    21      169       0   62921  pass
   s9                    64    18      187       0   62277  pass
   covered 187 of 320 windows (20 x 16 of 9.55 x 9.99 um)

All 21 windows that hold a rerouted wire are among the 187 judged. Whether
each seed drew exactly its previewed windows on the patched GDS was not
compared window by window; the 21 were checked against the placed windows.

Against release 1.3
-------------------

The 66 windows that release 1.3's ten draws never judged lie in the macro
rows and the eastern columns and hold no rerouted wire, so the patch touches
none of them. The draws above judged two of them, (10, 13) and (1, 12),
whose content the patch left as it was, with no marker. 64 windows of the
die remain never judged on either layout. The other 233 windows judged on
release 1.3 hold no rerouted wire either, and their shapes are unchanged
(``base_layers`` frozen, and no rerouted net reaches them), so their verdict
stands for release 1.3.1.
