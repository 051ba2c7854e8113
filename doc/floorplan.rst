Floorplan
=========

The block is one flat core of 186.624 x 155.52 um inside a die of 190.944 x
159.84 um (30,521 um2). The nine SRAMs stand flush with the north and south core edges, and
the datapath runs west to east through the open band between them: input and
window, pipe A, the transposes, pipe B, the Wiener merge, the accumulators and
the overlap-add. The input stream enters on the west edge, the output stream
leaves on the east edge, APB and the resets come in on the south edge, and the
clock enters at the southwest corner, which is kept free of macros.

.. image:: layout.png
   :alt: Placed block, SRAMs on the north and south edges

Core size
---------

The floorplan stage derives the core from the synthesized netlist. Starting
utilization counts the synthesized cells, the macros and the spare cells,
which are placed cells of the base layers from the floorplan on, before
taps, scan flops and repair. The core is sized for 53% of it at 1.2:1, wider
than tall. The height is rounded to a whole number of 2.16 um steps, which is
both eight rows and 45 tracks of M4, so a macro flush with the north edge has
its M4 pins on track just like one on the south edge. The width is 1.2 times
the height rounded to 0.432 um, a whole number of sites and of M5 tracks. The
die adds a 2.16 um margin on every side for the pins.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.0 to 1.2
     - release 1.3
     - release 1.4
   * - sized from
     - trial synthesis of the first RTL (run ``p02``)
     - the netlist of the flow, each run
     - release 1.3's outline, kept
   * - synthesized cells and macros
     - 17,513 um2
     - 15,256 um2
     - 15,427 um2 (synthesis at 800 ps)
   * - spare cells
     - not counted
     - 282.0 um2 (63 clusters)
     - 282.0 um2 (63 clusters)
   * - core area at 53%
     - 33,043 um2
     - 29,318 um2
     - 29,640 um2 (189.216 x 157.68 um derived)
   * - core as built
     - 199.584 x 166.32 um
     - 186.624 x 155.52 um
     - 186.624 x 155.52 um
   * - die
     - 203.904 x 170.64 um, 34,794 um2
     - 190.944 x 159.84 um, 30,521 um2
     - 190.944 x 159.84 um, 30,521 um2
   * - starting utilization as built
     - 52.8% (release 1.0), 46.0% (release 1.2)
     - 53.5%
     - 54.1%

The flow's settings name the outline that macros, pins and slice windows are
planned for. Up to release 1.3 the floorplan stage stopped when the netlist
derived another one, since the plan then has to be drawn again. Release 1.4
is a speed grade in release 1.3's footprint, so the stage keeps the planned
outline while the netlist starts within 53% +- 2 in it, and stops outside
that band. The netlist of 800 ps derives a core one step larger each way,
and starts at 54.1% in the planned one, so macros, pins, regions, slice
windows and spare grid are those of release 1.3. Release 1.0 sized its core from a
trial synthesis of 95,593 cells. Releases 1.1 and 1.2 removed registers
without function and moved clock gating into synthesis, and kept that
outline, so their start fell to 46%.

Macros
------

Every SRAM has its signal pins on one vertical edge on M4, the west edge in
R0. Each one is placed with that edge towards the logic that it serves, with
at least 8 um of open rows in front of the pins for the read registers and
the hold buffers of its inputs. Offsets are measured from the west core edge.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - edge
     - offset (um)
     - orientation
     - pins face
   * - ``u_tr0``
     - fakeram7_128x64
     - north
     - 52.056
     - MY
     - east, transpose and pipe B
   * - ``u_tr1``
     - fakeram7_128x64
     - south
     - 52.056
     - MY
     - east, transpose and pipe B
   * - ``u_ref``
     - fakeram7_128x64
     - north
     - 96.984
     - MY
     - east, merge
   * - ``u_acc0``
     - fakeregfile_128x64
     - north
     - 122.040
     - MY
     - east, accumulator lane 0
   * - ``u_acc1``
     - fakeregfile_128x64
     - north
     - 144.744
     - R0
     - west, accumulator lane 0
   * - ``u_acc2``
     - fakeregfile_128x64
     - south
     - 122.040
     - MY
     - east, accumulator lane 1
   * - ``u_acc3``
     - fakeregfile_128x64
     - south
     - 144.744
     - R0
     - west, accumulator lane 1
   * - ``u_ola0``
     - fakeram_256x64
     - north
     - 169.884
     - R0
     - west, overlap-add
   * - ``u_ola1``
     - fakeram_256x64
     - south
     - 169.884
     - R0
     - west, overlap-add

