Release 1.3 run
===============

The release run of commit 1c32650, on a clean clone with build/ empty,
rebuilt everything from synthesis to GDS and then judged it:

- ``make final backend-checks`` built the layout and ran the project's own
  post-layout checks (23.9 minutes, beside DRC draws on six other cores);
- ``make release`` then ran ``make signoff`` at the release bars
  (``signoff run --release -j 8``: every check, nothing may be open),
  ``make handoff`` and ``make handoff-readback`` on the same build
  (56.6 minutes).

Both ended with exit status 0. The lines quoted here are in
``runs/excerpts/release-1.3.txt``, and the worst paths in
``runs/excerpts/release-1.3-paths.txt``, which equal those of
``signoff-full8``. The DRC draws beside the run were stopped (SIGSTOP) from
the start of its mutant check until its verdict, 27 minutes, so that the
check's proofs ran without that load, and resumed after.

Layout
------

The routed DEF has the same checksum as that of ``signoff-full8``, whose
record the release commit carries. The flow runs at a fixed six threads, so
it repeats exactly. The GDS files differ in their time stamps.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 842 s
   PASS  power        4 of 4 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2669 s
   PASS  rtl          7 of 7 items passed, 2786 s
   PASS  mutants      2 of 2 items passed, 2867 s
   PASS  gatesim      24 of 24 items passed, 3016 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mfnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``signoff-full8``: die 30,520.5 um2 (goal at
most 31,000) around a core of 186.624 x 155.52 um, standard-cell area
14,212.9 um2 with the spares (release target at most 14,447), power
92.18 mW on the workload with 53.25 mW in the macros, so 38.94 mW in the
standard cells (release target at most 39.9), setup slack +30.7 ps at SS
(func) and +4,456.6 ps in shift, hold +6.5 ps at FF, clock latency 273.0 ps
and skew 34.4 ps at SS, clock-pin slew 39.4 ps at TT, IR drop 1.25%, 796.7
cycles a tile, 149.0 ms a burst, coverage 100% of lines and branches, 72,415
cells at synthesis. The record check passed with all 17 figures within 2% of
``runs/signoff.csv``, which ``signoff-full8`` wrote. The mutant check caught
86.7% over all modules (26 of 30, one of the two equivalent merge clock-gate
mutants decided) and 85% in control logic. DRC judged the default 76
windows with no marker.

Own checks
----------

.. code-block:: text

   128 checks, 0 failed
   netlist 15256.4 um2, spares 282.0 um2: core 186.624 x 155.520 um derived, 186.624 x 155.520 planned, start utilization 53.54%
   pass start utilization 53.54% (netlist, macros and spare cells) against 53% +- 2
   pass core 186.624 x 155.520 um as derived from the netlist's area (186.624 x 155.520)
   pass 209 signal pins at their places in flow/pin_order.txt (0 off: ; 0 missing: )
   pass spare cells 282.0 um2, 1.98% of standard-cell area against 2.0% +- 0.5
   pass spare cells 282.0 um2 placed, 282.0 um2 counted in the start utilization
   pass every register within 25 um of a spare cluster (worst 21.7 um, u_ola.slot_data[5][114]$_DFFE_PP_)
   worst insertion delay 318.5 ps in func_ss, worst skew 47.3 ps in func_ss
   pass SLVT is 8.21% of cells, within 32%
   pass 26 slices, no negative slack in 4 scenes
   scan shift: 8 chains passed
   four-state: no control output unknown in 20 pclk cycles after reset

Hand-off
--------

``make handoff`` built the views of the new outline and ``make
handoff-readback`` passed:

.. code-block:: text

   PASS every pin, the die size, the supply pins and the obstructions match
   PASS 16 rows: 0 failed, 5 explained by crpr

The LEF gives the die of 190.944 x 159.84 um, and its pins stand at the
offsets of ``flow/pin_order.txt``, on the same edges and in the same order
as before. The DRC draws beyond the default window set and the metal-only
ECO rehearsal ran on the same layout in other build folders
(runs/drc-draws-1.3.rst, runs/eco-rehearsal.rst).
