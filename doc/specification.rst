Specification
=============

Ingleton-MFNR merges a burst of up to eight aligned Bayer raw frames, one 16x16
tile of one Bayer plane at a time, in the frequency domain. Each alternate
spectrum is shrunk toward the reference spectrum by a Wiener gain, the spectra
are summed and normalised, and the inverse transform is overlap-added at half
overlap into the merged plane. The block is one flat ASAP7 level, ``mfnr``,
closed at 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C. Ports, registers and
resets are in :doc:`interface`.

The reference model (``model/mfnr_model.py``) implements every step on this
page with integers. The RTL must match it bit for bit.

Notation
--------

- ``>>>`` is an arithmetic right shift. ``rnd(x, s) = (x + 2^(s-1)) >>> s`` rounds
  half up. Every scaling step rounds this way, on each component of a complex value.
- ``sat16(x)`` limits ``x`` to -32768 to 32767.
- Complex values are pairs of integers ``(re, im)``. ``conj`` negates ``im``.
- ``bitrev4(k)`` reverses the four bits of ``k``.

Throughput and size
-------------------

A 12.5-megapixel Bayer frame has four planes of 2,048 x 1,526 samples. Strips
are 120 columns apart with one redundant tile column, so a plane is 18 strips,
274 tile columns and 192 tile rows, and a burst of eight frames is 210,432
tiles. At 888.8 ps the 0.2 s budget allows 1,069 cycles a tile. The requirements
give (N+1) x 256 / LANES = 1,152 cycles for eight frames at two lanes, which is
the locked bound on the measured figure ``tile_cycles``. The schedule below
reaches about 720 cycles at eight frames.

``LANES`` is 2. The nine macros serve exactly two lanes: two bins in each
transpose word, and two banks of two lanes of accumulators. One lane would miss
the budget, and four would need wider transpose words and twice the
accumulator macros.

The plan estimated 50,000 cells. The first synthesis of the complete RTL at
``LANES`` = 2 gave 93,314 cells (20,964 registers, 17,175 um2), and the layout
about 103,000 after scan, the clock tree and repair, so the planned size is
corrected to about 95,000 cells.

The table below gives the share of each unit in the two-lane netlist of
release 1.1, synthesized flat. It is generated from the netlist and the slow Liberty files by
``scripts/unit_breakdown.py`` (``make unit-breakdown``), which fails if a cell
falls in no unit or the rows do not add up to the netlist's totals. Logic that
a unit computes without a register before its outputs is counted with the unit
that takes them, so the figures follow the registers more closely than the RTL
files. Every flop becomes a scan flop after the floorplan, which adds
0.073 um2 to each single-drive flop. The clock gates row holds the unit clock
gates, one ICG cell in each gated unit. The bank clock gates that synthesis
infers (release 1.1) are counted with the unit whose registers they clock.
Release 1.0's figures and the power of each unit are given under release 1.1
below.

.. include:: unit_breakdown.rst

Most registers are data storage in a few groups (register counts of release
1.0; release 1.1 cuts the output FIFO and the first reorder slot, see buffer
depths below):

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - registers
     - contents
   * - overlap-add
     - ``slot_data``, ``slot_word``
     - 2,240
     - input buffer of 16 row-pair words (128 bits each, with their tags) waiting
       for their read, add and write in the strip buffer
   * - overlap-add
     - ``block_word``
     - 1,024
     - the 8x8 output block (64 samples of 16 bits), assembled here and sent in
       raster order
   * - output stream
     - ``beats``
     - 1,120
     - output FIFO of 32 beats of 35 bits (data, last and user), one whole block
   * - window
     - ``slot_data``
     - 1,536
     - four row-pair slots of 2 x 16 samples of 12 bits
   * - each FFT pipe
     - ``u_reorder.slot_re``, ``slot_im``, ``slot_of``
     - 1,152
     - output reorder of 16 complex values a lane, with its slot table
   * - each FFT pipe
     - ``u_stage1`` to ``u_stage3`` delay lines
     - 1,016
     - SDF feedback delay lines of 8, 4 and 2 complex values a lane (in
       release 1.1 the lines of 8 and 4 are rings of slots with a head
       register)
   * - merge
     - ``u_divider`` and ``u_power`` side words
     - 1,056
     - the operands that travel beside the squarers and the six divider stages
       (66 bits a lane and stage)
   * - merge
     - ``u_divider.remainder``, ``divisor``, ``quotient``
     - 764
     - partial remainders and quotients of the gain divider
   * - transpose control
     - ``word_queue``, ``mirror``
     - 1,024
     - four forward words a lane from the split waiting for the transpose write,
       and seven conjugate bins a lane for the Hermitian rebuild
   * - APB registers and crossing
     - ``shadow``, ``committed``, ``cfg_next``
     - 453
     - three copies of the 151-bit configuration: written over APB, held across
       the handshake and taken in the ``clk`` domain
   * - input stream
     - ``active_q``
     - 151
     - the configuration of the tile in progress

The strip itself is held in the two 256x64 macros. The overlap-add registers
only buffer the words on their way in and the finished block on its way out.

``LANES`` can also be set to 1 for trial synthesis, by defining ``MFNR_LANES``
as 1. The nine macros and their address maps stay the same, and the single
lane of each pipe and of the merge does the work of both lanes in turn:

- Pipe A takes all eight row pairs of a tile, 16 cycles apart, and all nine
  inverse columns in 144 cycles.
- Pipe B takes the nine forward columns in 9 rounds of 16 cycles, reading a
  transpose word every other cycle, and the eight inverse row pairs 16 cycles
  apart.
- The merge lane writes and reads both lane macros of a bank, the macro of
  column ``k`` being ``u_acc(2b + k % 2)`` as before.
- Both splits stay, one for the pairs ``p % 2 = l`` of each logical lane, so
  that the two-lane netlist keeps its instance names.

We ran both builds with the current RTL:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area (um2)
     - ``tile_cycles`` (workload)
   * - 2
     - 92,921
     - 20,964
     - 17,226
     - 796.7
   * - 1
     - 62,483
     - 14,913
     - 12,623
     - 1,313.6

One lane misses the bound of 1,152 cycles, as expected. The two-lane netlist is
unchanged by the parameter. ``make synth-lanes1`` and ``make bench-lanes1``
repeat the one-lane synthesis and testbench runs.

Window
------

