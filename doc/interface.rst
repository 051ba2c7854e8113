Interface
=========

Ingleton-MFNR (level ``mfnr``) is the multi-frame merge engine of the camera ISP.
It takes bursts of aligned Bayer raw tiles on a 64-bit AXI4-Stream, merges up to
eight frames of each tile in the frequency domain, and sends the merged samples
on a 32-bit AXI4-Stream. APB on its own clock sets the noise model, the shrink
factor, the frame count and the strip geometry. This page gives what is seen at
the ports and registers. The arithmetic and the tiling are in the
specification (:doc:`specification`), which the reference model follows bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888.8 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - four samples a beat, sample ``i`` in bits ``16i+11:16i``; bits ``16i+15:16i+12`` must be 0
   * - ``s_axis_tuser``
     - in
     - 6
     - ``clk``
     - bits 2:0 frame index (0 is the reference), bits 4:3 Bayer plane, bit 5 first tile of a strip
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame (beat 63)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - two signed 16-bit samples, the even column in bits 15:0
   * - ``m_axis_tuser``
     - out
     - 2
     - ``clk``
     - Bayer plane of the block
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of an 8x8 block
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 slave
   * - ``apb_paddr``
     - in
     - 8
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     -
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     -
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     -
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs

Input stream
------------

A tile is 16 x 16 samples of one Bayer plane. Each frame of a tile is 64 beats
in raster order: beat ``b`` holds row ``b/4``, columns ``4(b%4)`` to ``4(b%4)+3``,
with the lowest column in bits 11:0. Samples are unsigned 12-bit.

A tile is sent as ``N`` frames, the reference frame (index 0) first and then
alternates 1 to ``N-1``, where ``N`` is the frame count of the strip's
configuration. Tiles of a strip come in raster order of tile positions
``(j, c)``: ``c`` runs from 0 to ``COLS`` and ``j`` from 0 to ``ROWS``.

The block frames by counting beats. ``TLAST``, the frame index, the strip-start
flag and the reserved bits are only checked. A beat that breaks one of the rules
below sets ``STATUS.TAG_ERR`` and is processed as if it had been correct:

- ``TLAST`` is 1 on beat 63 of a frame and 0 on every other beat.
- The frame index equals the position of the frame within its tile.
- The strip-start flag is 1 on every beat of the first tile ``(0, 0)`` of a strip and 0 elsewhere.
- Bits ``16i+15:16i+12`` are 0.

The plane is taken from the first beat of the reference frame and holds for the
whole tile. The plane may differ between the tiles of a strip. Each tile uses
its own plane's noise model, and output block ``(J, I)`` carries the plane of
tile ``(J+1, I+1)``, the tile that completes it.

``s_axis_tready`` is low while the core domain is in reset, while no
configuration is active at the first beat of a strip (see below), and while the
buffers behind the input are full. The input needs no gap between frames,
tiles or strips.

Output stream
-------------

Each completed 8x8 output block is sent as 32 beats in raster order: row ``r``
of the block in beats ``4r`` to ``4r+3``, two columns a beat. ``TLAST`` is set
on beat 31 and ``TUSER`` carries the plane of the tile that completed the block.
Blocks are sent in the order in which their last tile is merged, which is
raster order of output blocks within a strip. Samples are signed 16-bit; see
the specification for how they are formed. ``m_axis_tvalid`` is low while the
core domain is in reset. Once ``TVALID`` is high, ``TDATA``, ``TUSER`` and
``TLAST`` hold until the beat is taken.

