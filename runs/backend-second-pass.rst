Second pass: shift constraints and port buffers
===============================================

The first pass ended with two faults outside the layout itself. Shift mode
missed setup by 238.8 ps at SS on ``rst_n`` to the handshake outputs, a path
that only exists while ``scan_mode`` bypasses the reset synchronizers. A partial
sign-off run on the first final layout then failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 57 ports meet logic with no buffer or pad between: apb_paddr[0], ...

Fixes
-----

- The shift constraints now hold ``rst_n`` and ``presetn`` inactive by case
  analysis, since the tester keeps both resets released while the chains
  shift.
- Scan stitching now puts an LVT buffer (``BUFx4``) on every port that switches,
  126 inputs and 71 outputs, once the scan ports are wired. The scan output
  gates take ``scan_en`` from the enable tree at each chain's last flop rather
  than from the port.

We ran the whole back end again on the current placement (102,011 instances,
setup +39.6 ps on placement estimates).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup WNS at SS, functional, extracted
     - +15.6 ps
     - +40.1 ps
   * - setup WNS at SS, shift
     - -238.8 ps
     - +4,073.9 ps
   * - hold WNS at FF
     - +6.7 ps
     - +8.6 ps
   * - router violations
     - 0
     - 0
   * - clock insertion delay and skew at SS
     - 287.6 ps, 24.4 ps
     - 295.5 ps, 37.1 ps
   * - SLVT share of cells
     - 19.38%
     - 6.73%
   * - cell area
     - 19,976 um2
     - 19,804 um2
   * - wall time, stitching to views
     - 17 min
     - 8 min

Most of the SLVT cells of the first pass came from setup repair chasing the
shift path, which no cell choice could close. With the path gone, repair after
the tree took under two minutes and the repair round on the routed design
found nothing to do. The clock skew grew by 13 ps at SS and stays well inside
its limit.

Partial sign-off
----------------

The sign-off groups for placement, structure, grid, slack, routing and clocks
passed on this layout, with 47.0 ps of setup slack at SS, 8.5 ps of hold slack
at FF, a mean clock arrival of 265.9 ps, 17.1 ps of clock skew and 37.7 ps of
clock slew at TT. Electrical still failed one item:

.. code-block:: text

   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Port buffering leaves out ports that are constant in the functional mode, and
the gated scan outputs are. Stitching now places a buffer of its own between
each scan output gate and its port. A third pass of the whole back end with
that change gave:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
   * - setup WNS at SS, functional, extracted
     - +34.8 ps
   * - hold WNS at FF
     - +8.6 ps
   * - router violations
     - 0
   * - clock insertion delay and skew at SS
     - 292.9 ps, 38.0 ps
   * - SLVT share of cells
     - 8.25%
   * - cell area
     - 19,773 um2

The crossings group failed for want of entries in the sign-off configuration,
not on the layout. The drc and lvs decks were not run by us.

