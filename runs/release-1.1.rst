Release 1.1 run
===============

The release run of commit 3d59345, on a clean clone with build/ empty,
rebuilt everything from synthesis to GDS and then judged it:

- ``make final backend-checks`` built the layout and ran the project's own
  post-layout checks (19.5 minutes);
- ``make release`` then ran ``make signoff`` at the release bars
  (``signoff run --release -j 8``: every check, nothing may be open),
  ``make handoff`` and ``make handoff-readback`` on the same build
  (58.2 minutes).

Both ended with exit status 0. The lines quoted here are in
``runs/excerpts/release-1.1.txt``, and the worst paths in
``runs/excerpts/release-1.1-paths.txt``.

Layout
------

The routed DEF has the same checksum as that of ``signoff-full6``, whose
record the release commit carries. The flow runs at a fixed six threads, so
it repeats exactly.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 742 s
   PASS  power        4 of 4 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 2825 s
   PASS  mutants      2 of 2 items passed, 2895 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mfnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``signoff-full6``: standard-cell area 13,978 um2
(release target at most 14,447), power 92.66 mW on the workload with 53.28 mW
in the macros, so 39.38 mW in the standard cells (release target at most
39.9), setup slack +32.1 ps at SS (func) and +4,444.0 ps in shift, hold
+7.1 ps at FF, clock latency 282.9 ps and skew 25.7 ps at SS, clock-pin slew
36.2 ps at TT, IR drop 1.84%, die 34,794 um2 (goal at most 34,795), 796.7
cycles a tile, 149.0 ms a burst, coverage 100% of lines and branches, 72,360
cells at synthesis. The record check passed with all 17 figures within 2% of
``runs/signoff.csv``, which ``signoff-full6`` wrote. The mutant check caught
86.7% over all modules (26 of 30) and 85% in control logic; as in
signoff-full6 it left ``mfnr_merge_gain.sv:66``, one of the two equivalent
merge clock-gate mutants, undecided at eight jobs. DRC judged the default 76
windows with no marker.

Own checks
----------

.. code-block:: text

   121 checks, 0 failed
   worst insertion delay 318.8 ps in func_ss, worst skew 29.3 ps in func_ss
   pass SLVT is 7.53% of cells, within 32%
   pass 26 slices, no negative slack in 4 scenes
   scan shift: 8 chains passed
   four-state: no control output unknown in 20 pclk cycles after reset
   four-state: no control output unknown in 20 pclk cycles after reset

Hand-off
--------

``make handoff`` built the views and ``make handoff-readback`` passed:

.. code-block:: text

   PASS every pin, the die size, the supply pins and the obstructions match
   PASS 16 rows: 0 failed, 5 explained by crpr

Not run: DRC draws beyond the default 76 windows on this layout.
