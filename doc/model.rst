Reference model and test cases
==============================

The reference model (``model/mfnr_model.py``) computes every step of the
specification (:doc:`specification`) with Python integers, in the order and with
the rounding written there. The top-level testbench compares the block against
case files that the model writes, and the unit testbenches call its functions
directly. It needs only Python 3.11 and the standard library, and NumPy for its
self-check.

Model
-----

Complex values are ``(re, im)`` tuples. Tiles and blocks are lists of rows
(``u[r][c]``), and spectra are lists of columns (``B[k][kr]``, nine columns of
16 row bins), which is the order in which pipe B produces them.

.. list-table::
   :header-rows: 1

   * - function
     - step of the specification
   * - ``window_coefficients``, ``window_tile``
     - window coefficients ``H`` and the windowed sample ``v``
   * - ``fft_stages``, ``fft_forward``, ``fft_inverse``
     - ``F`` with its intermediate arrays ``b``, ``c``, ``d``, ``f``, ``g``, and ``G``
   * - ``fft_lane``
     - one lane's outputs in its own order, natural or split (``SPLIT_ORDER``)
   * - ``split_row_pair``, ``split_words``
     - split of one row pair into ``X(2p, .)`` and ``X(2p+1, .)``, and the nine transpose words
   * - ``forward_frame``
     - row pairs, split and column pass of one frame, giving ``B``
   * - ``tile_dc``, ``noise_q``
     - ``DC`` of the reference and ``Q`` from the plane's ``SCALE``, ``OFFSET`` and ``C``
   * - ``merge_gain``, ``merge_bin``, ``merge_detail``
     - gain ``g`` and merged bin ``M`` of one bin, and ``D``, ``P``, ``g``, ``M`` together
   * - ``merge_spectra``, ``accumulate``
     - sum ``S`` over the frames of one tile
   * - ``normalise``
     - ``Z`` with ``K(N)``
   * - ``inverse_columns``, ``rebuild_row_pair``, ``inverse_tile``
     - inverse column pass, Hermitian row-pair rebuild and ``G`` of the rows, giving ``u``
   * - ``merge_tile``
     - ``u`` from the ``N`` sample tiles of one tile
   * - ``StripModel.add_tile``
     - strip buffer with the four quadrant rules, returning the completed block or ``None``
   * - ``block_beats``
     - the 32 output beats of a block
   * - ``tile_samples``, ``plane_overlap_add``
     - cutting a tile from a plane, and the plain sum of four tiles over a whole plane

``StripModel`` keeps its partial sums as ``sat16``, as the strip buffer does.
``plane_overlap_add`` forms ``sat16`` of the complete sum instead. The two agree
whenever no partial sum saturates, which holds for every case below.

Self-check
----------

``python3 model/mfnr_model.py --self-check`` compares the model with floating
point and exits with 1 on any failure. We check each scaling step against its
exact quotient, for fresh random operands, and require the result to lie in
(-0.5, 0.5] of it. A truncating step fails that test at once. The end-to-end
checks then bound the error of the whole path.

.. list-table::
   :header-rows: 1

   * - check
     - measured
     - limit
   * - every scaling step rounded half up
     - no fault
     - no fault
   * - ``F`` against DFT/4, ``G`` against 4 IDFT
     - 2.9 LSB
     - 4 LSB
   * - split against the row DFT/4
     - 2.8 LSB
     - 4 LSB
   * - ``M`` against the floating-point Wiener gain
     - 0.5 LSB
     - 2 LSB
   * - N = 1 round trip against ``v``, rms
     - 1.9 LSB
     - 3 LSB
   * - N = 1 round trip, off tile row and column 0
     - 6 LSB
     - 8 LSB
   * - N = 1 round trip, anywhere
     - 15 LSB
     - 24 LSB
   * - N = 1 overlap-add against the plane, rms and peak
     - 4.3 and 20 LSB
     - 6 and 24 LSB
   * - N = 4 overlap-add with a large ``Q`` against the frame mean, rms and peak
     - 5.0 and 22.5 LSB
     - 6 and 24 LSB

Note that the round trip is not centred. Rounding half up at each step leaves a
mean error of about +0.5 LSB in every bin of ``B``, and the inverse gathers a
constant error in all bins into sample (0, 0) of the tile. On a smooth plane at
N = 1 the merged output is +13.7 LSB on average at samples whose row and column
are both multiples of 8, +4.8 LSB elsewhere on those rows and columns, and
+1.0 LSB at the other samples. The model follows the specification here, so the
RTL must show the same pattern.

Case files
----------

