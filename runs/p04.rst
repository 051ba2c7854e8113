p04: buffering the scan enable
==============================

The first placement of the full design (p03) closed setup at SS with the
derates and uncertainty in, but for 48.7 ps of negative slack:

.. code-block:: text

   Startpoint: u_merge.g_lane[1].u_lane.u_power.inner[0]$_DFF_P_
   Endpoint: u_merge.g_lane[1].u_lane.u_power.out_divisor[27]$_DFF_P_

Placement repair leaves the nets of ports under case analysis alone, and
``scan_en`` is such a port in the functional mode while it drives the scan
enable of every one of the 21,000 flops. Repair now runs with the option
that buffers those nets too, so ``scan_en`` and ``scan_mode`` get trees in
placement and their load no longer sits on the input.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - p03
     - -14.4
     - -48.7
     - 4.8
   * - p04
     - 2.6
     - 0.0
     - 13.7

The two runs place differently as a whole, so not all of the 17 ps comes from
the scan enable. Hold is read with ideal clocks and means little before the
tree is built.
