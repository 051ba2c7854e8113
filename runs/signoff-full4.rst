Fourth whole sign-off run
=========================

The flow was rebuilt from a clean checkout of commit e484a4b, with ``LANES``
as a working parameter and the M7 mesh, to GDS in 18 minutes on six threads.
The sign-off command then ran every check in both modes at SS, TT and FF
with ``--record`` (51 minutes on eight cores), and the project's own
post-layout scripts ran on the same layout. The verdict lines are in
``runs/excerpts/signoff-full4.txt``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2977 s
   PASS  mutants      2 of 2 items passed, 3007 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The synthesized netlist, and so the layout, equal those of ``signoff-full3``,
since the parameter left the two-lane netlist unchanged. The timing, power
and layout figures are therefore the same. The bench and its mutant figures
include the second core reset of ``core_reset``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full2
     - signoff-full4
   * - setup slack at SS, func
     - +35.6 ps
     - +40.5 ps
   * - setup slack at SS, shift
     - +4,180.8 ps
     - +4,272.6 ps
   * - hold slack at FF
     - +6.9 ps
     - +7.9 ps
   * - clock latency and skew at SS (sign-off)
     - 258.6 ps, 24.0 ps
     - 262.2 ps, 14.4 ps
   * - clock slew at TT
     - 29.1 ps
     - 34.7 ps
   * - power on the workload
     - 103.3 mW
     - 103.3 mW
   * - static IR drop, VDD and VSS
     - 1.26%
     - 1.84%, 1.60%
   * - DRC markers judged
     - not judged (cells off their places)
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 90%, 80%
     - 90%, 85%

The drop rose from 1.26% to 1.84%, since the M8 mesh now reaches M6 through
the M7 straps instead of landing on every M5 strap. It stays under the limit
of 3%, and its worst point lies at ``u_acc1``. The project's own scripts on
the same layout gave 290.7 ps of insertion delay and 28.5 ps of skew at SS,
7.89% SLVT cells, all eight scan chains shifting, and no control output
unknown after reset.

Not covered by this run: DRC judged 76 of the die's 378 windows, as the
command draws them. The RTL check left 1,075 of 63,919 compare points to
20,000 random cycles. Macro timing, power and drop rest on typical-only
views and are estimates.
