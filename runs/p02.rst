p02: trial synthesis and core size
==================================

The first synthesis of the full RTL at ``LANES`` = 2 gave 95,593 cells, of
which 21,320 are registers, and 17,410 um2 including the SRAMs (3,509 um2 by
their Liberty areas). The synthesis estimate missed the 888.8 ps clock by
21 ps. The plan had assumed 50,000 cells and 6,000 um2 of standard cells.

We sized the core from this run, with the macros at their LEF outlines:

.. list-table::
   :header-rows: 1

   * - quantity
     - planned
     - p02
   * - standard cells (um2)
     - 6,000
     - 13,901
   * - macros (um2)
     - 3,611
     - 3,612
   * - core (um)
     - 147 x 123
     - 199.584 x 166.32
   * - starting utilization
     - 53%
     - 52.8%

The register count comes mostly from the FFT delay lines and reorder buffers
(3,182 flops a pipe), the merge divider pipeline (1,322 a lane) and the
overlap-add (3,617). The cell count against the plan is for the architects to
judge. The RTL changed after this run and the current build gives 93,314
cells and 52.1% starting utilization, still within the 2 points that the
floorplan check allows.
