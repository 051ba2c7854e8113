Integration notes
=================

``mfnr`` is one flat ASAP7 block with nine SRAM macros. The alignment engine
feeds it tiles on the west edge, the write DMA takes merged samples on the
east edge, and software programs it over APB on the south edge. The core runs
on ``clk`` at 800.0 ps in the 1.25 GHz grade of release 1.4, or at 888.8 ps
in the 1.125 GHz grade, and the registers on ``pclk`` at 10 ns, asynchronous
to each other. These notes give what the chip top needs to place, connect, time
and start the block. Ports, registers and their behaviour are specified in
:doc:`interface`.

Every figure names the run it comes from. ``signoff-full5`` is the whole
sign-off run of the layout with the pin order file, on a clean clone of
commit 38c2ce9, and "the full5 layout" is the same layout measured by the
project's own scripts. The release run of release 1.0 (commit 577e788,
run record "Release 1.0 run") rebuilt this layout unchanged, with the same
routed DEF and a GDS equal shape for shape, and gave the same figures.
``signoff-full4`` is the run of the layout before it, whose pins were placed
by the port placer.

Release 1.1 (commit 3d59345, run record "Release 1.1 run") keeps the outline,
the pins and their order, the supplies, the power grid and the constraints of
release 1.0, so every place and connection below stands. Its layout is that
of ``signoff-full6``. The timing and power figures of release 1.1 are given
beside those of release 1.0 in the table of timing and power results. The
clock arrival, reference arrival and IR tables below are of release 1.0's
layout. For release 1.1 the sign-off gives a clock latency of 282.9 ps and a
skew of 25.7 ps at SS, the project's script an insertion delay of 318.8 ps
and a skew of 29.3 ps at worst, and the drop is 1.84%. The hand-off views of
release 1.1 come from ``make handoff`` in its release run, whose read-back
passed all 16 port-group rows.

Release 1.3 (commit 1c32650, run record "Release 1.3 run") changes the
outline. For the integrator:

- The die is 190.944 x 159.84 um (30,521 um2), 12.96 um narrower and 10.8 um
  lower than before, and the LEF outline follows it.
- Every port stays on its edge, in its order, on its layer and with its
  size. The offsets moved: the input stream group now starts at 72.924 um on
  the west edge, the output stream group at 76.380 um on the east edge, and
  the APB and reset group at 24.012 um on the south edge. ``clk`` stays
  1.02 um from the southwest corner and the scan pins keep their offsets on
  the north edge. The pin order file gives every position.
- The M9 supply straps keep their pitch and their offsets from the
  southwest corner, and there are 18 ``VSS`` and 17 ``VDD`` straps.
- Constraints, port budgets, resets, scan and the power budget are
  unchanged. The timing and power results of release 1.3 are in the table of
  timing and power results and in its run records. The clock arrival,
  reference arrival and IR tables below are of release 1.0's layout. For
  release 1.3 the sign-off gives a clock latency of 273.0 ps and a skew of
  34.4 ps at SS, the project's script an insertion delay of 318.5 ps and a
  skew of 47.3 ps at worst, and the drop is 1.25%.