The positions follow the data flow, and the band between the macro rows holds
the slice windows, which are laid out first (see Slices):

- Both transposes share one column between pipe A and pipe B. Pipe A's reorder
  stage writes both and pipe B's first stage reads both, so the column stands
  over the 16 um gap between the two pipes, with its pins on the east edge at
  pipe B's first window. One column keeps the transpose unit's buses equal,
  and it leaves both west corners free. Since the pipe windows lie between
  the macro rows, the column may overlap them in x.
- The reference macro is written at the end of pipe B and read by the merge,
  so it stands north over pipe B's reorder windows with its pins on the merge
  windows' west edge.
- Each accumulator lane pairs bank 0 and bank 1 face to face, so the read,
  add and write pipeline of that lane sits in the 14.3 um channel between
  them and reaches both banks equally. The merge windows lie between the two
  pairs in y.
- The strip buffers stand against the east edge with their pins facing the
  overlap-add logic, which has the 16.8 um between them and the second
  accumulator bank. The output stream pins sit between the two strip buffers.
- No macro lies within 20 um of the southwest corner, where the clock enters
  and the APB and reset logic sit (DR-8).

The core of release 1.3 is 12.96 um narrower and 10.8 um lower than that of
release 1.2. The east group (strip buffers and accumulators) keeps its place
against the east edge and moved west with it. The transposes and the
reference macro moved with the pipe windows. Every offset changed by a whole
number of 0.432 um steps, so each macro keeps its alignment to the sites and
the M5 tracks.

The register files in R0 sit 0.024 um, half an M5 pitch, east of the site
grid. On the grid their pin centres fell exactly on M5 tracks, and the router
then dropped vias inside the pins that broke the end-of-line rule of the M4
supply bars beside them. Every macro is placed FIRM at its planned offset. Rows are cut 2 um around
each macro, which is the keep-out that the floorplan check holds.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The pin order file (``flow/pin_order.txt``, written by
``flow/pin_order.py``) gives each port its edge, its order along the edge, its
layer and its offset in um from the die's south or west end. Neighbouring pins
are four tracks (0.192 um) apart, and every bus runs from bit 0 at its lowest
offset upwards.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - offsets (um)
   * - west
     - ``s_axis_tvalid``, ``tready``, ``tlast``, ``tuser[5:0]``, ``tdata[63:0]``
     - 72.924 to 86.748
   * - east
     - ``m_axis_tvalid``, ``tready``, ``tlast``, ``tuser[1:0]``, ``tdata[31:0]``
     - 76.380 to 83.292
   * - south, corner
     - ``clk``
     - 1.020
   * - south
     - ``rst_n``, ``presetn``, ``pclk``, ``apb_psel``, ``penable``, ``pwrite``,
       ``paddr[7:0]``, ``pwdata[31:0]``, ``pready``, ``pslverr``, ``prdata[31:0]``
     - 24.012 to 39.180
   * - north
     - ``scan_in[7:0]``
     - 4.092 to 5.436
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_out[7:0]``
     - 39.132 to 40.860

Edges and order are those of release 1.0, and only the offsets moved in
release 1.3. The input stream pins stand at the middle of the west edge,
between the two lanes of pipe A, which the window unit feeds alike. The output
pins stand at the middle of the east edge, between the two strip buffers. The
APB group starts 24 um from the southwest corner and ends 15 um short of the
south transpose macro, so no APB pin lies under a macro any more. The scan
pins keep their places on the north edge.

Unit regions
------------

Two small units are held next to their pins by soft regions: their own cells
must stay inside the box, and other cells may share it.

.. list-table::
   :header-rows: 1

   * - unit
     - box (llx lly urx ury, um of the die)
     - reason
   * - ``u_axis_in``
     - 2.16 62.16 12.16 98.16
     - input stream pins and the unit's clock gate, between the west edge and
       pipe A's first windows
   * - ``u_apb_regs``
     - 14.16 2.16 48.16 16.16
     - APB pins, below pipe A's lane 1 and west of the south transpose

