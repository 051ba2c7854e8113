All-layer reference of release 1.3.1
====================================

Release 1.3.1 goes in as a metal-only change, so its layout keeps the cells
of release 1.3. The next base-layer revision will start from the changed RTL
through the normal flow instead, so we ran that RTL once through the whole
flow and the whole sign-off of ``signoff/mfnr.toml``, to know that it closes
at every target before it is needed.

How it was run
--------------

A clone of the repository at commit 84a192c, with ``eco/tag_err_w1c/rtl.patch``
applied to ``rtl/``, ran ``make final`` (22 minutes at the flow's six threads,
beside other jobs). The clone was then brought to commit 12e7846, whose flow
and RTL patch are the same, and ``eco/tag_err_w1c/tb.patch`` of that commit
and ``eco/tag_err_w1c/signoff.patch`` were applied. The latter adds the new
crossing to ``signoff/mfnr.common.toml`` by the RTL's register names, which
the normal flow keeps. Then:

.. code-block:: text

   signoff run signoff/mfnr.toml -j 8 --record --out build/signoff/reference
   make backend-checks

The sign-off took 43 minutes, beside DRC draws and testbench work at a load
of about 20 on 15 cores. ``--record`` wrote the clone's own
``runs/signoff.csv``, which was not kept. The testbench of that commit is
the change's first version. It lacked the checks that commit 0b4ef3c added
for review rows R-20 to R-22 and R-26 to R-28, so those checks were not run
on this layout.

Result
------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mfnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-full8)
     - all-layer reference of 1.3.1
   * - setup at SS, hold at FF
     - +30.7 ps, +6.5 ps
     - +22.5 ps, +8.6 ps
   * - shift setup at SS
     - +4,456.6 ps
     - +4,484.8 ps
   * - standard-cell area, of it spares
     - 14,213 um2, 282
     - 14,215 um2, 282
   * - standard-cell power, total power
     - 38.94, 92.18 mW
     - 39.45, 92.71 mW
   * - die, start utilization, placed utilization
     - 30,521 um2, 53.54%, 61.8%
     - 30,521 um2, 53.52%, 61.8%
   * - wire length
     - 691,729 um
     - 685,488 um
   * - clock insertion, skew (own script), clock slew at TT
     - 318.5, 47.3 ps, 39.4 ps
     - 320.8, 43.8 ps, 37.3 ps
   * - SLVT share, IR drop
     - 8.21%, 1.25%
     - 9.24%, 1.25%
   * - tile cycles, burst, coverage, mutants
     - 796.7, 149.0 ms, 100/100, 83.3% (release run 86.7%)
     - 796.7, 149.0 ms, 100/100, 90% / 85%
   * - own post-layout checks
     - 128 of 128 and the other scripts
     - 128 of 128 floorplan checks (worst register 23.3 um from a spare
       cluster), 26 slices with no negative slack, 8 chains shift, both
       four-state simulations pass

Every target of releases 1.0 to 1.3 holds. The worst setup path
(``runs/excerpts/reference-1.3.1-paths.txt``) runs from ``s_axis_tvalid``
into the enable of the core side's clock gate in the APB registers, at
+22.5 ps. That term is ``cfg_take``, which release 1.3 already had; the change
adds a term from two registers to the same enable. In release 1.3 this path
was not among the worst five. A base-layer revision should take
``s_axis_tvalid`` into that enable through fewer stages, as release 1.3 did
for the input unit's gate (review row R-18).