Release 1.3.1 (run record "Release 1.3.1") is a metal-only change of release
1.3: the base layers, the outline, the pins and their order, the supplies and
the LEF are those of release 1.3 (the LEF of the ECO's views equals release
1.3's byte for byte). For the integrator:

- Software sees one change. ``STATUS.TAG_ERR`` (bit 8 at 0x04) is now
  write-1-to-clear, as ``COMMIT_ERR`` (bit 9) already was. A write with bit 8
  at 0 leaves it, and the core reset still clears it. The clear takes effect
  at the third or fourth ``clk`` edge after the ``pclk`` edge that completes
  the write, and a read whose setup phase starts 5 ``clk`` periods plus 3
  ``pclk`` periods later, 4 ``pclk`` cycles at the specified clocks, returns
  0 unless a rule was broken since. A break at the clearing edge or later
  sets the flag again. The interface document (Registers, Resets, Order and
  conflicts) and the specification (Release 1.3.1) give every case.
- ``pclk`` must run at no more than half the frequency of ``clk``, and
  ``clk`` must run when a clear is written, since the clear is not
  acknowledged. At 100 MHz and 1.125 GHz the ratio is 11.25.
- Footprint, pins, port budgets, constraints and power budget are unchanged.
  The port timing of the ECO's hand-off views reads back within the
  tolerance of the release's, and the timing and power results of release
  1.3.1 are in the table of timing and power results.
- Scan: chain 0 grows from 2,760 to 2,763 flops and now returns its pattern
  inverted, and chain 7 from 351 to 352 and now returns it as shifted in.
  The new first synchronizer stage at the end of chain 0 takes a ``pclk``
  signal in capture, so ATPG masks it like the other first stages.

Release 1.4 (run records "Sign-off of release 1.4" and "Release 1.4") is a
speed grade: the function of release 1.3.1 with ``clk`` at 800.0 ps
(1.25 GHz). One layout serves both grades and is signed off at 800.0 ps and,
unchanged, at 888.8 ps. For the integrator:

- Footprint and pins are unchanged. The die is 190.944 x 159.84 um, every
  port keeps its edge, order, layer, size and offset, and the LEF of the
  hand-off equals release 1.3's (and so release 1.3.1's) byte for byte. The
  supply straps are those of release 1.3.
- No latency changes in cycles. A tile still takes 796.7 cycles on the
  workload, and a tile's block leaves 1,301 cycles after the tile's first
  input beat in steady state, 1,040.8 ns at 800.0 ps against 1,156.3 ns at
  888.8 ps. The 12.5-megapixel burst takes 134.1 ms at 800.0 ps. The
  specification (Release 1.4) gives every latency at both periods.
- Port budgets are unchanged as times: 360 ps on the input stream, 400 ps on
  the output stream and 5 ns on APB, counted from the mean ``clk`` arrival
  at the block's registers. At 800.0 ps they leave the top 440 ps and 400 ps
  of the ``clk`` period for the stream registers on its side, 88.8 ps less
  than at 888.8 ps.
- The hand-off SDC of the ``func`` mode sets ``clk`` to 800.0 ps. A top of
  the 1.125 GHz grade sets its own period and may time the same views at
  888.8 ps, which the block's own run under the locked limits passed.
- ``rst_n`` and ``presetn`` are held to one ``clk`` period to their
  synchronizers, 800.0 ps in the grade's constraints. The minimum low time
  of ``rst_n`` is 8 ``clk`` cycles, 6.4 ns at 800.0 ps, so a reset generator
  timed in ns for both grades holds it for 7.1 ns.
- The ``TAG_ERR`` clear lands 1.6 to 3.2 ns after its write at 800.0 ps, and
  reads 0 from the same 4 ``pclk`` edges at 10 ns. ``pclk`` must still be at
  most half of ``clk``, a ratio of 12.5 at 100 MHz.
- Scan: the chains are stitched again on the new netlist, so their lengths
  and parities change (table in Scan). Shift stays at 10 ns on both clocks.
- Clock: the sign-off gives a ``clk`` latency of 282.3 ps and a skew of
  28.6 ps at SS, and the project's script an insertion delay of 322.5 ps and
  a skew of 46.7 ps at worst (``pclk`` 110.1 ps and 17.1 ps). The port
  budgets count from the mean arrival, so a top balances its stream
  registers to it as before.
- Power on the workload at 800.0 ps is 102.0 mW, of which 57.6 mW are the
  macros' estimate and 44.4 mW the standard cells (signoff-1.4).

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 190.944 x 159.84 um (30,521 um2), origin (0, 0) at the lower left corner
   * - core
     - 186.624 x 155.52 um, from (2.16, 2.16) to (188.784, 157.68)
   * - abstract
     - ``CLASS BLOCK``, obstructed from M1 to M9 over the whole die
   * - macros
     - flush with the north and south core edges (:doc:`floorplan`, section
       Macros)

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south and
north edges. Offsets are the pin centres in um from the die's lower left
corner, along y on the west and east edges and along x on the south and
north edges. Neighbouring pins are 0.192 um (four tracks) apart. A pin is
0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5. Every bus runs from bit 0
at its lowest offset upwards. The position of each pin is in the pin order
file (``flow/pin_order.txt``), which ``flow/pin_order.py`` generates.

