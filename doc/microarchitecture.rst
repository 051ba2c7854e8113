Microarchitecture
=================

The RTL is one module per file under ``rtl/``, with shared types and latencies
in ``mfnr_pkg``. Every unit runs on ``clk`` behind its own clock gate, except
the APB side of ``mfnr_apb_regs``, which runs on ``pclk``. Resets inside the
core are synchronous and active low (``rst_n`` ports below carry the
synchronized reset). The nine macros are instantiated at the top level, each
behind its wrapper as ``u_tr0`` and so on, with the macro itself as
``u_macro`` inside.

Data flow
---------

::

  s_axis -> axis_in -> window -> pipe A (2 lanes) -> split -> transpose u_tr0/u_tr1
                                   ^                                  |
        accum (normalise) ---------+                                  v
          ^                                                 pipe B (2 lanes)
          |                                                  |          |
          +-------- merge <- u_ref <-------------------------+          v
                                                                      ola -> axis_out -> m_axis

Pipelines carry a valid bit and a tag beside the data. An FFT lane never
stalls. A block of 16 samples enters a lane on 16 consecutive cycles, and blocks
may be separated by any gap. The issuing side checks, before a block enters,
that the sink has room for its results, so no back-pressure reaches a lane.

Unit interfaces
---------------

``mfnr_fft_pipe``
  ``LANES`` lanes, two in this design. Per lane: ``in_valid``, ``in_inverse`` and ``in_split`` (sampled on
  the first sample of a block), ``in_re`` and ``in_im`` (16-bit signed). Output
  per lane: ``out_valid``, ``out_index`` (the bin ``k`` of the sample),
  ``out_re`` and ``out_im`` (16-bit, ``sat16``). A block's 16 outputs leave on
  16 consecutive cycles, the first ``FFT_LATENCY`` cycles after its first input.
  The order is natural (``k`` = 0 to 15) unless ``in_split`` was set, when it is
  0, 8, 1, 15, 2, 14, 3, 13, 4, 12, 5, 11, 6, 10, 7, 9, so that each split pair
  arrives on adjacent cycles. ``in_inverse`` gives ``G`` in place of ``F``.

``mfnr_split``
  The split stage of one logical lane, the row pairs ``p % 2 = l``. Takes the split-ordered samples of one row-pair block
  and gives nine transpose words, bins 0 to 8, each ``{X(2p+1,k).im,
  X(2p+1,k).re, X(2p,k).im, X(2p,k).re}`` with ``out_bin``. The first word
  leaves ``SPLIT_LATENCY`` cycles after the first sample.

``mfnr_merge``
  ``LANES`` lanes. ``q_load`` with ``dc``, ``scale``, ``offset`` and ``shrink`` forms
  ``Q`` for the tile (at least 16 cycles before the first alternate bin). Per
  lane: ``in_valid``, ``in_ref``, ``a`` and ``r`` (16-bit I/Q) in; ``out_valid``
  and ``m`` (17-bit I/Q) out, ``MERGE_LATENCY`` cycles later. With ``in_ref``
  the output is ``a``.

``mfnr_apb_regs``
  APB slave, shadow and committed sets and ``STATUS`` on ``pclk``; the
  handshake, the one-deep queue and the status synchronizers on ``clk``. To the
  core it gives ``cfg_next`` and ``cfg_next_valid``, and takes ``cfg_take`` (a
  pulse that empties the queue), ``cfg_active`` (the core holds an active set)
  and ``tag_err``. The committed set has no reset and holds until the next
  commit. The clk side asks for the committed set again whenever it has neither
  an active nor a queued set.

``mfnr_ola``
  Takes the inverse output of pipe B as 64-bit words (one row, four columns)
  with row 0 to 15 and column group 0 to 3, sums them into the strip buffer and
  sends completed blocks to ``mfnr_axis_out``. ``tile_ready`` says that it can
  take a new tile (room for one output block and for the tile's words).
  ``tile_start`` gives the tile's context.

``mfnr_axis_out``
  A 2-beat FIFO and the registered ``m_axis`` outputs. The input ready comes
  from the FIFO's count register, and a finished block waits in the
  overlap-add's output block while ``m_axis_tready`` is low.

``mfnr_sequencer``
  Holds the tile position, the job queue of pipe A and pipe B, the state of the
  two transposes and the two accumulator banks, and each bank's tile context.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - FFT lane, first input to first output
     - ``FFT_LATENCY``
   * - split, first sample to first word
     - ``SPLIT_LATENCY``
   * - merge, bin to merged bin
     - ``MERGE_LATENCY``
   * - accumulator, read to write of the same address
     - 3
