p05 to p09: early sign-off of the constraints
=============================================

We ran the early sign-off on the placed DEF with a configuration of our own
in the build folder, which differs from the project's only in pointing at a
design description there. Each run takes about eight minutes, most of it in
the exception and constraint checks.

p05 failed two groups:

- Both ``set_case_analysis`` lines of the functional mode had no comment that
  gives a reason. They have one now.
- The false paths from ``scan_in`` and to ``scan_out`` in the functional mode
  matched no path, since the chains are not stitched yet. They are gone, and
  the zero delays that tie the scan ports to their clocks stay.
- Every input had the interface's driving cell, but no port entry of the
  locked limits covers ``clk``, ``pclk``, ``rst_n`` and ``presetn`` in the
  functional mode, so the driver check failed on them.

p06 gave the driver to the stream and APB ports alone, and the check then
failed because those four ports had no driving cell. The check wants a
driver on every input that is not constant, and the driver that a port entry
names. With no entry for a port, neither choice passes. The SDC gives every
input the interface's driver again, which is also what the port will see.

p07 added four entries to the configuration, one for each of the four ports
in the functional mode, with ``driver = "BUFx4_ASAP7_75t_L"`` alone. The run
then passed lock, placement, exceptions, constrained and sdc (partial, as an
early run is). The project's sign-off configuration needs the same four
entries.

p09 held both resets inactive by case analysis in the shift mode. Timed in
shift, where ``scan_mode`` bypasses the reset synchronizers, each reset port
reached the handshake outputs without a register, and the two 5 ns port
budgets filled the whole 10 ns period (a later stage measured -238.8 ps on
that path). The chains shift with both resets held high, so the mode now says
so. A timing check of the synthesized netlist in the shift mode then found no
path from an input to an output, and the early run with the four port entries
passed again, noting that the resets are timed by their maximum delay alone.