Without a region the timing-driven placer pulled the input unit about 40 um
southeast of its pins, towards the configuration registers, and its clock gate
sat 41 um from ``s_axis_tvalid``. With the input unit held, the placer moved
the APB registers from their pins into the southwest corner's free rows
(centroid 21 um from the pins), so they got a region too. The output unit
needs none, since the placer puts it against the east pins.

Against release 1.2
-------------------

Each change was judged at placement and global route against the same
stages of release 1.2, in the flow's own timing (setup at SS, ideal clocks
at placement).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2
     - release 1.3
   * - placement: setup, placed utilization
     - +24.7 ps, 52.5%
     - +30.6 ps, 59.9%
   * - clock tree: setup, hold at FF, latest register clock arrival at SS
     - +33.6 ps, +10.0 ps, 340.6 ps
     - +20.6 ps, +10.0 ps, 328.2 ps
   * - global route: setup, overflow, gcell edges over the adjusted capacity
     - +16.7 ps, 0, 18
     - +18.8 ps, 0, 40
   * - detailed route: setup, violations, wire length
     - +37.7 ps, 0, 676,798 um
     - +30.3 ps, 0, 691,729 um

Three placements were tried in the new outline. The first, without unit
regions, left the input unit 40 um from its pins. Holding it at the west
pins cost 10 ps of setup at global route and moved the APB registers off
their pins, and the third, with both regions and the input unit's new
enable (review row R-18), gave the figures above. The gcell edges over the
adjusted capacity lie in the merge windows near the first accumulator bank's
pin edge and at the input unit's region, and all of them have free tracks.

.. image:: layout_place_1.2.png
   :alt: Placement of release 1.2

.. image:: layout.png
   :alt: Placement of release 1.3

.. image:: congestion_1.2.png
   :alt: Global route usage of release 1.2

.. image:: congestion_1.3.png
   :alt: Global route usage of release 1.3

The maps (``make congestion-map``) show the usage of each gcell against its
capacity on the clock tree stage's DEF, with blocked tracks counted as used
and the macros outlined. Mean usage outside the macros is 58.3% in release
1.2 and 62.4% in release 1.3, with 1,426 and 1,703 gcells over 90%, and no
gcell over its capacity.

Clock entry
-----------

``clk`` is placed by hand on the south edge 1 um from the southwest corner,
where the clock tap of the camera subsystem sits. The corner is kept free of
macros for 20 um in both directions, so the trunk can leave the corner on M5
and M6 towards the centre of the core without turning round a macro. The tree
itself is built after placement.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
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
     - mesh
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 10.8
   * - M9
     - mesh and supply pins
     - 1.6
     - 10.8

Each upper layer lands on the full straps of the layer below it. M7 takes
about a tenth of its tracks for the mesh, and carries signals in the rest. The
first grid, with M8 joined to M6, could not be built, since the two run in the
same direction (run ``p01``). The second joined M8 to the M5 straps through a
via stack, which left M6 landing pads 1.6 um tall, where the kit allows
640 nm, and V7 cuts flush with their M7 pads (run ``decks-rerun``). The mesh on
M7 replaced that stack (run ``power-grid-m7``). The vias above M6 use cut
pitches of 0.078 um, and those from M8 to M9 0.114 um, since the kit's via
spacing rules ask for more room than the default arrays leave. M8 and M9 get
sheet resistances of 8.4e-3 and 8.9e-3 in the flow, since the kit's wire
values stop at M7. The supply pins of the block are the M9 straps.

Tap cells stand every 25 um in each row, inside the kit's limit of 30 um.

Slices
------

The registers of both FFT pipes, for each lane and stage, and of each merge
lane are placed in bit order inside fixed windows before the rest of the
design is placed. In a window each register word stands upright in a column,
bit 0 at the bottom, and a column holds as many words as its height allows.
Columns are spread over the window's free width, with at least four sites
between them for the logic of the stage, and bits are spread over its height
where it has room. The registers are then FIRM, so global and detailed
placement keep them, and the remaining cells are placed around them by
timing-driven global placement.