West edge, M4:

.. list-table::
   :header-rows: 1

   * - ports
     - order
     - offset (um)
     - bit order
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 1 to 3
     - 72.924 to 73.308
     - as listed, south to north
   * - ``s_axis_tuser[5:0]``
     - 4 to 9
     - 73.500 to 74.460
     - bit 0 south
   * - ``s_axis_tdata[63:0]``
     - 10 to 73
     - 74.652 to 86.748
     - bit 0 south

East edge, M4:

.. list-table::
   :header-rows: 1

   * - ports
     - order
     - offset (um)
     - bit order
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 1 to 3
     - 76.380 to 76.764
     - as listed, south to north
   * - ``m_axis_tuser[1:0]``
     - 4 to 5
     - 76.956 to 77.148
     - bit 0 south
   * - ``m_axis_tdata[31:0]``
     - 6 to 37
     - 77.340 to 83.292
     - bit 0 south

South edge, M5:

.. list-table::
   :header-rows: 1

   * - ports
     - order
     - offset (um)
     - bit order
   * - ``clk``
     - 1
     - 1.020
     -
   * - ``rst_n``, ``presetn``, ``pclk``
     - 2 to 4
     - 24.012 to 24.396
     - as listed, west to east
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 5 to 7
     - 24.588 to 24.972
     - as listed, west to east
   * - ``apb_paddr[7:0]``
     - 8 to 15
     - 25.164 to 26.508
     - bit 0 west
   * - ``apb_pwdata[31:0]``
     - 16 to 47
     - 26.700 to 32.652
     - bit 0 west
   * - ``apb_pready``, ``apb_pslverr``
     - 48 to 49
     - 32.844 to 33.036
     - as listed, west to east
   * - ``apb_prdata[31:0]``
     - 50 to 81
     - 33.228 to 39.180
     - bit 0 west

North edge, M5:

.. list-table::
   :header-rows: 1

   * - ports
     - order
     - offset (um)
     - bit order
   * - ``scan_in[7:0]``
     - 1 to 8
     - 4.092 to 5.436
     - bit 0 west
   * - ``scan_en``, ``scan_mode``
     - 9 to 10
     - 39.132 to 39.324
     - as listed, west to east
   * - ``scan_out[7:0]``
     - 11 to 18
     - 39.516 to 40.860
     - bit 0 west

``clk`` is 1.02 um from the southwest corner, where the clock tap of the
camera subsystem sits.

