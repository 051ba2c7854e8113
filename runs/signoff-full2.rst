Second whole sign-off run
=========================

The flow was rebuilt from a clean checkout of commit ae623b3, from synthesis
to GDS, in about ten minutes on six threads, and the sign-off command then ran
every check in both modes at SS, TT and FF (53 minutes on six cores). The RTL,
the synthesized netlist and the layout were of one commit this time. The
verdict lines are in ``runs/excerpts/signoff-full2.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full1
     - signoff-full2
   * - setup slack at SS, func
     - +47.0 ps
     - +35.6 ps
   * - setup slack at SS, shift
     - +4,088.9 ps
     - +4,180.8 ps
   * - hold slack at FF
     - +8.5 ps
     - +6.9 ps
   * - clock latency and skew at SS
     - 265.9 ps, 17.1 ps
     - 258.6 ps, 24.0 ps
   * - clock slew at TT
     - 37.7 ps
     - 29.1 ps
   * - power on the workload
     - 102.8 mW
     - 103.3 mW
   * - static IR drop
     - 1.26%
     - 1.26%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 100%
   * - mutants caught, all and control
     - 86.7%, 80%
     - 90%, 80%
   * - checks passed
     - 18
     - 25

The fixes recorded in the first run's record closed crossings, electrical,
gatesim, equiv and rtl. Four checks still failed:

- sdc: the scan inputs in func mode had a zero maximum input delay, which the
  check refuses. They now take the input stream's 360 ps budget; the early
  sign-off run on the placed layout then passed sdc with 21 of 21 items.
- drc and lvs: again 522,674 cells lay off their places in the GDS. The stream
  writer had read only the technology LEF, made dummy macros for every cell,
  and flipped mirrored rows about a wrong origin. The GDS merge now reads the
  cell and macro LEFs too.
- record: ``runs/signoff.csv`` has no row yet, since a recording run must be a
  whole run and none has been made since the last fixes.

Not judged: ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing
configured, and the kit has no antenna rules.