We place the registers at exact sites rather than in placement regions. A
region keeps its members inside but leaves their order to the placer, and an
exclusive fence would also push the stage's own logic out of its window.
Exact sites give the bit order that the slices are for, and the placer still
fills the space between the columns with the logic of each stage.

Lane 0 of each pipe runs above lane 1, and each lane runs west to east through
its stages. The input register of a lane goes with stage 1. Boxes are in um of
the die. Register counts are from the current placement.

In release 1.3 the band between the transpose macros' rows (with their 2 um
halo) is 108.3 um tall, against 119.1 um before, so the pipe windows are 50 um
tall instead of 56 and 12% wider, and each holds its registers at the density
of release 1.2. The two lanes stand 6 um apart, clear of the transposes' and
the reference macro's halos. The merge windows lie between the accumulator
pairs, whose band is 84.3 um tall, so they are 40 um tall and 32.2 um wide,
the area of release 1.2's 46 x 28 um.

.. list-table::
   :header-rows: 1

   * - window
     - box (llx lly urx ury)
     - registers
   * - ``pipe_a_lane0_stage1``
     - 12.16 83.16 21.12 133.16
     - 392
   * - ``pipe_a_lane0_stage2``
     - 21.12 83.16 26.16 133.16
     - 201
   * - ``pipe_a_lane0_twiddle``
     - 26.16 83.16 31.20 133.16
     - 153
   * - ``pipe_a_lane0_stage3``
     - 31.20 83.16 36.24 133.16
     - 123
   * - ``pipe_a_lane0_stage4``
     - 36.24 83.16 40.16 133.16
     - 84
   * - ``pipe_a_lane0_reorder``
     - 40.16 83.16 54.72 133.16
     - 619
   * - ``pipe_a_lane1_*``
     - as lane 0, y 27.16 to 77.16
     - as lane 0
   * - ``pipe_b_lane0_stage1``
     - 70.72 83.16 79.68 133.16
     - 382
   * - ``pipe_b_lane0_stage2``
     - 79.68 83.16 84.72 133.16
     - 196
   * - ``pipe_b_lane0_twiddle``
     - 84.72 83.16 89.76 133.16
     - 151
   * - ``pipe_b_lane0_stage3``
     - 89.76 83.16 94.80 133.16
     - 120
   * - ``pipe_b_lane0_stage4``
     - 94.80 83.16 98.72 133.16
     - 82
   * - ``pipe_b_lane0_reorder``
     - 98.72 83.16 109.92 133.16
     - 619
   * - ``pipe_b_lane1_*``
     - as lane 0, y 27.16 to 77.16
     - as lane 0
   * - ``merge_lane0``
     - 115.16 80.92 147.36 120.92
     - 1,319
   * - ``merge_lane1``
     - 115.16 38.92 147.36 78.92
     - 1,319

Together the windows hold 8,882 registers. Each window is
sized so that its registers fill a third to two fifths of it.

On the routed database
~~~~~~~~~~~~~~~~~~~~~~

``make check-floorplan-final`` holds the routed DEF to the same windows and
bit order, and ``make slice-slack`` (``scripts/slice_slack.py``) reports, for
each window, the worst slack of every path that starts or ends at one of its
registers: setup at SS and hold at FF, each corner in a run of its own. The
figures below are from the layout of ``signoff-full8`` (release 1.3), in the
flow's extraction. Every register stayed in its window and order.

