p01: power grid above M6
========================

The first floorplan runs went through a throwaway top with the nine SRAMs and
the real FFT pipes, to try the stage scripts before the full RTL elaborated.

The grid as planned joined the M8 mesh to the M6 straps. M8 and M6 are both
horizontal in the kit, so they never cross, and the grid generator stopped
with the whole M6 layer left as an unconnected channel. We then joined M8 to
the vertical M5 straps through a stack, but every VDD stack was reported as
obstructed: the stack has to land on M6 and M7 on its way, and with the M8
straps at an offset of 2.7 um each VDD strap lay partly over an M6 pair.

The fix places each M8 strap, 1.6 um wide, in the gap between two M6 pairs
(offset 2.0 um, spacing 3.8 um, pitch 10.8 um), so a stack never crosses an
M6 strap of the other net. Both nets then passed the connectivity check.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - M8 joined to M6
     - grid not built, M6 left as an open channel
   * - M8 joined to M5, offset 2.7 um
     - every VDD stack obstructed, VDD cut off
   * - M8 joined to M5, in the M6 gaps
     - both nets connected

The tool's lines are kept with the other log excerpts in the tools folder. The
throwaway top was never committed, and no timing of it was kept.
