p08: current placement
======================

A clean build of the current RTL through global placement, as CI runs it:
synthesis, floorplan, scan swap, slices, timing-driven global placement,
repair and legalization took 49 s on six threads. The register files in R0
were already shifted off the M5 tracks (see the floorplan document).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 93,314 (20,964 registers)
   * - starting utilization
     - 52.1%
   * - placed utilization
     - 58.3%
   * - instances placed
     - 102,011
   * - sliced registers
     - 8,984 in 26 windows
   * - setup WNS / TNS at SS
     - +39.6 ps / 0
   * - hold WNS, ideal clocks
     - +2.4 ps
   * - global placement overflow
     - 0.0989

The worst setup paths run from the merge divider into the gain multiplier,
and inside the twiddle multipliers of pipe B, from the coefficient registers
to the partial products:

.. code-block:: text

   Startpoint: u_merge.g_lane[0].u_lane.u_divider.quotient[6][3]$_DFF_P_
   Endpoint: u_merge.g_lane[0].u_lane.u_gain.low_im[22]$_DFF_P_
                                 39.6   slack (MET)
   Startpoint: u_pipe_b.g_lane[1].u_lane.u_twiddle.cosine[9]$_DFF_P_
   Endpoint: u_pipe_b.g_lane[1].u_lane.u_twiddle.high_re[22]$_DFF_P_
                                 41.0   slack (MET)

The timing is at SS with the functional SDC, 5% derates on cells and nets,
10% on the SRAMs and 30 ps of setup uncertainty, on placement estimates and
ideal clocks. Nothing after placement has run: no clock tree, hold repair or
routing. The SRAM figures rest on their typical-only views and are estimates.

The floorplan check passed all 120 of its checks. Given a starting
utilization target of 45% on the command line
(``make check-floorplan UTILIZATION_TARGET=45``), it failed as it should:

.. code-block:: text

   FAIL start utilization 52.2% against 45% +- 2
   120 checks, 1 failed