.. list-table::
   :header-rows: 1

   * - window
     - registers
     - setup at SS, func (ps)
     - hold at FF, func (ps)
     - setup at SS, shift (ps)
   * - ``pipe_a_lane0_stage1``
     - 392
     - 29.0
     - 11.6
     - 9,140.2
   * - ``pipe_a_lane0_stage2``
     - 201
     - 26.1
     - 11.6
     - 9,137.3
   * - ``pipe_a_lane0_twiddle``
     - 153
     - 29.6
     - 13.5
     - 9,140.8
   * - ``pipe_a_lane0_stage3``
     - 123
     - 27.7
     - 11.2
     - 9,138.9
   * - ``pipe_a_lane0_stage4``
     - 84
     - 25.1
     - 11.4
     - 9,136.3
   * - ``pipe_a_lane0_reorder``
     - 619
     - 29.4
     - 11.1
     - 9,140.6
   * - ``pipe_a_lane1_stage1``
     - 392
     - 27.1
     - 11.7
     - 9,138.3
   * - ``pipe_a_lane1_stage2``
     - 201
     - 28.6
     - 13.4
     - 9,139.8
   * - ``pipe_a_lane1_twiddle``
     - 153
     - 26.8
     - 13.4
     - 9,138.0
   * - ``pipe_a_lane1_stage3``
     - 123
     - 26.1
     - 10.8
     - 9,137.3
   * - ``pipe_a_lane1_stage4``
     - 84
     - 26.1
     - 10.8
     - 9,137.3
   * - ``pipe_a_lane1_reorder``
     - 619
     - 27.1
     - 11.8
     - 9,138.3
   * - ``pipe_b_lane0_stage1``
     - 382
     - 25.2
     - 10.3
     - 9,136.4
   * - ``pipe_b_lane0_stage2``
     - 196
     - 25.6
     - 12.6
     - 9,136.8
   * - ``pipe_b_lane0_twiddle``
     - 151
     - 26.3
     - 10.1
     - 9,137.5
   * - ``pipe_b_lane0_stage3``
     - 120
     - 25.6
     - 10.1
     - 9,136.8
   * - ``pipe_b_lane0_stage4``
     - 82
     - 27.8
     - 10.9
     - 9,139.0
   * - ``pipe_b_lane0_reorder``
     - 619
     - 29.0
     - 11.6
     - 9,140.2
   * - ``pipe_b_lane1_stage1``
     - 382
     - 26.3
     - 10.7
     - 9,137.5
   * - ``pipe_b_lane1_stage2``
     - 196
     - 26.3
     - 13.4
     - 9,137.5
   * - ``pipe_b_lane1_twiddle``
     - 151
     - 25.7
     - 11.1
     - 9,136.9
   * - ``pipe_b_lane1_stage3``
     - 120
     - 26.3
     - 11.9
     - 9,137.5
   * - ``pipe_b_lane1_stage4``
     - 82
     - 28.8
     - 12.2
     - 9,140.0
   * - ``pipe_b_lane1_reorder``
     - 619
     - 51.1
     - 11.2
     - 9,162.3
   * - ``merge_lane0``
     - 1,319
     - 25.3
     - 10.6
     - 9,136.5
   * - ``merge_lane1``
     - 1,319
     - 25.2
     - 10.5
     - 9,136.4

Scan flops and clock gates
--------------------------

After the floorplan every flop becomes the scan flop of the same edge and
drive (DFFHQN to SDFH). Both have only QN, so no data path changes polarity.
Each scan enable is tied to ``scan_en``, which repair gives a buffer tree, and
each scan input reads its own flop's output until the chains are stitched by
location after the first global placement. Synthesis maps no DFFHQx4, which
has no scan twin.

The unit clock gates are the ICG cells of the RTL's clock gate wrapper. They
are moved to SLVT with the clock tree buffers (DR-8), kept from repair, and
each must have ``scan_en`` as its test enable.

Spare cells
-----------

Spare cells let a late functional fix go in by a change of metal and vias
alone. The fixes this block is most likely to need are small:

- a flag or a compare in a control path, such as the sequencer's tile and
  strip ends or the merge's clamp select, which takes an XOR or XNOR and a
  NAND or NOR tree;
- a bit of the APB read multiplexer, which takes an AND-OR (AO22 or AOI22)
  and an inverter on the select, since the kit has no MUX2 cell;
- a gate in a stream handshake (``s_axis_tready``, ``m_axis_tvalid``), which
  takes a NAND2 or NOR2 and an inverter;
- a counter end value, which takes XNOR gates and an AND-OR;
- a register added to one of these, which takes a flop.

Each cluster holds the cells for one or two such fixes:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - Vt
   * - tie low
     - TIELOx1
     - 4
     - LVT
   * - tie high
     - TIEHIx1
     - 1
     - LVT
   * - inverter
     - INVx1, INVx2
     - 2, 2
     - LVT, SLVT
   * - buffer
     - BUFx2, BUFx4
     - 2, 2
     - LVT, SLVT
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 4, 4
     - LVT
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 2, 2
     - LVT
   * - XOR2, XNOR2
     - XOR2x1, XNOR2x1
     - 2, 2
     - LVT
   * - AND-OR (mux)
     - AO22x1
     - 2
     - LVT
   * - flop
     - SDFHx1
     - 4
     - LVT