The window is separable raised cosine, ``w(n) = 0.5 - 0.5 cos(2 pi (n + 0.5) / 16)``,
whose half-overlapped copies sum to 1 in each dimension. The coefficient of
sample ``(r, c)`` is ``H(r, c) = floor(w(r) w(c) 2^16 + 0.5)`` (unsigned 16-bit,
at most 64,283), computed in double precision. The windowed sample is
``v(r, c) = rnd(x(r, c) H(r, c), 16)``, from 0 to 4,017.

Forward transform
-----------------

``F`` is the 16-point radix-2^2 decimation-in-frequency transform of the
hardware. On a complex array ``a(0..15)``:

1. Stage 1, span 8: for ``n < 8``, ``b(n) = rnd(a(n) + a(n+8), 1)`` and
   ``b(n+8) = rnd(a(n) - a(n+8), 1)``.
2. Stage 2, span 4, exact: for each half ``h`` in {0, 8} and ``n < 4``, with
   ``u = b(h+n)`` and ``t = b(h+n+4)``, and ``t`` replaced by ``-j t`` (that is
   ``(t.im, -t.re)``) in the half ``h = 8``: ``c(h+n) = u + t``, ``c(h+n+4) = u - t``.
3. Twiddle: ``d(4q + m) = c(4q + m) W(e)`` with ``e = m E(q)``, ``E = (0, 2, 1, 3)``,
   and ``W(e) = (C(e), -S(e))``, ``C(e) = floor(cos(2 pi e / 16) 2^14 + 0.5)``,
   ``S(e) = floor(sin(2 pi e / 16) 2^14 + 0.5)``. The product is
   ``re = rnd(d.re C + d.im S, 14)``, ``im = rnd(d.im C - d.re S, 14)``, also for ``e = 0``.
4. Stage 3, span 2: within each quarter ``4q``, for ``m < 2``,
   ``f(4q+m) = rnd(d(4q+m) + d(4q+m+2), 1)`` and ``f(4q+m+2) = rnd(d(4q+m) - d(4q+m+2), 1)``.
5. Stage 4, span 1, exact: within each quarter, ``g(4q) = f(4q) + f(4q+1)``,
   ``g(4q+1) = f(4q) - f(4q+1)``, and with ``t = -j f(4q+3)``,
   ``g(4q+2) = f(4q+2) + t``, ``g(4q+3) = f(4q+2) - t``.
6. Output: ``F(a)(k) = sat16(g(bitrev4(k)))``.

``F`` is the DFT divided by 4, up to rounding. The inverse transform is
``G(a) = conj(F(conj(a)))``, the inverse DFT without its 1/16, divided by 4.
Internal values fit in 19 bits.

Forward path of a frame
-----------------------

1. Row pairs. For ``p = 0..7``, the packed input is ``y(c) = (v(2p, c), v(2p+1, c))``
   and ``Y = F(y)``.
2. Split. For ``k = 0..8``, with ``U = Y(k)`` and ``V = Y((16-k) % 16)``:
   ``X(2p, k) = (rnd(U.re + V.re, 1), rnd(U.im - V.im, 1))`` and
   ``X(2p+1, k) = (rnd(U.im + V.im, 1), rnd(V.re - U.re, 1))``.
   These are the row spectra, bins 0 to 8, 144 values a frame.
3. Columns. For ``k = 0..8``, ``B(., k) = F(X(., k))`` over the 16 rows. ``B(kr, k)``
   is the frame's spectrum at row frequency ``kr`` and column frequency ``k``.

For 12-bit input every value of steps 1 to 3 lies within +-16,400, so no
saturation acts on the forward path.

Merge
-----

Frame 0 of a tile is the reference, ``R = B``. For each alternate frame and each
of its 144 bins, with ``A = B(kr, k)`` and ``R = R(kr, k)``:

- ``D = R - A`` (17-bit), ``P = D.re^2 + D.im^2`` (unsigned).
- ``DC`` is bits 14:0 of ``R(0, 0).re``, which is never negative.
- ``sigma2 = ((SCALE(plane) DC) >> 8) + OFFSET(plane)`` and ``Q = (C sigma2 + 8) >> 4``,
  formed once a tile from the tile's plane and configuration.
- ``g = 0`` if ``P + Q = 0``, else ``g = min(4095, floor(4096 P / (P + Q)))``, unsigned 0.12.
  ``g`` reaches 4095 only where ``Q = 0`` or ``P`` is far above ``Q``.
- ``M = A + rnd(g D, 12)`` on each component.

The reference frame's bins enter the sum unchanged, ``M = R``.

Accumulation and inverse path
-----------------------------

1. Sum. ``S(kr, k) = sum of M`` over the ``N`` frames, 20-bit signed, which cannot
   overflow (eight 17-bit values).
2. Normalise. ``Z = sat16(rnd(S K(N), 16))`` with ``K(N) = floor(65536 / N + 0.5)``:
   65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192.
3. Columns. For ``k = 0..8``, ``P(., k) = G(Z(., k))``. For ``k`` = 0 and 8 the
   imaginary part is set to 0, since those columns are real.
4. Row pairs. For ``p = 0..7``, ``T(k) = (P(2p, k).re - P(2p+1, k).im, P(2p, k).im + P(2p+1, k).re)``
   for ``k = 0..8``, and ``T(k) = (P(2p, 16-k).re + P(2p+1, 16-k).im, P(2p+1, 16-k).re - P(2p, 16-k).im)``
   for ``k = 9..15``, each component limited by ``sat16``. That is
   ``T(k) = P(2p, k) + j P(2p+1, k)``, with bins 9 to 15 rebuilt from the
   conjugates of bins 7 to 1. Then ``t = G(T)``, and the merged
   tile is ``u(2p, c) = t(c).re``, ``u(2p+1, c) = t(c).im``.

With ``N = 1`` the output is the windowed input ``v``, up to rounding.

Rounding half up at every step leaves a mean error of about +0.5 LSB in every
bin, which the inverse transform gathers into sample (0, 0) and into row and
column 0 of each tile. On a smooth plane at ``N = 1`` the model's output is on
average 13.7 LSB high where both the row and the column are multiples of 8,
4.8 LSB high elsewhere on those lines, and 1.0 LSB high everywhere else. The
requirements fix the rounding mode, so this is a property of the specified
arithmetic and not a fault of the RTL.

Strips and overlap-add
----------------------