A strip of ``COLS`` block columns and ``ROWS`` block rows gives ``COLS x ROWS``
blocks, from ``(COLS+1) x (ROWS+1)`` tiles.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and ignore
writes. An access to an unmapped address, or with ``apb_paddr[1:0]`` other than
0, completes with ``apb_pslverr`` high, writes nothing and reads 0. Every access
completes in its first access cycle (``apb_pready`` is high in the access phase),
except while ``presetn`` is in effect, when ``apb_pready`` is low.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``CTRL``
     - W
     - bit 0 ``COMMIT``: queue the shadow configuration for the next strip. Reads 0.
     - 0
   * - 0x04
     - ``STATUS``
     - R, W1C
     - bit 0 ``BUSY``: a commit is being passed to the core. It is set by the commit write and
       reads 1 from the next access until the core's acknowledge has returned. It is also 1 while
       the core fetches the committed set after a core reset. bit 1 ``QUEUED``: the core holds a
       queued set. bit 2 ``ACTIVE``: the core has an active set, from the first beat of the first
       strip after ``rst_n`` until the next ``rst_n``. bit 8 ``TAG_ERR``: an input rule was broken
       since the core reset or the last clear (write 1 to clear, from release 1.3.1).
       bit 9 ``COMMIT_ERR``: a commit was written while ``BUSY`` was 1 (write 1 to clear).
     - 0
   * - 0x08
     - ``FRAMES``
     - RW
     - bits 2:0 ``N-1``, frames a tile (1 to 8)
     - 7
   * - 0x0C
     - ``GEOMETRY``
     - RW
     - bits 3:0 ``COLS``, block columns of the strip (0 to 15). bits 15:8 ``ROWS``, block rows of the strip (0 to 255)
     - 15, 191
   * - 0x10
     - ``SHRINK``
     - RW
     - bits 7:0 ``C``, the shrink factor c, unsigned 4.4
     - 0x10
   * - 0x14, 0x18, 0x1C, 0x20
     - ``NOISE0`` to ``NOISE3``
     - RW
     - noise model of plane 0 to 3. bits 15:0 ``SCALE``, unsigned 8.8. bits 31:16 ``OFFSET``, unsigned
     - 0

``STATUS.QUEUED``, ``ACTIVE`` and ``TAG_ERR`` come from the core
domain through synchronizers and lag it by up to three ``pclk`` cycles.

From release 1.3.1, a write to ``STATUS`` with bit 8 set clears ``TAG_ERR``
and a write with bit 8 at 0 leaves it. ``TAG_ERR`` is reset by ``rst_n`` alone
and ``COMMIT_ERR`` by ``presetn`` alone. The clear takes effect in the core at
the third or fourth ``clk`` edge after the ``pclk`` edge that completes the
write, and a read whose setup phase starts at least 5 ``clk`` periods plus 3
``pclk`` periods after that edge returns 0 unless a rule was broken since. A
beat that breaks a rule and is accepted at the edge at which the clear takes
effect, or later, sets the flag again (set wins), and a write of ``0x300``
clears ``COMMIT_ERR`` at once and ``TAG_ERR`` after that bound. The request
is not acknowledged, so ``pclk`` must be no faster than half of ``clk``, and
a clear written while ``clk`` is stopped is lost. The specification (release
1.3.1) gives the outcome at each reset and mode change.

Configuration
-------------

``FRAMES``, ``GEOMETRY``, ``SHRINK`` and ``NOISE0`` to ``NOISE3`` form the
shadow configuration. The core never reads it directly. A write of 1 to
``CTRL.COMMIT`` copies the shadow set into the committed set and passes it to
the core, where it waits in a one-deep queue. At the first beat of each strip
the core moves the queued set to its active set and frees the queue. If the
queue is empty at that point, ``s_axis_tready`` stays low until a set arrives.
Every strip therefore needs exactly one commit, which software may write at any
time after the previous strip's set has left the queue (``BUSY`` and ``QUEUED``
both 0), and after a core reset as Order and conflicts gives. Because the set
changes only at a strip boundary, a commit written while the previous strip
still runs takes effect exactly at the next strip.

A commit written while ``BUSY`` is 1 is dropped and sets ``COMMIT_ERR``.
``BUSY`` stays 1 while the queue is full, since the core accepts the transfer
only into an empty queue.

The transfer crosses each way through a two-stage synchronizer, which takes
the second or third edge of the receiving clock. Counting from the ``pclk``
edge that completes a commit write with ``BUSY`` at 0 and the queue empty, or
from the rise of ``rst_n`` with a set committed since ``presetn`` and none in
flight, with no other reset in between:

