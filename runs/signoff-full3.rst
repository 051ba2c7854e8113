Third whole sign-off run
========================

The flow was rebuilt from a clean checkout of commit 4945728, which carries
the M7 mesh (``power-grid-m7``), to GDS in 16 minutes on six threads. The
sign-off command then ran every check in both modes at SS, TT and FF with
``--record`` (56 minutes on six cores). The verdict lines are in
``runs/excerpts/signoff-full3.txt``.

Every check that judges the design passed, 26 in all. The three that failed
did so only on rows of the pending list that nothing failed under any more:

.. code-block:: text

   FAIL  sdc          21 of 22 items passed, 2695 s
           fail pending/*: nothing fails under the pending row mfnr:sdc: remove the row
   FAIL  drc          3 of 4 items passed, 3201 s
           fail pending/*: nothing fails under the pending row mfnr:drc: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mfnr:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared

The scan inputs' func-mode budget (fixed at 5e0de1b) passed the sdc check,
and the grid passed DRC. The three rows were removed. The figures of this run
were superseded by ``signoff-full4``, on the commit that made ``LANES`` a
working parameter, and its record file was not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full3
   * - setup slack at SS, func
     - +40.5 ps
   * - hold slack
     - +7.9 ps
   * - power on the workload
     - 103.3 mW
   * - wire length
     - 705,592 um
   * - cells at synthesis (sign-off count)
     - 92,912
   * - mutants caught, all and control
     - 90%, 80%