A strip is a band of a plane, at most 128 columns of buffer, processed top to
bottom. The plane may differ between the tiles of a strip: each tile uses its
own plane's noise model, and block ``(J, I)`` carries the plane of tile
``(J+1, I+1)``. With ``COLS`` and ``ROWS`` from the strip's configuration,
tile ``(j, c)`` covers strip rows ``8j-8`` to ``8j+7`` and strip columns
``8c-8`` to ``8c+7``, for ``c = 0..COLS`` and ``j = 0..ROWS``. The strip's output area is block columns
``0..COLS-1`` and block rows ``0..ROWS-1`` (8x8 blocks). Strips are placed 120
columns apart (``COLS = 15``), so the last tile column of one strip and the
first of the next cover the same plane columns, and every output sample has
all four of its contributions with no seam.

The output sample at strip row ``y`` and column ``x`` of block ``(J, I)`` takes
``v(j, c) = u_(j,c)(y - 8j + 8, x - 8c + 8)`` from each of the four tiles that
cover it, as a running sum in the order of the strip-buffer table below, each
addition limited by ``sat16``:
``out(y, x) = sat16(sat16(sat16(v(J, I) + v(J, I+1)) + v(J+1, I)) + v(J+1, I+1))``.
Block ``(J, I)`` is complete, and is sent, once tile ``(J+1, I+1)`` has been
merged. Parts of tiles outside the output area are dropped.

Strip buffer
~~~~~~~~~~~~

The strip buffer holds 16 rows of strip columns 0 to 127 as 16-bit partial
sums, in two macros of 8 rows each, ``u_ola0`` and ``u_ola1``. The upper macro of
tile row ``j`` is ``u_ola(j % 2)`` and holds strip rows ``8j-8`` to ``8j-1``; the
lower one holds rows ``8j`` to ``8j+7``. The roles exchange at each tile row.
Word address ``32 row + col / 4`` holds columns ``col`` to ``col+3`` of one row,
the lowest column in bits 15:0. For tile ``(j, c)`` with quadrants of 8x8:

.. list-table::
   :header-rows: 1

   * - quadrant
     - macro and columns
     - operation
   * - top left
     - upper, ``8c-8..8c-1``
     - sum with the stored value; if ``j > 0`` and ``0 < c <= COLS`` the sum is
       the output block ``(j-1, c-1)``; nothing is stored
   * - top right
     - upper, ``8c..8c+7``
     - store stored value + ``u``, or ``u`` alone where ``j = 0``
   * - bottom left
     - lower, ``8c-8..8c-1``
     - store stored value + ``u``; dropped where ``c = 0``
   * - bottom right
     - lower, ``8c..8c+7``
     - store ``u``

Partial sums are kept as ``sat16`` of the running sum.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - ports
     - contents and address map
   * - ``u_tr0``, ``u_tr1``
     - ``fakeram7_128x64``
     - 1RW
     - transpose ping-pong. Word ``8k + p`` holds bin ``k`` of rows ``2p`` (bits 31:0) and ``2p+1``
       (bits 63:32), each ``re`` in the low half. The forward path writes ``X``, the inverse path ``P``.
   * - ``u_ref``
     - ``fakeram7_128x64``
     - 1RW
     - reference spectrum. Word ``8k + kr/2`` holds ``R(kr, k)`` in bits 31:0 for even ``kr`` and 63:32 for odd.
   * - ``u_acc0`` to ``u_acc3``
     - ``fakeregfile_128x64``
     - 1R1W
     - ``u_acc(2b + l)``: bank ``b``, lane ``l``. Lane 0 holds columns 0, 2, 4, 6, 8 and lane 1
       columns 1, 3, 5, 7. Word ``16 (k/2) + kr`` holds ``S(kr, k)``, ``re`` in bits 19:0 and ``im`` in 39:20.
   * - ``u_ola0``, ``u_ola1``
     - ``fakeram_256x64``
     - 1RW
     - the strip buffer

Ping-pong transposes alternate by job: pipe A writes one while pipe B reads the
other. A tile's accumulator bank is ``b = t % 2`` in order of tiles. Each bank
carries its tile's context (``N``, plane, ``COLS``, ``ROWS``, ``j``, ``c``).

Schedule
--------

Each lane of a pipe is a 16-point radix-2^2 single-path delay feedback pipeline
that takes one complex sample a cycle. Pipe A lane ``l`` takes row pairs
``p % 2 = l`` forward and columns ``k % 2 = l`` inverse. Pipe B lane ``l`` takes
columns ``k % 2 = l`` forward and row pairs ``p % 2 = l`` inverse.

.. list-table::
   :header-rows: 1

   * - job
     - pipe A
     - pipe B
     - bound by
   * - forward
     - 8 row pairs, 72 transpose writes
     - 9 columns, 5 rounds of 16 cycles
     - pipe B, 80 cycles
   * - inverse
     - 9 columns, 5 rounds of 16 cycles
     - 8 row pairs, 72 transpose reads
     - pipe A, 80 cycles

Columns 0 and 8 are transformed on their own in the inverse path rather than
packed into one transform. That costs no throughput, since the forward column
pass takes 5 rounds too, and it lets each lane read one bin a cycle from its own
accumulator macro.

The inverse of tile ``t`` enters pipe A as soon as the last accumulation of
tile ``t`` has been written, ahead of any forward job that is waiting, so the
last tile of a burst comes out without more input. A job starts in pipe B once
pipe A has written all of it, and a job starts in pipe A once pipe B has read
the previous job from the same transpose macro.

The accumulator update reads the bank at the two-port read port, registers the
data at once, adds, registers the sum and writes it three cycles after the read,
replaying the read address. A bin is read again at the earliest one job later.
The testbench asserts that no read of an address falls within four cycles of a
pending write to it.

Clocks, resets and modes
------------------------

- ``clk`` and ``pclk`` are asynchronous. The configuration crosses by a request and
  acknowledge handshake, with the committed set held unchanged until the next
  commit. ``STATUS`` bits come from ``clk`` through two-stage synchronizers.
- Each domain's reset passes a two-stage synchronizer for assertion and release.
  Every other register has a synchronous reset or none. The handshake outputs are
  forced low by the synchronized reset.
- Every unit has its own clock gate (``mfnr_clock_gate``). Its enable is forced on
  while the domain's reset is asserted, and its test enable is ``scan_en``. An
  input port reaches a unit's enable through at most one gate: the input unit's
  enable takes ``s_axis_tvalid`` directly, and its other terms are computed as
  if no beat were accepted (review row R-18).
- Behind the unit gates, every register bank of 16 bits or more that shares an
  enable has a bank clock gate, which synthesis infers from the enable. The
  layout ties its test enable to ``scan_en`` too.
- Full scan with eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``pclk``.
  No chain ends on a synchronizer's first stage. ``scan_mode`` bypasses the reset
  synchronizers. The ``shift`` mode sets ``scan_en`` and ``scan_mode`` to 1 and runs
  both clocks at 10 ns.

