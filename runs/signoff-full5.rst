Fifth whole sign-off run
========================

The flow was rebuilt from a clean clone of commit 38c2ce9, with build/ empty,
from synthesis to GDS. This is the first layout whose pins come from the pin
order file, with every bus in bit order. The post-layout checks of
``make signoff`` ran on it, then ``signoff run`` with every check in both
modes at SS, TT and FF, ``--record`` and ten cores (45 minutes). The verdict
lines are in ``runs/excerpts/signoff-full5.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  mutants      2 of 2 items passed, 2233 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mfnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals now include the outline fixed at RTL freeze, ``die_area_um2`` at
most 34,795 um2; the die is 34,794 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full4
     - signoff-full5
   * - setup slack at SS, func
     - +40.5 ps
     - +46.2 ps
   * - setup slack at SS, shift
     - +4,272.6 ps
     - +4,262.6 ps
   * - hold slack at FF
     - +7.9 ps
     - +8.6 ps
   * - clock latency and skew at SS (sign-off)
     - 262.2 ps, 14.4 ps
     - 255.4 ps, 16.1 ps
   * - clock slew at TT
     - 34.7 ps
     - 38.3 ps
   * - power on the workload
     - 103.3 mW
     - 103.2 mW
   * - static IR drop
     - 1.84%
     - 1.83%
   * - DRC markers judged
     - 0
     - 0
   * - mutants caught, all and control
     - 90%, 85%
     - 86.7%, 85%
   * - die area (goal)
     - not judged
     - 34,794 um2

The project's own scripts on the same layout: the floorplan check on the
placed and on the routed DEF (121 checks each, every pin at its place in the
pin order file), worst clock insertion delay 283.1 ps and worst skew 37.9 ps
over SS, TT and FF and both modes (both in ``func_ss``), 9.09% SLVT cells,
every slice register in its window and order with no negative slack in any
scene (worst setup 37.2 ps in ``pipe_a_lane1_stage2``, worst hold 9.6 ps in
``pipe_b_lane1_reorder``), all eight scan chains shifting, and no control
output unknown after reset, with either set of macro models.

The mutant figure fell from 90% to 86.7% of all, still over the bar of 85%:
one of the two equivalent clock-gate mutants of the merge
(``mfnr_merge.sv:29``) was left undecided in this run, as the mutant check's
proofs depend on the machine's load (see ``runs/mutant-proof-time.rst``).

Not covered by this run: DRC judged 76 of the die's 378 windows, and one more
draw raised that to 130 (``runs/drc-draws.rst``). Macro timing, power and drop
rest on typical-only views and are estimates.