The logic gates and flops are LVT, the Vt that synthesis maps the design to,
because an unused cell only leaks, and an SLVT cell leaks about ten times as
much (the cells moved by the leakage recovery of release 1.1 went from
10.8 to 1.1 uW). The larger inverters and buffers are SLVT, so a fix on a path with
little slack can still be driven fast. A metal change cannot change a cell's
Vt, so this split is fixed for the life of the base layers.

The clusters stand on a 20.52 um grid, which is 76 rows and 380 sites, centred
on the core: nine columns and seven rows, 63 clusters. The grid is fine
enough that every register lies within 25 um of a cluster (21.7 um at worst
on the placed database), at about 2% of the standard-cell area. Release 1.2
used 21.6 um on its larger core, which gives the same nine by seven. On the
core of release 1.3, 21.6 um would give only eight columns, 56 clusters and
1.8% of the area. Each cluster fills free sites in the three rows nearest
its grid point, outwards from the point, so it is about 5 um wide and 0.8 um
tall. It avoids the sliced registers, taps and macros, the 8 um in front of
each macro's pins, and 2 um around the core centre, where the clock trunk
ends. A grid point inside a slice window takes the free sites between the
register columns. A point on a macro moves to the nearest free rows.

The spares are placed after global placement and fixed before the design is
legalized, so the design is placed around them. Every input is tied low by
one of the cluster's own four tie cells and every output is left open. The
tie-high cell is there for a fix that needs a constant one. Gates and tie
cells are dont_touch, and their tie nets too, so repair leaves them alone.
The spare flops' clock pins are tied low, so they are not on the clock tree,
and the tree, its insertion delay and skew are those of the design alone.
They are not in a scan chain.

A spare flop taken into use needs four metal connections besides its data:
its clock pin to the nearest leaf net of the clock tree, its scan enable to
``scan_en``, and its scan input and output into a chain, by breaking the link
between two chain neighbours nearby. The chain then grows by one flop and
changes its parity, since SDFH inverts, so the scan test program is updated
with it. The ``clock_tree`` item of a frozen sign-off is then expected to
show the new sink.

Spares in use
~~~~~~~~~~~~~

Release 1.3.1 takes 16 spare cells of two clusters into use for the
``TAG_ERR`` clear (specification, release 1.3.1). ``spare00``, at the south
pins beside the APB registers, gives all four of its flops (the clear request,
the synchronizer's two stages and the edge detector), its four inverters, two
NAND2, a NOR2, an XNOR2 and an SLVT buffer. ``spare27``, at the west pins
beside the input unit, gives an inverter, a NOR2 and a NAND2. 61 clusters are
untouched. Since ``spare00`` has no flop or inverter left, the register
farthest from a cluster with a free flop is 28.7 um away
(``u_reset_sync_apb.stage2_reg``, beside ``spare00``), over the 25 um that the
grid keeps for the base layers; the next change near the south pins takes its
flops from ``spare01`` or ``spare09``. ``make eco-checks`` prints the spares
used and left by kind and cluster and these distances.

Checks
------

``make check-floorplan`` reads the placed DEF, and ``make check-floorplan-final``
the routed one, and holds it to the settings of the flow. It fails on any of these:

- core size against the settings and against the outline that the floorplan
  stage derived from the netlist, 1.2:1 aspect, starting utilization (netlist,
  macros and spare cells) within 2 points of 53% on either side, and placed
  utilization above 70%
- a macro off its planned edge, offset or orientation, not fixed, with less
  than 8 um in front of its pins, or within 20 um of the southwest corner
- any cell within 2 um of a macro
- a pin off its edge, offset, layer or order in the pin order file, a signal pin above M7, a supply pin
  off M9, a routed signal wire above M7, or layer settings that differ from
  the locked limits
- a flop that is not a scan flop, or a scan enable that does not trace back
  to ``scan_en``
- a sliced register outside its window, not fixed, or out of bit order
- a spare cell not fixed, a spare input not tied low by its own cluster, a
  spare output that drives a net, spares more than half a point off 2% of the
  standard-cell area, placed spare area other than the area counted in the
  starting utilization, or a register more than 25 um from a cluster's centre
