DRC draws over the die
======================

The drc check judges 76 of the die's 378 windows in one run, as the sign-off
command draws them, and ``--seed`` draws others. We ran ``--only drc`` on the
routed GDS of the pin-order layout (the layout of ``signoff-full5``; the DEF
of the build used here equals that run's), each draw with its own ``--out``,
and tabulated the windows with ``scripts/drc_windows.py``.

.. code-block:: text

   draw             windows   new  covered  judged   stock  verdict
   dev-slack             76    76       76       0   63653  pass
   drc-seed1             76    54      130       0   66516  pass
   covered 130 of 378 windows (21 x 18 of 9.71 x 9.48 um)

``dev-slack`` is the default draw, the same one that the whole sign-off run
makes. No marker was judged in either draw. The stock markers lie in the
rules that the kit's own blocks break too, which the check does not judge.

Not done: only two of the ten draws were made, since each took about an hour
beside the whole sign-off run on a shared machine. 248 windows have not been
judged on this layout. Draws with seeds 2 to 9 remain open.
