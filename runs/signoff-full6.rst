Sixth whole sign-off run
========================

The first whole run of release 1.1. The RTL of commit 46abc6b (bank clock
gates inferred by synthesis, registers without function removed, the output
FIFO cut to two beats, FFT delay lines as rings) was built from synthesis to
GDS with build/ empty, and ``signoff run`` judged it with every check in both
modes at SS, TT and FF, ``--record`` and eight jobs (52 minutes). The
project's own post-layout checks ran on the same layout afterwards. The
verdict lines are in ``runs/excerpts/signoff-full6.txt`` and the worst paths
in ``runs/excerpts/signoff-full6-paths.txt``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 3033 s
   PASS  gatesim      24 of 24 items passed, 3046 s
   PASS  mutants      2 of 2 items passed, 3125 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mfnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - signoff-full6
   * - ``cell_area_um2``
     - 16,052.4
     - 13,978.0
   * - power on the workload, standard cells, macros (mW)
     - 103.16, 49.87, 53.29
     - 92.66, 39.38, 53.28
   * - flop, clock tree and clock gate power in the sign-off's groups (mW)
     - sequential 26.69, clock 8.90
     - sequential 17.54, clock 8.01
   * - setup slack at SS, func and shift
     - +46.2 ps, +4,262.6 ps
     - +32.1 ps, +4,444.0 ps
   * - hold slack at FF
     - +8.6 ps
     - +7.1 ps
   * - clock latency and skew at SS (sign-off), slew at TT
     - 255.4 ps, 16.1 ps, 38.3 ps
     - 282.9 ps, 25.7 ps, 36.2 ps
   * - IR drop
     - 1.83%
     - 1.84%
   * - cells at synthesis, registers
     - 92,912, 20,964
     - 72,360, 19,671
   * - mutants caught, all and control
     - 90%, 85%
     - 86.7%, 85%
   * - RTL check, compare points on random cycles
     - 1,079 of 63,919
     - 1,062 of 60,040

Timing
------

Setup fell from +46.2 to +32.1 ps. The leakage recovery stage moves SLVT
cells to LVT until their paths keep 25 ps at SS in the flow's extraction, so
the margin left is what that stage leaves, not a limit of the logic. The
worst paths now lie in the FFT stages (stage counters into the butterfly
and the delay line, 20 to 28 stages); no path from ``m_axis_tready`` is
among the five worst, since the output FIFO's count is two bits (review row
R-10). The worst hold path at FF is a scan input into pipe B's reorder map
(+7.1 ps); the next are direct scan connections of the accumulators.

Mutants
-------

The check caught 26 of 30 mutants over all modules (86.7%, bar 85%) and 17
of 20 in control logic (85%, bar 70%). Of the two equivalent clock-gate
mutants of the merge, the check set one aside and left
``mfnr_merge_gain.sv:66`` undecided within its CPU limit, at eight jobs. The
other survivors are those of release 1.0: a unit clock gate held open, flags
reloaded with the value they hold and dead words written to the strip
buffer. The bank clock gates are inferred by synthesis and add no mutant
site to the RTL.

Own checks
----------

.. code-block:: text

   121 checks, 0 failed
   pass 209 signal pins at their places in flow/pin_order.txt (0 off: ; 0 missing: )
   worst insertion delay 318.8 ps in func_ss, worst skew 29.3 ps in func_ss
   pass SLVT is 7.53% of cells, within 32%
   pass 26 slices, no negative slack in 4 scenes
   scan shift: 8 chains passed
   four-state: no control output unknown in 20 pclk cycles after reset
   four-state: no control output unknown in 20 pclk cycles after reset

``make unit-power`` on this run (with release 1.0's table as baseline) gives
the same total as the sign-off, 92.659 mW, and wrote ``runs/unit-power-1.1.tsv``
and the table of the specification. The flop clock pins fell from 19.86 to
10.22 mW and the clock tree from 8.83 to 7.24 mW, while the 790 clock gates
draw 0.77 mW against 0.06. The units' own logic stays at 21.2 mW.

Not run on this layout: DRC draws beyond the default 76 windows, the
hand-off views and their read-back (these come with the release run).