Supply and routing over the block
---------------------------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They run north
to south, 1.6 um wide, from y = 2.151 to 157.689 um, one strap of each net
every 10.8 um. In the layout of release 1.3 the ``VSS`` straps are centred at
x = 4.86 + 10.8 k um (18 straps, to 188.46) and the ``VDD`` straps at
x = 7.46 + 10.8 k um (17 straps, to 180.26). The block has no other supply
connection.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of each net (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps, reach the SRAM M4 bars
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - mesh, about a tenth of the M7 tracks
     - 0.544
     - 10.8
   * - M8
     - mesh, ``VDD`` and ``VSS`` 5.4 um apart
     - 1.6
     - 10.8
   * - M9
     - mesh and supply pins, ``VDD`` and ``VSS`` 2.6 um apart
     - 1.6
     - 10.8

Signals inside the block use M2 to M7. M1 holds the cell pins and rails, and
M8 and M9 carry only the supply mesh. Between the straps M8 has gaps of
3.8 um and M9 gaps of 6.6 um between pairs, but the abstract obstructs every
layer from M1 to M9 over the whole die. The top must therefore keep to these
rules:

- No signal of the top crosses the block, on any layer. Wires reach the
  block only at its edge pins, on the pin's layer, from outside the outline.
- The top's power grid joins the block only on the M9 straps. Any M9 supply
  of the top over the block lies on the block's strap positions, and the top
  puts no M8 of its own over the block.

Clocks
------

``clk`` runs from its pin through a trunk of three SLVT buffers, north on M5
and east on M6 to the centre of the core, where a balanced SLVT tree starts. The
insertion delay is the latest arrival of the rising edge at any register or
SRAM clock pin of ``clk``, with the 5% late derate. The skew is the spread of
those arrivals in one scene. Both are measured by the project's clock tree
script on the routed database, in the func and shift modes at SS, TT and FF.
The two modes give the same figures.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest arrival (ps)
     - insertion delay (ps)
     - skew (ps)
     - run
   * - SS
     - 245.2
     - 283.1
     - 37.9
     - the full5 layout
   * - TT
     - 193.0
     - 222.2
     - 29.2
     - the full5 layout
   * - FF
     - 165.1
     - 191.5
     - 26.4
     - the full5 layout
   * - SS, sign-off clock report
     -
     - 255.4 (latency)
     - 16.1
     - ``signoff-full5``
   * - limit
     -
     - 350
     - 80
     -

The measurement covers 20,626 clock pins of ``clk``. The port budgets below
count from the mean arrival of ``clk`` at the block's registers, which lies
between the earliest and latest arrivals of the table. To balance the ISP
stages on the two streams, the top should clock their stream registers at
that arrival. Any difference adds to one side of the 360 ps and 400 ps
budgets and takes from the other.

``pclk`` has a tree of its own from its pin. The script measures ``clk``
only, so no insertion delay of ``pclk`` has been measured. The APB budget
is 5 ns of its 10 ns period.

Resets and start-up
-------------------

Each reset passes a two-stage synchronizer in its own domain, for assertion
as well as release, so the internal reset follows its pin by two rising edges
in both directions. Both clocks must run while their resets are low, because
the synchronizers are ordinary flops and every other reset in the block is
synchronous. In functional
operation ``scan_en`` and ``scan_mode`` are held at 0.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n`` alone
     - 8 ``clk`` cycles (7.1 ns at 888.8 ps, 6.4 ns at 800.0 ps)
   * - ``presetn`` alone
     - 4 ``pclk`` cycles (40 ns)
   * - both, at power-up
     - both pins low together for 4 ``pclk`` cycles, the longer of the two

A joint reset must hold ``rst_n`` low until ``presetn`` has been low for its
own minimum. With each pin held only for its own minimum, the core side left
reset while the APB side's request register still held its power-up value,
took it as a commit and raised ``s_axis_tready`` with no set committed
(finding R-4 of :doc:`design_review`).

Before the first tile:

1. Start ``clk`` and ``pclk``, with ``scan_en`` and ``scan_mode`` at 0.
2. Pull ``rst_n`` and ``presetn`` low together and release them together after
   at least 4 ``pclk`` cycles.
3. ``apb_pready`` stays low while the APB side is in reset. An access can
   start in the first ``pclk`` cycle after the internal reset ends and
   completes in its first access cycle.
4. Write ``FRAMES``, ``GEOMETRY``, ``SHRINK`` and ``NOISE0`` to ``NOISE3``, then
   1 to ``CTRL.COMMIT``. The set crosses to ``clk`` (``STATUS.BUSY`` = 1) and
   waits in the queue (``STATUS.QUEUED`` = 1).
5. The alignment engine may offer the first tile at any time. ``s_axis_tready``
   stays low until the set is queued, and the first beat of the strip makes it
   the active set.
6. Each further strip needs one commit, written once ``BUSY`` and ``QUEUED``
   both read 0. A commit written while ``BUSY`` is 1 is dropped and sets
   ``STATUS.COMMIT_ERR``.

A reset of one domain alone is specified in :doc:`interface` (section
Resets). After ``rst_n`` alone the core fetches the committed set again and
needs no new commit, unless none has been made since ``presetn``. Before its
next commit, software waits as the interface gives in Order and conflicts,
since ``STATUS`` can read ``0x000`` before the fetch starts. Tiles in
flight are lost, and so are the up to two beats that the input can accept
between the fall of ``rst_n`` and the internal reset. After ``presetn`` alone
the core keeps its active and queued sets, so the running strip goes on. The
shadow registers return to their reset values and a commit that the core has
not yet taken is dropped, so software programs and commits the next set
again.

Port timing
-----------

The constraints are split into the ``func`` and ``shift`` modes. In ``func``
every port group has these budgets, as delays outside the block counted from
the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max, min (ps)
     - output delay max, min (ps)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - ``clk``
     - 360, 0
     -
   * - ``s_axis_tready``
     - ``clk``
     -
     - 360, 0
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     -
     - 400, 0
   * - ``m_axis_tready``
     - ``clk``
     - 400, 0
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 5,000, 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 5,000, 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 360, 0
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 360, 0
     - 0

- ``rst_n`` and ``presetn`` have no budget. Each is held to one ``clk`` period
  (800.0 ps in release 1.4, 888.8 ps before) to its synchronizer, without
  clock latency, and has no hold check.
- ``scan_en`` and ``scan_mode`` are constant 0 in ``func`` and are not timed
  there.
- In ``shift`` both clocks run at 10 ns, every port has 5,000 ps input or
  output delay (minimum 0), and ``rst_n`` and ``presetn`` are held at 1.
- Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
  Clock uncertainty is 30 ps for setup and 8 ps for hold, with 5% derate on
  cells and nets and 10% on the macros.

Every handshake and data output comes from a register, through at most an
AND with its domain's reset. The table gives the registers behind each port.

.. list-table::
   :header-rows: 1

   * - port
     - register at the port
   * - ``s_axis_tdata`` (sample bits)
     - the two skid buffer entries of ``mfnr_axis_in`` (``entry_q``)
   * - ``s_axis_tdata`` (reserved bits), ``s_axis_tuser[2:0]``, ``s_axis_tuser[5]``,
       ``s_axis_tlast``
     - ``tag_err_q`` of ``mfnr_axis_in``, through the tag checks
   * - ``s_axis_tuser[4:3]``
     - ``context_plane`` of ``mfnr_axis_in``
   * - ``s_axis_tvalid``
     - the beat counters, ``tready_q``, the skid pointers and the active set
       of ``mfnr_axis_in``, the queue flag ``cfg_next_valid`` of
       ``mfnr_apb_regs``, and the clock gate enables of both modules
   * - ``s_axis_tready``
     - ``tready_q`` of ``mfnr_axis_in``, ANDed with the second stage of the
       core reset synchronizer
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - output registers of ``mfnr_axis_out``
   * - ``m_axis_tvalid``
     - ``tvalid_reg`` of ``mfnr_axis_out``, ANDed with the second stage of the
       core reset synchronizer
   * - ``m_axis_tready``
     - ``tvalid_reg``, the output registers' load and the read pointer and count
       of the 2-beat FIFO in ``mfnr_axis_out``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pready_reg``, ``pslverr_reg``, ``prdata_reg``, the shadow set and the
       commit registers of ``mfnr_apb_regs``
   * - ``apb_prdata``, ``apb_pslverr``
     - ``prdata_reg``, ``pslverr_reg`` of ``mfnr_apb_regs``
   * - ``apb_pready``
     - ``pready_reg`` of ``mfnr_apb_regs``, ANDed with the second stage of the
       APB reset synchronizer
   * - ``rst_n``, ``presetn``
     - first stage of ``u_reset_sync_core`` and ``u_reset_sync_apb``. In
       ``scan_mode`` the pin also passes the synchronizer through one gate.
   * - ``scan_in[i]``
     - first flop of chain ``i``
   * - ``scan_out[i]``
     - last flop of chain ``i``, through an AND with ``scan_en``

Timing and power results
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``signoff-full5``)
     - release 1.1 (``signoff-full6``)
     - release 1.2 (``signoff-full7``)
     - release 1.3 (``signoff-full8``)
     - release 1.4 at 800.0 ps (``signoff-1.4``)
     - release 1.4 at 888.8 ps (``signoff-1.4-1125``)
     - limit
   * - setup slack at SS, ``func``
     - +46.2 ps
     - +32.1 ps
     - +23.6 ps
     - +30.7 ps
     - +27.5 ps
     - +116.3 ps
     - 0 at 888.8 ps (800.0 ps for the grade)
   * - setup slack at SS, ``shift``
     - +4,262.6 ps
     - +4,444.0 ps
     - +4,435.5 ps
     - +4,456.6 ps
     - +4,423.0 ps
     - +4,423.0 ps
     - 0 at 10 ns
   * - hold slack at FF
     - +8.6 ps
     - +7.1 ps
     - +8.7 ps
     - +6.5 ps
     - +9.3 ps
     - +9.3 ps
     - 0 with 8 ps uncertainty
   * - clock pin slew at TT
     - 38.3 ps
     - 36.2 ps
     - 35.7 ps
     - 39.4 ps
     - 35.3 ps
     - 35.3 ps
     - 60 ps
   * - power on the workload run (estimate)
     - 103.2 mW
     - 92.7 mW (53.3 mW in the macros)
     - 92.4 mW (53.3 mW in the macros)
     - 92.2 mW (53.2 mW in the macros)
     -

     - 102.0 mW (57.6 mW in the macros)
     - 93.3 mW (53.3 mW in the macros)   * - static IR drop
     - 1.83%
     - 1.84%
     - 1.84%
     - 1.25%
     - 1.36%
     - 1.25%
     - 3%

