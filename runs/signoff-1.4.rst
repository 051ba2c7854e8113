Sign-off of release 1.4 (signoff-1.4)
=====================================

The first whole run of the 1.25 GHz grade: the RTL of release 1.3.1 folded
into the source (commit 471d92a) and built from synthesis to GDS with
``clk`` at 800.0 ps (commit ed071c4, ``make final``, 8.6 minutes).
``signoff run signoff/mfnr_g125.toml --record -j 8`` judged it with every
check in both modes at SS, TT and FF (40.5 minutes). Three DRC draws of the
same GDS were stopped (SIGSTOP) for the whole run, since they started
during it. The project's own post-layout checks (``make backend-checks``,
8.2 minutes) passed on the same layout first. The verdict lines are in
``runs/excerpts/signoff-1.4.txt`` and the worst paths in
``runs/excerpts/signoff-1.4-paths.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 658 s
   PASS  power        4 of 4 items passed, 1746 s
   PASS  clocks       16 of 16 items passed, 1815 s
   PASS  ir           2 of 2 items passed, 2077 s
   PASS  rtl          7 of 7 items passed, 2135 s
   PASS  drc          3 of 3 items passed, 2238 s
   PASS  gatesim      24 of 24 items passed, 2295 s
   PASS  mutants      2 of 2 items passed, 2407 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfnr_g125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The mutant check caught 90% of all and 85% of control
mutants, as in signoff-1.3.1. Its draw holds no mutant in the lines of the
``TAG_ERR`` clear; ``make tag-clear-mutants`` draws those. ``--record`` wrote
the ``mfnr_g125`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1.3.1 (888.8 ps)
     - signoff-1.4 (800.0 ps)
   * - cells at synthesis, placed
     - 72,363, 82,085
     - 74,214, 83,949
   * - ``cell_area_um2``, of it spares
     - 14,212.9, 282.0
     - 14,372.6, 282.0
   * - placed utilization
     - 61.8%
     - 62.4%
   * - wire length, vias
     - 691,901 um
     - 687,766 um, 945,841
   * - power on the workload: total, macros, standard cells (mW)
     - 92.19, 53.25, 38.94
     - 101.98, 57.62, 44.36
   * - of the standard cells: internal, switching, leakage (mW)
     -
     - 70.34, 17.80, 1.44 (macros' internal power included in the first)
   * - setup slack at SS, ``func`` and ``shift``
     - +30.7 ps, +4,456.8 ps
     - +27.5 ps, +4,423.0 ps
   * - hold slack at FF
     - +6.5 ps
     - +9.3 ps
   * - clock latency, skew at SS (sign-off's clock report)
     - 273.0 ps, 34.4 ps
     - 282.3 ps, 28.6 ps
   * - clock-pin slew at TT
     - 39.4 ps
     - 35.3 ps
   * - static IR drop
     - 1.25%
     - 1.36%
   * - ``tile_cycles``, ``burst_ms``
     - 796.7, 149.0 ms
     - 796.7, 134.1 ms
   * - coverage, mutants
     - 100/100, 90/85
     - 100/100, 90/85

The standard-cell power is ``power_mw`` less ``macro_power_mw``. The macros'
power rises with the clock rate. The
standard cells take 44.36 mW against the grade's target of 46.5 mW; at the
same energy a cycle, release 1.3.1's 38.94 mW would give 43.26 mW at 800 ps,
so the faster netlist costs about 1.1 mW (2.5%).

Worst paths
-----------

The worst setup path at SS runs from pipe A lane 1's reorder output into the
split's output word (+27.5 ps, 22 stages, 689.8 ps of data path). The next
are the same start into other bits of the word, and pipe A lane 1's stage 1
butterfly (``head_im`` to ``out_im``, +28.9 ps). The sums that ended the
worst paths of signoff-1.3.1 at 23 to 27 stages of full adders now take 20 to
23 stages of wider carry logic. The path from ``s_axis_tvalid`` into the
APB unit's core-side clock gate, which the reading of the grade expected to
miss (review row R-31), is not among the five worst of ``clk``.

The five worst hold paths at FF are scan links between flops of one bank
(+9.3 to +9.7 ps), each a flop's output into the next flop's scan input with
no cell between. signoff-1.3.1's worst (+6.5 ps, a register into an
accumulator macro's write data) is not among the ten that the report lists.
Hold at SS is +29.7 ps and at TT +16.7 ps.
