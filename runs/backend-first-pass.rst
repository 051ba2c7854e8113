First pass of the back end
==========================

We took the placed database of the first integrated RTL (102,450 instances,
setup +35.8 ps on placement estimates) through scan stitching, the clock tree,
routing, the repair round and the final views. Timing is in the functional
mode unless a row says otherwise, setup at SS and hold at FF, on estimates up
to the clock tree and on extracted parasitics from routing on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - other figures
     - wall time
   * - scan stitching
     - +31.6 ps
     - 0
     - +2.8 ps
     - 8 chains of 2,948 to 2,950 flops on clk and 351 on pclk
     - 10 s
   * - clock tree
     - +25.7 ps
     - 0
     - +10.0 ps
     - 657 SLVT clock buffers, 14.7% SLVT
     - 6 min
   * - routing
     - +15.6 ps
     - 0
     - +6.7 ps
     - no overflow, 0 router violations, 19.5% SLVT
     - 5 min
   * - repair round
     - +15.6 ps
     - 0
     - +6.7 ps
     - 321 cells changed, 637 nets routed again, 0 violations
     - 1.5 min
   * - final
     - +15.6 ps
     - 0
     - +6.7 ps
     - 103,696 cells, 19.4% SLVT, 19,976 um2 (60%)
     - 3.5 min

The global route ended with 68 gcell edges over the capacity left after the
25% adjustment, all of them with free tracks, so no edge was short of tracks.
On the final layout the project's checks gave:

.. code-block:: text

   FIGURE clock_insertion_func_ss_ps 287.6
   FIGURE clock_skew_func_ss_ps 24.4
   FIGURE clock_insertion_func_ff_ps 197.6
   FIGURE slvt_pct 19.38
   four-state: no control output unknown in 20 pclk cycles after reset

The scan shift simulation passed on the stitched netlist, with 129 bits
checked at the end of each core chain and 2,727 on the APB chain.

Open problems
-------------

- Shift mode misses setup by 238.8 ps at SS on ``rst_n`` to ``m_axis_tvalid``
  and ``s_axis_tready``. With ``scan_mode`` high the reset bypasses its
  synchronizer and reaches the handshake outputs through gates alone, and the
  shift constraints give that path 5 ns at each port of a 10 ns period. No
  repair can close it. Holding both resets inactive in the shift constraints
  by case analysis would remove the path.
- Setup repair chased that path at every stage and swapped cells to SLVT on
  the way, which is most of the growth from 14.7% to 19.4%.
- The run used a copy of the placed database taken while the front of the flow
  was still changing, and the sign-off command was not run on the
  final DEF and GDS.
