One-lane trial synthesis
========================

``LANES`` was made a working parameter after RTL freeze, so that the sizing
parameter of the plan could be synthesized at both settings. At one lane the
single lane of each pipe and of the merge takes the work of both lanes in
turn, with the same nine macros and address maps. Both builds were
synthesized from the same RTL at 888.8 ps at SS, with ``make synth`` and
``make synth-lanes1``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2)
     - worst slack estimate (ps)
     - ``tile_cycles`` (workload)
   * - 2
     - 92,921
     - 20,964
     - 17,226
     - -189.7
     - 796.7
   * - 1
     - 62,483
     - 14,913
     - 12,623
     - -130.6
     - 1,313.6

The two-lane netlist is byte for byte the one synthesized before the change,
so the floorplan and every later stage are unchanged. The slack estimates
are synthesis's own, with ideal clocks and fan-out wire loads, before repair. All twelve testbench
runs pass at one lane (``make bench-lanes1``), and the workload then needs
1,313.6 cycles a tile, over the bound of 1,152. Two lanes stay the design
point, and even one lane is 25% above the plan's 50,000 cells.

The one-lane build keeps both split stages, since a conditional instance
would rename the two-lane one, and so carries about 420 cells and 105
registers that it does not need. Coverage, mutants, gate-level simulation and
equivalence were not run at one lane. The one-lane figures are from this
trial only and were not taken through placement.