RTL freeze
----------

The RTL is frozen at commit 05a0399. The die outline is 203.904 x 170.64 um
(34,794 um2) around a core of 199.584 x 166.32 um (33,195 um2), which 53%
starting utilization gives at 1.2:1 for the 93,314 cells of the first
synthesis and the nine macros (:doc:`floorplan`). Later RTL changes need a
reason from a report, a review or a failing test, and each is listed here.

- ``LANES`` is a working parameter, so that the one-lane build can be
  synthesized and simulated. The synthesized two-lane netlist is byte for byte
  the same as before, so the layout is unchanged.

For release 1.1 the freeze was reopened for power and area recovery, for
changes whose reason is a row of the unit power or area reports, and closed
again at commit 46abc6b:

- registers without function removed (review row R-8, commit d589c1c);
- output FIFO cut from 32 beats to 2 (buffer depths below, commit e4a7ff2);
- FFT delay lines of four places and more as rings (commit 46abc6b).

Release 1.1
-----------

Release 1.1 recovers power and area inside the outline, ports and pin order of
release 1.0, with the same function, testbench and limits. The RTL freeze was
reopened for changes whose reason is a row of the unit power or area reports,
and closed again at commit 46abc6b. The release's own targets are at most
14,447 um2 of standard cells (``cell_area_um2``, 10% below release 1.0's
16,052) and at most 39.9 mW of standard-cell power on the workload
(``power_mw`` less ``macro_power_mw``, 20% below release 1.0's 49.9).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - registers at synthesis
     - 20,964
     - 19,671
   * - cells at synthesis
     - 92,921
     - 72,369
   * - synthesis area (um2)
     - 17,226
     - 15,157
   * - ``cell_area_um2`` of the sign-off
     - 16,052
     - 13,978
   * - standard-cell power (mW)
     - 49.9
     - 39.4
   * - macro power (mW)
     - 53.3
     - 53.3
   * - total power (mW)
     - 103.2
     - 92.7

Synthesis figures are those of ``make synth`` on each RTL. The sign-off
figures of release 1.0 come from its release run, and those of release 1.1
from ``signoff-full6``, which the release run of release 1.1 repeated with
the same layout.

Bank clock gates
~~~~~~~~~~~~~~~~

In release 1.0 every register behind a unit's clock gate was clocked while
the unit ran, and a register that holds its value did so through a feedback
multiplexer. Flop clock pins drew 19.9 mW of the 49.9 mW of the standard cells
on the workload, more than any unit. Synthesis now turns every enable that 16
bits or more share into an inferred clock gate (``ICGx2`` at synthesis, SLVT
in the layout, like the unit gates), and the multiplexer goes. The layout
moves each gate's test enable onto ``scan_en``, so shift clocks every register
and the eight chains stay. Stitching keeps the flops behind one bank gate
together, since the gates' branches arrive up to some tens of ps apart and a
scan connection from one bank to the next needs hold buffers (review row
R-12).

.. list-table::
   :header-rows: 1

   * - registers
     - release 1.0
     - release 1.1
   * - behind a bank gate
     - 0
     - 11,605 (59.0%), 774 gates
   * - behind a unit gate only
     - 20,609
     - 7,862 (40.0%)
   * - on a free clock (APB registers, synchronizers)
     - 355
     - 204 (1.0%)

Every register except the 204 on a free clock is behind a gate that can close.
The clock tree stays within its caps in both modes at every corner (insertion
delay 318.8 ps, skew 29.3 ps at worst). The flop clock pins draw
10.2 mW on the workload, against 19.9 mW in release 1.0, and the clock
tree and gates 8.0 mW against 8.9.

The FFT delay lines of four places and more (stage 1 and stage 2) were shift
registers that moved every place in every cycle. Each is now a ring of
``SPAN - 1`` slots, written round robin, and a head register that reads each
slot just before it is written again. The data moves exactly as through the
shift register, but only a slot and the head are clocked in a cycle, and each
slot is a bank of its own. Stage 3 (two places) and stage 4 (one) stay shift
registers.

Registers without function
~~~~~~~~~~~~~~~~~~~~~~~~~~

A synthesis run without register keeping finds 271 register bits that are
constant or equal another (review row R-8). 245 of them are gone from the RTL.
The 26 constant bits of pipe B's reorder map stay.

Buffer depths
~~~~~~~~~~~~~

We measured each storage group of the register table against the twelve
bench runs and against the worst case that the interface allows, and cut
each group to what the schedule needs. The deepest occupancy comes from
monitors that ``tests/occupancy/run.sh`` binds into the RTL units for a
measurement build of the bench. The monitors are not part of the RTL, so
they add no logic and no mutant sites. The script runs the bench's twelve
runs and prints the largest value of each group over them, and it fails
when a run fails or prints no occupancy.

The worst cases are held output (``m_axis_tready`` low), N = 1 and N = 8
tiles back to back, strip ends and a commit during a strip. The twelve runs
reach all of them: ``seam`` holds the output for 15,000 cycles, ``workload``
runs N = 8 back to back, ``nsweep`` ends eight strips of N = 1 to 8 with the
next commit made while each strip runs, and ``apb_traffic`` commits and
rewrites the shadow set during a strip. N = 1 back to back gives the highest
block rate but is in no run longer than four tiles, so two stress cases were
added to the occupancy runs, written by ``tests/occupancy/stress_cases.py``
from the model: a strip of 48 tiles at N = 1 (``n1_long``) and six short strips
that alternate N = 1 and N = 8 (``strip_ends``). They run on the same bench
through its ``+case=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 18 26 24

   * - group
     - registers before
     - registers after
     - deepest in the twelve runs
     - worst case needed, and the case that sets it
     - decision
   * - overlap-add input slots ``slot_data``, ``slot_word``
     - 2,240
     - 2,240
     - 16 words (``seam``), 5 in the other eleven runs. Reservations reach 16
       in all twelve.
     - 16 words. A row-pair block reserves its four words when pipe B issues
       it, so the reservations cover the words still in pipe B. With the
       output held every reserved word arrives and waits.
     - Stays. The reservation limit paces pipe B's inverse job, which is on the
       critical pipe: 8 words gave 903.9 cycles a tile on ``workload`` and 32
       gave 758.0, against 796.7 at 16.
   * - overlap-add output block ``block_word``
     - 1,024
     - 1,024
     - 16 words in every run
     - 16 words, one whole block. The top-left sums arrive in input-word
       order, the two lanes interleaved, and leave in raster order.
     - Stays, and is now the only block buffer of the output path.
   * - output FIFO ``beats``
     - 1,120
     - 70
     - 32 beats (``seam``), 16 (``noise``), 1 in the other ten runs
     - 2 beats, so that one beat a cycle passes with ``in_ready`` taken from
       the count register and not from ``m_axis_tready``. A block needs 32
       cycles, and tiles come 230.4 cycles apart at N = 1 (``n1_long``).
       With the output held the block waits in ``block_word``.
     - Cut to 2 beats. ``tile_cycles`` stays at 796.7 on ``workload`` and
       230.4 on ``n1_long``.
   * - window ``slot_data``
     - 1,536
     - 1,536
     - 4 slots in every run
     - 4 slots. A slot is held from its first beat to the end of its stream,
       8 beats, two cycles to the issue and 16 cycles of stream, about 26
       cycles, while a row pair arrives every 8 cycles.
     - Stays. Three slots would stall the input about two cycles a row pair
       and bring pipe A's forward jobs near pipe B's.
   * - each FFT pipe's output reorder ``slot_re``, ``slot_im``, ``slot_of``
     - 1,152
     - 1,144
     - 16 samples a lane in every run and every lane
     - 16 samples a lane. The read of a block starts after its last sample
       and the next block is written into the slots that the read frees.
     - Stays. A read that starts earlier would shorten ``FFT_LATENCY`` and
       move every schedule constant derived from it. Entry 0 of the slot map
       is always 0 and is no longer a register (8 bits a pipe).
   * - transpose ``word_queue``, ``mirror``
     - 1,024
     - 1,024
     - 3 words a lane, 7 mirrored bins a lane, in every run
     - 4 words a lane, the bound that the sequencer's spacing of 8 cycles
       between blocks and 16 between jobs gives. 7 bins a lane, since bins 9
       to 15 are rebuilt from bins 7 to 1.
     - Stays. A queue of 3 words would need pointers modulo 3 and a proof of
       the bound at every spacing, for 144 registers.
   * - APB ``shadow``, ``committed``, ``cfg_next``
     - 453
     - 453
     - Queued and active sets held together in six runs. A commit in flight
       with the shadow set rewritten in ``nsweep`` and ``apb_traffic``.
     - Three copies. The shadow set is read back and written during a
       transfer, the committed set stays unchanged across the crossing and is
       fetched again after a core reset, and the queue takes a commit made
       during a strip.
     - Stays. Any merge changes what software sees at the registers.
   * - input stream ``active_q``
     - 151
     - 151
     - As above, beside a queued set
     - One copy, the set of the strip in progress while the queue holds the
       next strip's.
     - Stays.

The window's output registers now hold the 12-bit windowed samples, and
the four zero bits above them are added at the port, which removes 16
registers that were always 0.

The cut of the output FIFO removes 1,050 registers. The sign-off's bench and coverage checks and the unit benches
pass, and the twelve occupancy runs and six stress runs pass against the
model's cases.

.. list-table::
   :header-rows: 1

   * - occupancy run
     - case
     - ``tile_cycles`` before
     - ``tile_cycles`` after
   * - ``+test=workload``
     - ``workload``, N = 8
     - 796.7
     - 796.7
   * - ``+test=workload +case=n1_long``
     - ``n1_long``, N = 1
     - 230.4
     - 230.4


Leakage recovery
~~~~~~~~~~~~~~~~

After routing, every SLVT logic cell whose worst path keeps 25 ps of setup
slack at SS goes to its LVT twin, which has the same footprint and pins, so no
wire moves (flow stage ``recover``). The clock tree, clock gates and protected
cells stay SLVT. In release 1.1 this moved 1,654 of 7,703 SLVT cells, and
the SLVT share of cells fell from 9.6% to 7.6%. By the typical
Liberty leakage of the moved cells (average over their states, ``make
swap-leakage``), their leakage fell from 10.8 to 1.1 uW. Leakage of the standard cells is small
on this kit at the typical corner (0.24 mW of 1.40 mW, the rest in the
macros), so the step counts for little in the power target.

Release 1.2
-----------

Release 1.2 puts spare cells into the base layers and qualifies a
metal-only ECO stage on them, so that a late functional fix needs new masks
for metal and vias alone. The outline, ports, pin order, RTL (commit 46abc6b),
testbench and targets are those of release 1.1. The spare cells count in
every figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells placed, of them spares
     - 80,346
     - 82,188, 2,205
   * - ``cell_area_um2`` (at most 14,447), of it spares
     - 13,978
     - 14,233, 282
   * - standard-cell power on the workload (at most 39.9 mW)
     - 39.4
     - 39.1
   * - total power, macros (mW)
     - 92.7, 53.3
     - 92.4, 53.3
   * - setup slack at SS, hold slack at FF
     - +32.1 ps, +7.1 ps
     - +23.6 ps, +8.7 ps
   * - SLVT share of cells
     - 7.53%
     - 8.12%

The release 1.1 figures come from ``signoff-full6`` and those of release 1.2
from ``signoff-full7``, whose layout the release run of release 1.2
repeated. The spare clusters and their reasons are in :doc:`floorplan`
(spare cells).

Metal-only ECO
~~~~~~~~~~~~~~

``make eco-metal PATCH=FILE`` starts from the release's routed database and
applies a patch written in terms of named cells and nets, one edit a line
(``create_net``, ``disconnect``, ``connect``). The whole patch is checked
against the database before any edit: every cell, pin and net must exist, a
pin is connected only once it is open, and no supply pin or net may be
touched. The stage then destroys the wires of the touched nets alone and
routes them again (incremental global routing, then detailed routing),
keeps every filler, and refuses a result in which any cell was added,
removed, resized, moved or flipped. The final stage writes the DEF, netlist,
SPEF and GDS into ``build/eco_metal``, and ``signoff/mfnr_eco.toml`` judges
them with a frozen section that holds the base layers, pins, pin order,
outline and clock tree to the release's routed DEF. A patch that clocks a
spare flop takes ``clock_tree`` out of that list.

``scripts/eco_patch.py`` writes a patch from a list of gates and the spares
that take them over, and checks each replacement by the Liberty functions of
both cells. An AND2 or OR2 becomes a NAND2 or NOR2 with a spare inverter
behind it. The original gate gives up its output net and stays in place
with its inputs, so the base layers are untouched.

Register proof of the product stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's RTL check proves 18,609 of the 19,671 registers' next
states and leaves 1,062 of its 60,040 compare points to 64 random runs of
20,000 cycles (signoff-full6 and signoff-full7 alike). Every one of them is a
register that holds a product, or a sum fed only by product registers:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - points left
   * - accumulators
     - ``high``, ``middle`` and ``low`` of the normalisation, ``inv_re``, ``inv_im``
     - 316
   * - merge, both lanes
     - ``u_gain.high_*``, ``u_gain.low_*``, ``u_power.outer``, ``middle``,
       ``inner``, ``out_divisor``, bit 0 of the last quotient stage
     - 270
   * - pipes A and B, both lanes
     - ``u_twiddle.high_*``, ``u_twiddle.low_*``
     - 328
   * - window
     - ``even_*`` and ``odd_*`` slice products
     - 148

None of them is merged, re-encoded or retimed. Synthesis keeps each under
its RTL name and polarity, behind its unit's clock gate only, and drops the
low product bits that nothing reads. What differs is the structure. The RTL
reads as a multiplication followed by additions, while the netlist selects
partial products with AND-OR cells driven by the multiplier bits, as in a
Booth multiplier, and reduces them with full adders. A proof of such a
point has to establish the multiplication itself, and the check's bounded
search gives up first.

``make product-proof`` (``tests/product_proof``) proves these points with
open tools. It cuts the RTL and the final netlist at every flip-flop, pairs
the flip-flops by name, and proves for each listed register that its next
state, its clock and, while ``scan_en`` is low, its scan enable equal the
RTL's, by SAT sweeping with no conflict limit. Every other register is taken
as equal to the RTL register of the same name, which the sign-off check
proves. An X of the RTL becomes a free input. It fails on a difference, on a
group that runs past 900 s and on a register that does not pair. On the
final netlist of release 1.2 it proved all 784 flip-flops of its nine groups
(650 of the 1,062 points) in 15 minutes at two jobs. On a copy of the
release 1.1 netlist with one OA222 of the accumulator's products changed to
AO222, it failed at ``u_accum.high_im[0][11]``.

The other 412 points are the twiddle products of both pipes (328) and the
partial squares of the merge power stage (84). Each takes the sum of two
products with 8- and 9-bit factors in one compressor tree, and no proof that
we ran closed in 20 minutes: SAT sweeping, a Booth-mapped RTL, the
arithmetic and the combinational checkers of ABC, case splitting and BDDs on
single bits. They rest on the sign-off's random runs and on the sequential
equivalence proof of ``make equiv``, which proves the placed netlist equal to
the RTL with registers free and passed on the final netlist of release 1.1 as
well (74 s). The twiddle coefficients come from a table of seven distinct
entries, so a proof that splits on the entry would reduce these points to
constant-coefficient products. It is not built.

Power by unit
~~~~~~~~~~~~~

The table is generated by ``scripts/unit_power.py`` (``make unit-power``) from
the routed database and the workload activity of a whole sign-off run, here
``signoff-full8`` of release 1.3 against ``signoff-full7`` of release 1.2. Cells
go with units as in the area breakdown above. The clock network is the tree,
the clock gates and the flip-flops' clock pins, and the macros include the
power that the sign-off adds to each instance.

.. include:: unit_power.rst

Release 1.3
-----------

Release 1.3 sizes the outline for the netlist again, at 53% starting
utilization and 1.2:1, with the spare cells counted, and re-plans the
floorplan in it (:doc:`floorplan`). The ports, pin edges and order, testbench
and targets are those of release 1.2. The RTL changed in one place, the
input unit's clock gate enable (review row R-18).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - die, core (um)
     - 203.904 x 170.64, 199.584 x 166.32
     - 190.944 x 159.84, 186.624 x 155.52
   * - die area (goal at most 31,000 um2 from release 1.3)
     - 34,794 um2
     - 30,521 um2
   * - starting utilization, placed utilization
     - 46.0%, 54.2%
     - 53.5%, 61.8%
   * - wire length, routed
     - 676,798 um
     - 691,729 um
   * - cells placed, of them spares
     - 82,188, 2,205
     - 82,085, 2,205
   * - ``cell_area_um2`` (at most 14,447), of it spares
     - 14,233, 282
     - 14,213, 282
   * - standard-cell power on the workload (at most 39.9 mW)
     - 39.1
     - 38.9
   * - total power, macros (mW)
     - 92.4, 53.3
     - 92.2, 53.2
   * - setup slack at SS, hold slack at FF
     - +23.6 ps, +8.7 ps
     - +30.7 ps, +6.5 ps
   * - clock insertion delay, skew (own script, worst)
     - 320.7 ps, 41.3 ps
     - 318.5 ps, 47.3 ps
   * - SLVT share of cells
     - 8.12%
     - 8.21%

The release 1.2 figures come from ``signoff-full7`` and those of release 1.3
from ``signoff-full8``.

Outline
~~~~~~~

The floorplan stage derives the core from the synthesized cells, the macros
and the spare clusters, at 53% and 1.2:1, on the grid of 2.16 um in height
and 0.432 um in width (:doc:`floorplan`, core size). The netlist of commit
ec093cc gives 15,256.4 um2 of cells and macros and 282.0 um2 of spares, so
a core of 186.624 x 155.52 um and a start of 53.54%. The locked outline goal
is ``die_area_um2`` at most 31,000 um2, and the die is 30,520.5 um2.

Input unit clock gate
~~~~~~~~~~~~~~~~~~~~~

The input unit's clock gate enable was ``s_axis_tvalid | out_valid |
context_due | (tready_q != tready_next)``, in which ``tready_next`` depends
on the accepted beat and so on the framing compares against the active
configuration. With ``s_axis_tvalid`` high the enable is high whatever the
other terms, so the ready term is now computed with no beat accepted
(``tready_idle``). The enable is the same in every state and cycle, and the
port reaches the clock gate through one OR gate. This was the worst setup
path of release 1.2 (review row R-18). The sign-off's bench, coverage,
equivalence and RTL checks passed on the new RTL, and the mutant draw is
unchanged.

On the netlist of release 1.3 the RTL check leaves 1,057 of its 60,040
compare points to random cycles, and ``make product-proof`` proves 645 of
them in the same nine groups (784 flip-flops), 9 minutes at four jobs. The
other 412 are the twiddle products and the merge's partial squares, as in
release 1.2.

Release 1.3.1
-------------

Release 1.3.1 makes ``STATUS.TAG_ERR`` write-1-to-clear, so that firmware can
clear the flag between strips without resetting the core in the middle of a
burst. The change goes in as a metal-only ECO on the base layers of release
1.3, on its spare cells. Ports, the other registers, the data path and the
stream behaviour are those of release 1.3. In release 1.3.1 the RTL and
testbench of release 1.3 stayed in ``rtl/`` and ``tb/``, so that ``make``
rebuilt the base database, and the change was a patch that make applied to a
copy. Release 1.4 folds the change into ``rtl/`` and ``tb/``, and declares its
crossing by RTL names.

Clearing TAG_ERR
~~~~~~~~~~~~~~~~

A write to ``STATUS`` with bit 8 set clears ``TAG_ERR``. A write with bit 8 at
0 leaves it. Bit 9 (``COMMIT_ERR``) is cleared by its own bit alone, so a write
of ``0x100`` leaves ``COMMIT_ERR`` and a write of ``0x200`` leaves ``TAG_ERR``.
``BUSY``, ``QUEUED`` and ``ACTIVE`` are not affected by either. The core reset
still clears ``TAG_ERR``, and ``presetn`` still does not.

Counting from the ``pclk`` edge that completes the write (the end of its
access phase, where ``apb_pready`` is high):

.. list-table::
   :header-rows: 1

   * - event
     - bound
   * - the clear takes effect at the input unit
     - at the third or fourth ``clk`` edge after it (2 to 4 ``clk`` periods)
   * - ``TAG_ERR`` reads 0 (no rule broken since)
     - in a read whose setup phase starts at least 5 ``clk`` periods plus 3
       ``pclk`` periods after it
   * - at the specified clocks (10 ns and 0.8888 ns)
     - the read whose setup phase starts 4 ``pclk`` edges after it, or later

The third or fourth edge comes from the synchronizer's two stages and the
edge detector, with the fourth taken when the request reaches the first stage
too close to an edge and resolves a cycle late. The read lag adds the copy of
the flag on the core side of the status crossing (one ``clk`` cycle) and the
status synchronizer (up to three ``pclk`` cycles, as for the other status
bits). At the specified clocks the structure gives 2 ``pclk`` cycles, and the
bound above leaves the rest as margin.

A beat that breaks an input rule and is accepted at the edge at which the
clear takes effect sets the flag, and so does every later one. A beat accepted
at an earlier edge is cleared, even if it was accepted after the write. Set
wins because the flag must never lose a rule broken after the clear has acted.
Firmware that attributes a break to one strip withholds the commit of the next
strip until it has read ``STATUS`` (the input then stalls at the next strip's
first beat), reads ``STATUS`` at least 1 ``clk`` plus 3 ``pclk`` periods after
the strip's last beat was accepted, then clears the flag, and commits the next
strip after the clear's bound.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - clear while ``TAG_ERR`` is 0
     - no effect; the flag stays 0 and a later break sets it
   * - break accepted at the edge at which the clear takes effect
     - the flag is set
   * - write of ``0x300``
     - both flags clear; ``COMMIT_ERR`` reads 0 in the next access and
       ``TAG_ERR`` after the bound above
   * - ``presetn`` alone, core running, flag set
     - the flag is kept and reads 1 after ``presetn`` is released
   * - ``presetn`` with a clear in flight
     - a write that has completed takes effect once. A write completes only
       with ``apb_pready`` high, so an access that the master holds across
       ``presetn`` completes in the first cycle after the release and clears
       then, one whose access phase ends in the two edges in which the
       internal reset follows the pin completes before it, and an access that
       the master drops clears nothing
   * - ``rst_n`` alone with a clear in flight
     - the reset clears the flag; the clear takes effect at most once, during
       or after the reset, and lands before the first beat that can be
       accepted after the release, so a later break sets the flag as usual
   * - two clears in a row
     - each takes effect once; a break between them is cleared by the second
   * - ``clk`` stopped, or slower than the ratio below, while the request is
       high
     - the request is not acknowledged, so the clear is lost. Firmware that
       stops ``clk`` reads ``TAG_ERR`` after the bound and writes the clear
       again
   * - scan shift and capture
     - the new registers are in the scan chains and lose their state; both
       resets are applied after a scan test, as for every other register

The request is one ``pclk`` cycle long and is not acknowledged, so ``pclk``
must be no faster than half of ``clk`` (a ``pclk`` period of at least two
``clk`` periods). At the specified clocks the ratio is 11.25.

Clock domain crossing
~~~~~~~~~~~~~~~~~~~~~

The clear crosses from ``pclk`` to ``clk`` as a request level of one ``pclk``
cycle, taken into ``clk`` by a two-stage synchronizer without reset
(``u_apb_regs.u_sync_clear``) and a rising-edge detector. The edge detector
gives one ``clk`` cycle of ``tag_clear`` for each request. No acknowledge is
returned, which the clock ratio above allows. The request register is on the
ungated ``pclk`` tree and the synchronizer on the ungated ``clk`` tree. The
crossing was listed in the ECO's sign-off configuration as a synchronizer, by
the names of the spare flops that held it, since a metal-only change keeps
every instance name. From release 1.4 it is listed by its RTL names. The SDC's bound of one ``clk`` period on every path
from ``pclk`` to ``clk`` covers it, and hold across the domains is not
checked, as for the other crossings. ATPG treats the first stage like the
other first stages, since its capture takes a ``pclk`` signal.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - reset
     - new or changed
   * - ``u_apb_regs.tag_clear_req``
     - ``pclk``
     - none; its input is 0 while ``presetn`` holds ``apb_pready`` low
     - new: ``write && word == STATUS && apb_pwdata[8]``
   * - ``u_apb_regs.u_sync_clear.stage1_reg``, ``stage2_reg``
     - ``clk``
     - none, as the other synchronizers
     - new
   * - ``u_apb_regs.tag_clear_last``
     - ``clk``
     - none
     - new: the second stage delayed by one cycle
   * - ``u_axis_in.tag_err_q``
     - input unit's gated clock
     - core reset
     - changed: cleared by ``tag_clear`` unless a broken rule sets it in the
       same cycle
   * - ``u_apb_regs.tag_err_reg``
     - core side's gated clock
     - core reset
     - changed: a copy of ``tag_err_q`` in place of its own hold, so that a
       clear reaches ``pclk``

Two clock gate enables gain a term. The input unit's gate opens for
``tag_clear``, because ``tag_err_q`` is behind it and the input may be idle
when the clear arrives. The gate of the core side of the status crossing
opens while ``tag_err`` and ``tag_err_reg`` differ (it opened only while the
first was 1 and the second 0), so that the copy follows the clear.

Spare cells
~~~~~~~~~~~

The four new registers take SDFHx1 spare flops, which need no reset pin since
none of them has a reset. Each gets its clock pin on a leaf net of its own
clock, its scan enable on ``scan_en``, and a place in a chain of its domain:
the request in chain 7 (``pclk``), and the synchronizer and the edge detector
at the end of chain 0 behind the request synchronizer of the configuration
handshake, so that chain 0 ends on the edge detector and not on a first
stage. The spare flop's output is QN, so each register's true value is taken
through a spare inverter where the logic needs it.

We plan two clusters:

- ``spare00`` (13.1, 18.1 um), beside the APB registers at the south pins and
  the core side of the status crossing: the request and its decode (NAND2,
  INV, NOR2), the synchronizer and edge detector on the clock leaf of the
  request synchronizer, and an XNOR2 for the new term of the core side's gate.
- ``spare27`` (13.1, 79.7 um), beside the input unit at the west pins: the
  clear of ``tag_err_q`` (an inverter of the low-active ``tag_clear`` and a
  NOR2 with the register's QN, into both inputs of its existing AND-OR gate
  that take the register's own value) and the term of the input unit's gate
  (NAND2 on the input of the existing OR gate that takes ``context_due``).

``tag_clear`` is sent low-active from ``spare00`` to ``spare27``, about 62 um,
through the cluster's SLVT buffer. The scan chains change length: chain 0 from
2,760 to 2,763 flops and chain 7 from 351 to 352, and each changes its parity,
since every SDFH inverts.

The hold of ``tag_err_reg`` is the existing gate's own input, which is moved
onto ``tag_err_q``; the inverter that fed it is left without a load and is cut
off with its input tied low. The count of cells used and left is given with
the ECO's run record.

Release 1.4
-----------

Release 1.4 is a speed grade of the block at 1.25 GHz, for an ISP that runs
its core clock at 800.0 ps. It has the function of release 1.3.1, with the
``TAG_ERR`` clear in the RTL, and the same streams, APB, pins and outline as
release 1.3. One layout serves both grades. It is built for 800.0 ps and must
also sign off, unchanged, at the locked 888.8 ps.

Targets
~~~~~~~

Every target of the locked limits holds at both periods. The grade's own
limits differ from the locked ones in the ``clk`` period alone, which
``make grade-limits`` checks. The flow times ``clk`` at 800.0 ps from the
first synthesis on, at SS 0.63 V 100 C, with 5% OCV derates, 30 ps of setup
and 8 ps of hold uncertainty, and with the scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
     - release 1.4
   * - ``clk`` period
     - 888.8 ps
     - 800.0 ps, and 888.8 ps on the same layout
   * - ``pclk``, scan shift on both clocks
     - 100 MHz, 100 MHz
     - 100 MHz, 100 MHz
   * - port budgets (``s_axis``, ``m_axis``, APB)
     - 360 ps, 400 ps, 5 ns
     - unchanged, as times
   * - setup at SS, hold at FF and every corner
     - positive, 30 ps and 8 ps uncertainty
     - positive at 800.0 ps and at 888.8 ps
   * - clock insertion delay, skew (SS, TT, FF, both modes)
     - at most 350 ps, 80 ps
     - at most 350 ps, 80 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - at most 60 ps
   * - SLVT share of cells
     - at most 32%
     - at most 32%
   * - static IR drop a rail
     - at most 3%
     - at most 3%
   * - standard-cell area with spares
     - at most 14,447 um2
     - at most 15,200 um2 (the release 1.1 budget and 5% for the flops and
       drive of the shorter period)
   * - standard-cell power on the workload
     - at most 39.9 mW
     - at most 46.5 mW at 800.0 ps (39.9 mW scaled by the clock, and 5%),
       also given at 888.8 ps
   * - ``tile_cycles``, burst of 12.5 megapixels
     - at most 1,152, at most 200 ms
     - at most 1,152, at most 200 ms at 800.0 ps
   * - coverage, mutants
     - 90% of lines and branches, 85% of all and 70% of control
     - unchanged
   * - spares
     - about 2% of cell area, every register within 25 um of a cluster with
       a free flop
     - unchanged, on the new base layers
   * - outline
     - die 190.944 x 159.84 um, core 186.624 x 155.52 um
     - unchanged while the start stays within 53% +- 2, with every pin at its
       place and in its order

Latency and bounds in time
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade changes no cycle count. The tile latencies below were counted in
the testbench at both periods, with ``m_axis_tready`` held high, from the
edge that accepts the input beat to the edge that accepts the output beat;
the output block of tile (J, I) leaves once tile (J+1, I+1) is merged, so
the first block of a strip waits for its second row of tiles. The schedule, ``FFT_LATENCY``,
``SPLIT_LATENCY``, ``MERGE_LATENCY``, the butterfly feedback of one cycle and
the accumulator update of three cycles from read to write are those of
release 1.3.1, so every bound given in ``clk`` cycles holds as it stands and
shrinks in time by 800.0/888.8.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - at 888.8 ps
     - at 800.0 ps
   * - ``tile_cycles`` on ``workload``
     - 796.7
     - 708.1 ns
     - 637.4 ns
   * - first input beat of a tile to the first output beat of its block,
       steady state on ``workload`` (the last tile of a strip)
     - 1,301 (1,241)
     - 1,156.3 ns (1,103.0 ns)
     - 1,040.8 ns (992.8 ns)
   * - first input beat of a strip to its first output beat, ``n1_small``
       (one tile), ``n8_small`` (2 x 2), ``workload`` (15 x 2)
     - 1,189, 4,284, 14,541
     - 1.06, 3.81, 12.92 us
     - 0.95, 3.43, 11.63 us
   * - burst of 210,432 tiles
     - 796.7 a tile
     - 149.0 ms
     - 134.1 ms
   * - largest ``tile_cycles`` in the 0.2 s budget
     - 1,069 at 888.8 ps, 1,188 at 800.0 ps
     -
     -
   * - ``TAG_ERR`` clear takes effect (``clk`` edges after the completing
       ``pclk`` edge)
     - 3rd or 4th edge
     - 1.78 to 3.56 ns
     - 1.60 to 3.20 ns
   * - ``TAG_ERR`` reads 0: read setup phase at least 5 ``clk`` and 3
       ``pclk`` periods after the completing edge
     - 5 ``clk`` + 3 ``pclk``
     - 34.44 ns
     - 34.00 ns

At the specified clocks both grades give the read 4 ``pclk`` edges after the
completing edge, or later. The clear's request is not acknowledged, so
``pclk`` must be no faster than half of ``clk``. At 800.0 ps and 10 ns the
ratio is 12.5.