``python3 model/make_vectors.py`` (``make vectors``) writes one folder a case
under ``tests/cases/``. The script uses fixed seeds and only
``random.random()``, whose sequence Python keeps across versions, so the files
are the same on every run. Every file starts with a ``//`` line saying that it is
generated, which ``$readmemh`` skips.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``config.hex``
     - seven 32-bit words a strip, in the order ``FRAMES``, ``GEOMETRY``, ``SHRINK``, ``NOISE0`` to
       ``NOISE3``, as software writes them before the commit of that strip
   * - ``input.hex``
     - one input beat a line, 72 bits as ``{1'b0, tlast, tuser[5:0], tdata[63:0]}``
   * - ``output.hex``
     - one expected output beat a line, 36 bits as ``{1'b0, tlast, tuser[1:0], tdata[31:0]}``
   * - ``meta.hex``
     - three words: strips, input beats, output beats
   * - ``summary.txt``
     - the strips, tile, frame and block counts, the expected ``TAG_ERR``, and the spread of gains

Input beats carry no timing. The testbench sets its own stalls and
back-pressure, and commits each strip's configuration before that strip's first
beat.

Stimulus
--------

Each plane is a smooth background with a few sharp-edged objects. The reference
frame adds its own noise of variance ``a v + b``, and each alternate adds new
noise of the same law and moves a few patches by up to 6 samples. The noise
registers are set from ``a`` and ``b`` so that ``sigma2`` is near the expected
power of a bin difference, scaled differently for each plane.

A plane is exactly the output area of its strips, 8 ``ROWS`` rows by the sum of
8 ``COLS`` over its strips. Strip ``s`` of a plane starts at plane column
``120 s``, and every sample of a tile outside the plane is 0. Before writing a
case, the script checks that every sum fits 20 bits, that every rebuilt row-pair
input fits 16 bits, and that the strip outputs equal ``plane_overlap_add`` of
the whole plane. The last check is what makes the ``seam`` case show that no
seam appears between strips.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - strips
     - N
     - COLS, ROWS
     - tiles
     - input beats
     - output beats
     - purpose
   * - ``n1_small``
     - 1
     - 1
     - 1, 1
     - 4
     - 256
     - 32
     - single output block at N = 1, every beat out without further input
   * - ``n8_small``
     - 1
     - 8
     - 2, 2
     - 9
     - 4,608
     - 128
     - eight-frame tiles
   * - ``nsweep``
     - 8
     - 1 to 8
     - 1, 1
     - 32
     - 9,216
     - 256
     - every N in turn, with plane, noise model and shrink changed at each strip
   * - ``seam``
     - 2
     - 2
     - 15, 1 and 1, 1
     - 36
     - 4,608
     - 512
     - two adjacent strips of one plane, equal to the plane across the seam
   * - ``noise``
     - 2
     - 4
     - 2, 1
     - 12
     - 3,072
     - 128
     - merge corners, see below
   * - ``malformed``
     - 1
     - 2
     - 2, 2
     - 9
     - 1,152
     - 128
     - every input rule broken, see below
   * - ``workload``
     - 1
     - 8
     - 15, 2
     - 48
     - 24,576
     - 960
     - sustained workload for ``tile_cycles`` and power activity

In the ``noise`` case, the alternates of every tile are, in order, a copy of the
reference (``D`` = 0), the reference with new noise, and a frame unrelated to
it. The first strip uses plane 0 with ``SCALE`` = ``OFFSET`` = 0, so ``Q`` = 0
and ``g`` is 4095 wherever ``P`` > 0 and 0 wherever ``P`` = 0. The second uses
plane 3 with both fields at 0xFFFF and ``SHRINK`` = 0xFF, the largest ``Q``,
against a reference that is partly at full scale and an alternate that is its
complement. Both corners need their own noise model, and a strip is a band of
one plane, so the case has two strips.

The ``malformed`` case has the configuration of ``n8_small`` with N = 2. Its
expected output is that of the correct beats, and it must leave
``STATUS.TAG_ERR`` set. Tiles and frames are counted from 0.

.. list-table::
   :header-rows: 1

   * - beats
     - fault
   * - tile 0, frame 1, beat 40
     - strip-start flag clear
   * - tile 1, frame 1, beat 5
     - frame index 5
   * - tile 2, frame 1, every beat
     - frame index 0
   * - tile 3, frame 0, beat 17
     - ``TLAST`` set
   * - tile 4, frame 1, beat 63
     - ``TLAST`` clear
   * - tile 5, frame 0, beats 8 to 11
     - bits 15:12 of every sample set
   * - tile 6, frame 0, beat 30
     - strip-start flag set
   * - tile 7, frame 0 beats 1 to 63 and all of frame 1
     - plane other than that of the first reference beat (not a rule, the plane must be ignored)
   * - tile 8, frame 0, beat 0
     - frame index 7

Every case except ``n1_small`` reaches gains of 0 and at least 4,089, and
``n8_small``, ``noise``, ``malformed`` and ``workload`` reach 4095.
