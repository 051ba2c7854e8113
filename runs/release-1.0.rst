Release 1.0 run
===============

The release run of commit 577e788, on a clean clone with
build/ empty, rebuilt everything from synthesis to GDS and then judged it:

- ``make final backend-checks`` built the layout and ran the project's own
  post-layout checks (39.7 minutes, beside eight DRC draws on the same
  machine);
- ``make release`` then ran ``make signoff`` at the release bars
  (``signoff run --release -j 8``: every check, nothing may be open),
  ``make handoff`` and ``make handoff-readback`` on the same build
  (54.1 minutes; the sign-off run took 48 minutes).

Both ended with exit status 0. The lines quoted here are in
``runs/excerpts/release-1.0.txt``.

Layout
------

The routed DEF has the same checksum as that of ``signoff-full5``, and the
GDS equals it shape for shape (KLayout's layout comparison; the files differ
only in their time stamps). The flow runs at a fixed six threads, so it
repeats exactly.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 2814 s
   PASS  mutants      2 of 2 items passed, 2827 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mfnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``signoff-full5`` except the mutant figure: setup
slack +46.2 ps at SS (func), +4,262.6 ps in shift, hold +8.6 ps at FF, clock
latency 255.4 ps and skew 16.1 ps at SS, clock-pin slew 38.3 ps at TT,
103.2 mW, IR drop 1.83%, die 34,794 um2 (goal at most 34,795), 796.7 cycles a
tile, 149.0 ms a burst, coverage 100% of lines and branches, 92,912 cells at
synthesis. The record check, which ``signoff-full5`` wrote, passed with all
17 figures within 2%. The mutant check caught 90% over all modules (27 of
30) and 85% in control logic (17 of 20): this time it set the two merge
clock-gate mutants aside by rule. DRC judged the default 76 windows with no
marker; ten draws over the same layout judged 279 of 378 (run record "DRC
draws over the die"). The RTL check left 1,079 of 63,919 compare points to
20,000 random cycles.

Own checks
----------

.. code-block:: text

   121 checks, 0 failed
   worst insertion delay 283.1 ps in func_ss, worst skew 37.9 ps in func_ss
   pass SLVT is 9.09% of cells, within 32%
   pass 26 slices, no negative slack in 4 scenes
   scan shift: 8 chains passed
   four-state: no control output unknown in 20 pclk cycles after reset

The floorplan, pin order and slice check ran on the routed DEF, the clock
tree script over SS, TT and FF in both modes, the slice slack report per
window (worst setup +37.2 ps at SS, worst hold +9.6 ps at FF), the scan shift
simulation through the eight chains, and the four-state simulation once with
held and once with unknown macro read data.

Hand-off
--------

``build/handoff`` holds the GDS, LEF, Liberty at SS and FF with their
reference arrival files, the final netlist, SPEF, the standalone ``func`` and
``shift`` SDC and the pin order, and a manifest naming commit 577e788 with a
checksum for each file. The LEF check passed (every pin, the die size, the
supply pins and the obstructions match the routed DEF), and the read-back
passed all 16 port-group rows, with the same figures as the second read-back
of the run record "Hand-off views and their read-back".

Not done in this run
--------------------

DRC beyond the default draw was not repeated; the ten draws ran on a GDS
equal to this one. The landing checks (``.ci/run``) are not part of the
release run.