Static IR drop
--------------

The rail budget is 3% of the supply. The block's drop was analysed alone,
with ideal supplies at its M9 pins and the macros at 2.0 mW for each
256x64 and 1.2 mW for each 128x64. Drops of the levels add, so the top's
grid, from the supply down to the block's M9 straps, must keep within what
the block leaves.

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block
     - left for the levels above
     - run
   * - worst of ``VDD`` and ``VSS``
     - 1.83%
     - 1.17%
     - ``signoff-full5``
   * - ``VDD``, previous layout
     - 1.84%
     - 1.16%
     - ``signoff-full4``
   * - ``VSS``, previous layout
     - 1.60%
     - 1.40%
     - ``signoff-full4``

The worst point lies at ``u_acc1``, in the north row of macros. The drop
rests on the macros' stated power and is an estimate.

Scan
----

The block has full scan with eight chains, stitched by location after the
first global placement. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``,
so no chain crosses domains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, release 1.3
     - flops, release 1.3.1
     - pattern at ``scan_out``, release 1.3.1
     - flops, release 1.4
     - pattern at ``scan_out``, release 1.4
   * - 0
     - ``clk``
     - 2,760
     - 2,763
     - inverted
     - 2,760
     - as shifted in
   * - 1
     - ``clk``
     - 2,773
     - 2,773
     - inverted
     - 2,765
     - inverted
   * - 2
     - ``clk``
     - 2,747
     - 2,747
     - inverted
     - 2,766
     - as shifted in
   * - 3
     - ``clk``
     - 2,760
     - 2,760
     - as shifted in
     - 2,751
     - inverted
   * - 4
     - ``clk``
     - 2,760
     - 2,760
     - as shifted in
     - 2,760
     - as shifted in
   * - 5
     - ``clk``
     - 2,762
     - 2,762
     - as shifted in
     - 2,766
     - as shifted in
   * - 6
     - ``clk``
     - 2,758
     - 2,758
     - as shifted in
     - 2,755
     - inverted
   * - 7
     - ``pclk``
     - 351
     - 352
     - as shifted in
     - 352
     - as shifted in

