SRAM pin access on M4
=====================

The first detailed route of the block ended with 597 violations that the
router could not remove. Every one lay within 0.1 um of the west edge of the
two register files placed in R0, ``u_acc1`` and ``u_acc3``, at x = 159.84 um:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_021448_ net:VSS
           bbox = (159.8880, 2.9280) - (159.9130, 2.9280) on Layer M4

.. list-table::
   :header-rows: 1

   * - rule
     - count
   * - metal spacing
     - 310
   * - short
     - 157
   * - end-of-line keep-out
     - 115
   * - other (cut spacing, cut short, end-of-line spacing)
     - 15

Cause
-----

The register file has its signal pins on the west edge, 24 nm squares on M4,
and M4 supply bars that start 48 nm inside the edge. Placed at x = 159.84 um,
the pin centres of ``u_acc1`` and ``u_acc3`` fall exactly on M5 tracks
(0.012 um + n x 0.048 um), so the router dropped a via inside each pin. The M4
patch around that via reaches into the end-of-line keep-out of the supply bar
beside it. The mirrored register files ``u_acc0`` and ``u_acc2`` have their
pins between M5 tracks, are reached by M4 from outside, and were clean.

Fix
---

The routing stage now places M5 and V4 blockages over the pin column of every
SRAM before global routing, so every SRAM pin is reached on M4.

.. list-table::
   :header-rows: 1

   * - route
     - violations
   * - no blockage
     - 597
   * - M5 blockage over the pin columns
     - 4 (the clock pins ``rclk`` and ``wclk`` of the same two macros)
   * - M5 and V4 blockages
     - 0

Setup at SS and hold at FF moved by less than 15 ps between the three routes.
Shifting the R0 register files by half an M5 pitch (0.024 um) in the macro
placement would remove the cause itself, and the blockages would then cost
nothing.
