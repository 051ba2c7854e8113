Release 1.4 run
===============

The release run of commit bdafa48, on a clean clone with build/ empty,
rebuilt everything from synthesis to GDS and then judged it at both grades:

- ``make final backend-checks`` built the layout and ran the project's own
  post-layout checks (18.9 minutes, beside the metal-only rehearsal's
  sign-off run and three DRC draws);
- ``make release`` then ran ``make signoff`` at the release bars
  (``signoff run signoff/mfnr_g125.toml --release -j 8``: every check,
  nothing may be open), ``make signoff-1125`` at the release bars
  (``signoff run signoff/mfnr.toml --release -j 8``, the same layout at
  888.8 ps), ``make handoff`` and ``make handoff-readback`` (76.0 minutes).

Both ended with exit status 0. The DRC draws were stopped (SIGSTOP) from
the start of ``make release`` until both mutant checks had their verdicts,
so that the checks' proofs ran without that load. The lines quoted here are
in ``runs/excerpts/release-1.4.txt``.

Layout
------

The routed DEF has the same checksum as the one that signoff-1.4 and
signoff-1.4-1125 judged (``9cb456f6``). The flow runs at a fixed six
threads, so it repeats exactly. The GDS files differ in their time stamps,
and the worst paths of the release run's excerpt equal those of
``runs/excerpts/signoff-1.4-paths.txt`` line for line.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 606 s
   PASS  power        4 of 4 items passed, 1860 s
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  gatesim      24 of 24 items passed, 2144 s
   PASS  rtl          7 of 7 items passed, 2193 s
   PASS  mutants      2 of 2 items passed, 2287 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mfnr_g125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 2197 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mfnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of both runs equals that of signoff-1.4 and signoff-1.4-1125
to the last digit, but for the RTL simulation time. At 800.0 ps: setup
+27.5 ps at SS, hold +9.3 ps at FF, shift +4,423.0 ps, power 101.98 mW with
57.62 mW in the macros (44.36 mW in the standard cells, target at most
46.5), standard-cell area 14,372.6 um2 (at most 15,200), die 30,520.5 um2,
clock latency 282.3 ps and skew 28.6 ps at SS, clock-pin slew 35.3 ps at TT,
IR drop 1.36%, 796.7 cycles a tile, 134.1 ms a burst, mutants 90% and 85%,
coverage 100% and 100%, 74,214 cells at synthesis. At 888.8 ps: setup
+116.3 ps, power 93.34 mW with 53.26 mW in the macros (40.08 mW in the
standard cells), IR drop 1.25%, 149.0 ms a burst. The record checks passed
with all 17 figures within 2% of ``runs/signoff.csv``, whose ``mfnr_g125``
and ``mfnr`` rows the two runs with ``--record`` wrote. DRC judged the default
64 windows with no marker in each run.

These are the figures that the README gives for release 1.4, from
signoff-1.4 and signoff-1.4-1125, so the README stands as it is.

Own checks
----------

``make backend-checks`` passed all seven checks on the clone's layout: the
floorplan check (130 items, start 54.12%, placed 62.4%, 209 pins in place and
order, 26 slices in window and bit order, every register within 23.0 um of a
spare cluster), the clock tree (``clk`` 322.5 ps insertion and 46.7 ps skew at
worst of six scenes, ``pclk`` 110.1 and 17.1 ps), SLVT 12.99%, slice slack,
the shift simulation of all eight chains, and the four-state simulation with
both macro model sets.

Hand-off
--------

``make handoff`` wrote the views of the grade from the clone's database: GDS,
LEF, netlist, SPEF, Liberty at SS and FF with their reference arrivals, the
SDC of both modes (``func`` with ``clk`` at 800.0 ps), the pin order and the
manifest, which names commit bdafa48 with a clean tree. The read-back passed
16 of 16 rows (5 explained by clock reconvergence pessimism), and the LEF
check found every pin, the die size, the supply pins and the obstructions as
in the routed DEF. The LEF equals release 1.3's hand-off LEF byte for byte.
