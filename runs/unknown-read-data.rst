Macro read data unknown after a cycle without a read
====================================================

The project's macro models hold the read data in cycles without a read. The
kit's ``fakeram_256x64`` model makes it unknown while ``ce_in`` is low, and a
compiled SRAM need not hold it either. We wrote a second set of models for all
three macro types (``tb/macros_unknown``) whose read data is unknown in every
cycle that does not follow a read: ``'x`` in the four-state simulator, and a
new random word in every such cycle under Verilator, which has two states.
Writes and the read of a write cycle behave as in the project's own models.

``make bench-unknown-read`` builds the top-level testbench with these models
and runs the twelve runs of the sign-off bench (``scripts/bench_unknown_read.sh``).
``make four-state-sim-unknown-read`` repeats the four-state gate-level
simulation of the final netlist with them.

.. list-table::
   :header-rows: 1

   * - run
     - held read data (``tb/macros``)
     - unknown read data (``tb/macros_unknown``)
   * - twelve testbench runs, RTL at commit 949182c
     - 12 of 12 pass
     - 12 of 12 pass
   * - four-state simulation, final netlist
     - pass
     - pass, no control output unknown in 20 ``pclk`` cycles after reset

A probe copy of the models printed the first random word of each instance:
all nine macros (``u_tr0``, ``u_tr1``, ``u_ref``, ``u_acc0`` to ``u_acc3``,
``u_ola0``, ``u_ola1``) returned random words in all twelve runs, and every run
still passed. So no read of the design relies on held read data, and the RTL
was not changed.

The script was seen to fail on a bad input: a copy of ``fakeram7_128x64``
that flips bit 0 of every word read made all twelve runs fail
(``ERROR strip 0 block 0 beat 0: got ... data 0a350ac9, expected ... data
0a3a0ac8``), and the script exited 1.

Not covered: the four-state simulation streams no data, so it shows only that
no control output depends on unread data after reset. The bench runs are the
evidence for the data path. The four-state figure of the final netlist is from
the layout of ``signoff-full5``.