.. list-table::
   :header-rows: 1

   * - from
     - event
     - bound
   * - commit write
     - the set enters the queue
     - the 3rd or 4th ``clk`` edge
   * - commit write
     - ``QUEUED`` reads 1, unless a strip start has taken the set
     - a read whose setup phase starts 4 ``clk`` plus 3 ``pclk`` periods later or after
   * - commit write
     - ``BUSY`` reads 0
     - a read whose setup phase starts 8 ``clk`` plus 7 ``pclk`` periods later or after
   * - ``rst_n`` rises
     - ``BUSY`` reads 1, until the fetch ends
     - from a read whose setup phase starts 3 ``clk`` plus 4 ``pclk`` periods later
   * - ``rst_n`` rises
     - the fetched set enters the queue; ``s_axis_tready`` rises one ``clk``
       edge later
     - at most 7 ``clk`` plus 4 ``pclk`` periods
   * - ``rst_n`` rises
     - ``BUSY`` reads 0
     - a read whose setup phase starts 11 ``clk`` plus 11 ``pclk`` periods later or after

Each tile takes ``N``, the geometry and its plane's noise model from the active
set at its first reference beat, and keeps them until its last output block has
been sent.

Resets
------

Both resets are asserted and released synchronously to their own clock, through
a two-stage synchronizer in each domain, so the internal reset follows the
port by two edges in both directions. In ``scan_mode`` the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every tile, strip, job and output state, the queued and active
       configuration and ``TAG_ERR``. Partly merged tiles and unsent blocks are
       lost. After release the core expects the first tile of a strip. It asks
       the APB side for the committed set and keeps ``s_axis_tready`` low until
       that set has arrived. If no commit has been made since ``presetn``, it
       waits for one. The fetched set reads as ``QUEUED``, with ``ACTIVE`` at 0,
       until the first beat of the strip.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Returns the shadow registers and ``COMMIT_ERR`` to their reset values and
       drops a commit that the core has not yet taken. ``TAG_ERR`` is kept, and
       a ``TAG_ERR`` clear whose write has completed takes effect (release
       1.3.1). A commit that the core
       has taken completes. The core's active and queued sets are kept, so the
       running strip is not disturbed. After release no commit is pending and
       the committed set counts as absent.
   * - both
     - both pins low together for the longer of the two
     - As both together. Software then programs and commits a set. ``rst_n``
       must not rise before ``presetn`` has been low for its own minimum, or the
       core side can leave reset while a request from the APB side's power-up
       state is still standing, and take it as a commit.

The handshake outputs fall in the cycle in which the internal reset asserts
(``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are registered, and
forced low by it). Up to two beats may be accepted between the fall of ``rst_n``
and the internal reset. They are dropped with the rest of the core's state. The
first transfer after a reset can be accepted in the first cycle after the
internal reset is released (``apb_pready``), or once the configuration has
arrived (``s_axis_tready``).

A reset of one domain alone in the middle of a configuration transfer leaves
the core with either the previous queue content or the complete new set, never
a mix, because the committed set is held unchanged until the next commit.

Order and conflicts
-------------------

- A commit and the core's use of the queue at a strip start can fall in the same
  cycle. The core then takes the previous queued set, and the new set waits
  until the queue is empty again (``BUSY`` stays 1).
- Writes to the shadow registers between a commit and its arrival do not change
  the set in flight.
- A commit can meet the core's fetch after ``rst_n`` alone. When a set has been
  committed since ``presetn``, software waits 3 ``clk`` plus 4 ``pclk``
  periods after ``rst_n`` rises and then for ``BUSY`` = 0 before its next
  commit. An earlier commit may replace the set that the core fetches (the
  older set is then not sent), be dropped with ``COMMIT_ERR``, or wait behind
  it. Until the core's request has crossed, ``STATUS`` can read ``0x000``.
- A ``TAG_ERR`` clear and a beat that breaks a rule can meet at the edge at
  which the clear takes effect. The flag is then set (release 1.3.1).
- Input and output are independent. A stalled output stops the input once the
  buffers fill, and no beat or block is lost.
- The core never reads an accumulator address within four cycles of a
  pending write to it, and no memory sees two accesses in one cycle.
  Assertions beside the macros check both in every simulation.