The scan flops have an inverted output only, so a chain of odd length
returns its pattern inverted. A synchronizer's two stages move together
through the ordering, so chain lengths can change by a few flops from one
layout to the next. Release 1.3's lengths are those of its scan stitching,
and release 1.3.1's are traced from the ECO's netlist by ``make eco-checks``,
whose shift simulation passed all eight chains. Release 1.4's are those of
its scan stitching, and ``make scan-shift-sim`` on its routed netlist passed
all eight chains.

To shift:

- ``scan_mode`` = 1, which bypasses both reset synchronizers.
- ``rst_n`` = ``presetn`` = 1, so that every flop takes its scan input.
- ``scan_en`` = 1, which also opens every unit clock gate.
- ``clk`` and ``pclk`` at 10 ns or slower. The longest chain (2,766 flops in
  release 1.4) then loads in about 27.7 us.

``scan_out`` reads 0 while ``scan_en`` is 0. The constraints time the shift
mode only, and the sign-off equivalence check compared the netlist with
``scan_en`` = 0 and left the scan outputs out.

Macro views
-----------

- The kit's views of ``fakeram7_128x64``, ``fakeregfile_128x64`` and
  ``fakeram_256x64`` give typical timing only, and the same view serves SS,
  TT and FF. Their cell delays are derated by 10% instead of 5%, and every
  timing figure of a path through a macro is an estimate.
