Eighth whole sign-off run
=========================

The first whole run of release 1.3: the outline derived from the netlist at
53% starting utilization (commit 14b7ff7), the RTL with the input unit's
clock gate enable of commit ec093cc, built from synthesis to GDS.
``signoff run`` judged it with every check in both modes at SS, TT and FF,
``--record`` and eight jobs (50 minutes, beside DRC draws on six other
cores). The project's own post-layout checks ran on the same layout first.
The verdict lines are in ``runs/excerpts/signoff-full8.txt`` and the worst
paths in ``runs/excerpts/signoff-full8-paths.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 827 s
   PASS  equiv        6 of 6 items passed, 878 s
   PASS  lvs          7 of 7 items passed, 755 s
   OPEN  mutants      1 of 2 items passed, 2797 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 2858 s
   PASS  gatesim      24 of 24 items passed, 2970 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mfnr (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the mutant check passed. As in signoff-full7, the mutant
check left both equivalent clock-gate mutants of the merge undecided within
its CPU limit under load and caught 83.3%, so the run is open on the
pending item ``mfnr:mutants:all`` and is not a sign-off. The mutant draw is
the one of release 1.2: the change to the input unit moved no drawn mutant.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full7 (release 1.2)
     - signoff-full8
   * - die, core (um)
     - 203.904 x 170.64, 199.584 x 166.32
     - 190.944 x 159.84, 186.624 x 155.52
   * - ``die_area_um2`` (goal at most 31,000)
     - 34,794.2
     - 30,520.5
   * - starting utilization (flow), placed utilization
     - 46.0%, 54.2%
     - 53.5%, 61.8%
   * - ``cell_area_um2``, of it spares
     - 14,233.3, 282.0
     - 14,212.9, 282.0
   * - cells at synthesis, placed
     - 72,360, 82,188
     - 72,415, 82,085
   * - wire length, vias
     - 676,798 um
     - 691,729 um, 944,427
   * - power on the workload, standard cells, macros (mW)
     - 92.37, 39.08, 53.29
     - 92.18, 38.94, 53.25
   * - setup slack at SS, func and shift
     - +23.6 ps, +4,435.5 ps
     - +30.7 ps, +4,456.6 ps
   * - hold slack at FF
     - +8.7 ps
     - +6.5 ps
   * - clock latency and skew at SS (sign-off), slew at TT
     - 277.4 ps, 33.7 ps, 35.7 ps
     - 273.0 ps, 34.4 ps, 39.4 ps
   * - IR drop
     - 1.84%
     - 1.25%
   * - RTL check, compare points on random cycles
     - 1,062 of 60,040
     - 1,057 of 60,040

Timing
------

The input unit's clock gate is off the list of worst paths: its enable now
takes ``s_axis_tvalid`` through one gate (review row R-18). The worst setup
paths are the FFT butterflies of pipe B's lane 1 (+30.7 to +32.5 ps), inside
their slice windows, as in release 1.1. The worst hold path at FF is
+6.5 ps, from a write register of the accumulators, against +8.7 ps in
release 1.2. The wire length grew by 2.2% although the die is 12% smaller:
the unit regions hold the input unit and the APB registers at their pins,
and the configuration bus from the APB registers to the input unit now
crosses the southwest corner.

Own checks
----------

.. code-block:: text

   128 checks, 0 failed
   pass start utilization 53.54% (netlist, macros and spare cells) against 53% +- 2
   pass core 186.624 x 155.520 um as derived from the netlist's area (186.624 x 155.520)
   pass 209 signal pins at their places in flow/pin_order.txt (0 off: ; 0 missing: )
   pass spare cells 282.0 um2, 1.98% of standard-cell area against 2.0% +- 0.5
   pass spare cells 282.0 um2 placed, 282.0 um2 counted in the start utilization
   pass every register within 25 um of a spare cluster (worst 21.7 um, u_ola.slot_data[5][114]$_DFFE_PP_)
   worst insertion delay 318.5 ps in func_ss, worst skew 47.3 ps in func_ss
   FIGURE slvt_pct 8.21
   pass 26 slices, no negative slack in 4 scenes
   scan shift: 8 chains passed
   four-state: no control output unknown in 20 pclk cycles after reset

The floorplan check failed as it should on the placement of release 1.2
(start utilization 46.8% with the spares counted, core and seven macro
offsets), and the floorplan stage stopped as it should when run with the
outline of release 1.2 in the settings (review row R-13).
