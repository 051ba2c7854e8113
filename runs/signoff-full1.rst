First whole sign-off run
========================

The sign-off command ran every check on the routed layout of the back end's
second pass, with the synthesized netlist of the same day, in both modes
(``func`` and ``shift``) at SS, TT and FF. The RTL had moved on by one change
between that synthesis and the layout's own netlist (the handshake outputs'
reset gating), so the equivalence and RTL checks compared a layout with an
older RTL. The run took 57 minutes on six cores. The verdict lines are in
``runs/excerpts/signoff-full1.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func
     - +47.0 ps
   * - hold slack at FF
     - +8.5 ps
   * - clock latency and skew at SS
     - 265.9 ps, 17.1 ps
   * - clock slew at TT
     - 37.7 ps (limit 60)
   * - power on the workload
     - 102.8 mW, of which 53.3 mW macros
   * - static IR drop
     - 1.26% (8.8 mV)
   * - placed cells, utilization
     - 102,017, 59.7%
   * - router violations
     - 0
   * - coverage
     - 100% of lines, 99.8% of branches
   * - mutants caught
     - 86.7% of all, 80% of control

Passed: lock, size, coverage, design, structure, placement, bench, grid,
parasitics, slack, corners, power, macros, exceptions, clocks, constrained,
routing and ir.

Failed, with cause and fix:

- crossings: 1,246 endpoints reached from ``rst_n`` in func mode. Synthesis had
  folded the scan bypass mux of the reset synchronizer into OA222 gates, which
  the crossing search does not cut by case analysis. The bypass is now two kit
  cells that synthesis keeps, and the configuration lists the reset, the
  synchronizers and the qualified configuration set.
- sdc: the scan ports had zero delays against the ideal clock in func mode and
  no port entry. They now sit at the mean clock arrival, with entries.
- electrical: eight ``scan_out`` ports had no buffer. The back end's later pass
  buffers every switching port.
- gatesim: the ``both_resets`` run failed on the netlists from two random
  starts. The core side left reset after 8 ``clk`` cycles, before the APB side's
  reset had cleared a power-up request, and took it as a commit. A joint reset
  now holds both pins for the longer minimum (design review R-4).
- equiv and rtl: 3 outputs and 487 registers differ, all in the handshake
  gating that changed between the layout and the synthesized netlist.
- drc and lvs: 523,810 cells differ between the GDS and the database, starting
  with the filler cells, so neither deck judged the layout itself. The DRC
  deck's 251,026 markers follow from the same mismatch.

Not judged: the ``rebuilt``, ``frozen`` and ``levels`` checks have nothing to
judge in this configuration.