- The macros' power is taken as stated above, so the block's power and IR
  drop are estimates.
- The GDS holds the nine macros as empty cells, since the kit has no layout
  for them. DRC and LVS took them as their LEF pins.
- Simulation needs the project's own macro models. The kit ships none for
  ``fakeram7_128x64`` and one with wrong ports for the register file.

Known weaknesses
----------------

The README lists the known weaknesses. Those that matter to integration:

- The sign-off figures are of the layout before the new pins. The layout with
  the new pins has not been signed off yet.
- Macro timing, power and IR drop are estimates, as above.
- DRC ran on 76 of the die's 378 windows, as the sign-off command draws them.
- The kit's model of ``fakeram_256x64`` makes read data unknown while
  ``ce_in`` is low, and the project's models hold it. The twelve testbench
  runs and the four-state gate-level simulation were also run with macro
  models whose read data is unknown in every cycle that does not follow a
  read, and passed (``make bench-unknown-read``,
  ``make four-state-sim-unknown-read``), so the design relies on no held read
  data in those runs.
- Rounding half up at every step leaves a positive bias in sample (0, 0) and
  in row and column 0 of each tile, about +13.7 LSB at N = 1 on a smooth
  plane (:doc:`specification`, section Accumulation and inverse path). The
  ISP stages downstream see it.
- The equivalence of RTL and netlist is proven for 62,840 of 63,919 compare
  points. The other 1,079 (accumulator registers) rest on 20,000 random
  cycles (``signoff-full5``).

Hand-off
--------

``make handoff`` builds ``build/handoff/`` from the final layout:

.. list-table::
   :header-rows: 1

   * - item
     - contents
   * - GDS
     - the merged layout, macros as empty cells
   * - LEF
     - the abstract, with the pins above and M1 to M9 obstructed
   * - Liberty
     - timing models at SS and at FF, from the ``func`` constraints
   * - netlist
     - the final netlist, without taps and fillers
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - standalone constraints of ``func`` and of ``shift``
   * - reference arrivals
     - at SS and at FF, the clock arrival at each register that the
       constraints count the port budgets from
   * - pin order
     - the pin order file
   * - ``MANIFEST``
     - the source commit and a checksum of every file

The standalone constraints refer each port delay to the clock pin of one of
the block's registers, which stands for the mean clock arrival, so they are
read with the block's netlist. A top that times the block from its LEF and
Liberty adds that register's arrival, from the reference arrival file of the
corner, to each port delay and counts it from the clock port.
``make handoff-readback`` does so in a wrapper and compares each port group
with the flat routed layout under the same constraints: inputs agree within
0.5 ps, and outputs are 10 to 15 ps pessimistic in the model, the credit for
the clock path that the launching register shares with the reference
register, which a model cannot give (run record "Hand-off views and their
read-back").
