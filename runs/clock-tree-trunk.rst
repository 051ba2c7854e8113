Clock tree from the southwest trunk
===================================

The clk tree has to start at the southwest pin and stay under 350 ps of
insertion delay with at most 80 ps of skew, with the nine SRAMs on it. We
placed a trunk of three SLVT buffers (``BUFx16f``) from the pin north to the
middle of the core and then east to its centre, and tried two ways of building
the tree behind it on the same stitched placement.

Trees built on listed nets
--------------------------

The first build named the trunk's last net and the outputs of the 14 unit clock
gates as the nets to build on, with the SRAM clock pins held off the net and
joined afterwards to the nearest leaf of the ungated tree. Each listed net got
a tree of its own, and the builder did not balance them against each other:

.. code-block:: text

   Clock net "_021910_"  Latency 66.2 - 67.3 ps
   Clock net "_021909_"  Latency 89.7 - 93.5 ps
   Clock net "_021913_"  Latency 113.8 - 121.1 ps

The ungated registers sit away from the SRAMs, so the SRAM clock wires ran long,
and the macros were clocked 826 ps after the clock source, against 153 to
250 ps at the registers. Hold repair then failed at the SRAM inputs
(-488 ps at ``u_acc1.u_macro/wdata_in[43]``) after adding 1,739 buffers, and
the stage took 16 minutes.

Trunk kept, tree balanced by the builder
----------------------------------------

The second build marks the trunk buffers don't-touch and lets the builder start
from the clock source, so that it keeps the trunk and balances the gated
branches and the SRAM clock pins with the ungated registers in one tree. The
SRAMs stay on the net throughout. Two unit clock gates hang directly on the
trunk's last net, and the rest is reached through up to nine buffer levels.

.. list-table::
   :header-rows: 1

   * - build
     - clock arrival at the registers
     - clock arrival at the SRAMs
     - hold at FF after repair
   * - listed nets, SRAMs joined afterwards
     - 153 to 250 ps
     - 826 ps
     - -488 ps
   * - trunk kept, one balanced tree
     - 263.2 to 287.7 ps at SS
     - within the same spread
     - +10.0 ps

The second row is measured on the routed design with extracted parasitics by
the project's clock tree check, as late arrivals over every register and SRAM
clock pin: 287.7 ps of insertion delay and 24.5 ps of skew at SS. The flow keeps the second
build. The tree holds 657 SLVT buffers for 21,007 sinks of both clocks.

Not checked here: the clock-pin slew at the typical corner, which sign-off
judges.
