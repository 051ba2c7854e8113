Verification
============

The top-level testbench (``tb/mfnr_tb.sv``, module ``mfnr_tb``) drives the block
only through its ports and compares every output beat with the reference
model's case files (:doc:`model`). It was written from the interface
(:doc:`interface`) and the specification (:doc:`specification`), without the
RTL. Each run is one entry of plusargs. The sign-off command builds the bench
in Verilator and adds ``+period_ns`` for ``clk`` at the end of every run.

Testbench
---------

The bench has five parts, all running side by side:

- An input driver that sends the beats of the strips queued to it. A beat
  that is offered holds until it is taken. In some runs the driver leaves
  random idle cycles between beats.
- An output checker that compares each beat taken with the next line of
  ``output.hex``, as ``{tlast, tuser, tdata}``, and counts the beats of each
  strip. It drives ``m_axis_tready``, always high or at random.
- An APB master, whose outputs change 1 ns after the ``pclk`` edge. On top of it
  the software of each strip writes ``FRAMES``, ``GEOMETRY``, ``SHRINK`` and
  ``NOISE0`` to ``NOISE3``, polls ``STATUS`` until ``BUSY`` and ``QUEUED`` are 0,
  and writes ``CTRL.COMMIT``. It runs in parallel with the input driver, so the
  commit of a strip is written while the previous strip is still in the block.
- Reset pulses at the minimum lengths of the interface, 8 ``clk`` cycles for
  ``rst_n`` and 4 ``pclk`` cycles for ``presetn``. Pins change 0.3 of a cycle after
  an edge, so that no edge samples them as they move.
- Monitors of the reset rules, the stream rules and the watchdog.

The strip sizes follow from each strip's set, with ``(COLS+1)(ROWS+1) N 64``
input beats and ``COLS ROWS 32`` output beats. A case whose totals differ from
``meta.hex``, or a file that is missing or short, fails the run at once.

``clk`` runs at ``+period_ns`` (888.8 ps) and ``pclk`` at 10 ns, with the first
``pclk`` edge placed from the seed, between 1 and 9 ns. Random choices come from
the bench's own generator, seeded by ``+seed``, so a run has the same stimulus
under every simulator seed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - plusargs
     - case
     - what it checks
   * - ``+test=n1_small``
     - n1_small
     - One strip at N = 1 with one output block. The input ends with the last
       tile, and the block must come out without more input.
   * - ``+test=n8_small``
     - n8_small
     - The same at N = 8, four blocks.
   * - ``+test=nsweep``
     - nsweep
     - Eight strips back to back with N from 1 to 8 and new noise settings in
       each, one commit a strip written while the previous strip runs.
   * - ``+test=seam``
     - seam
     - Two strips across a seam (``COLS`` 15, then a narrower last strip).
       ``m_axis_tready`` is held low for the first 15,000 cycles. The input must
       stop short of its end, with no beat taken in the last 3,000 of them, and
       no beat may be lost.
   * - ``+test=noise +seed=3``
     - noise
     - Idle cycles on 25% of input cycles and ``m_axis_tready`` low on 40% of output
       cycles, over two strips with different noise settings.
   * - ``+test=apb_traffic +seed=5``
     - n8_small
     - Register accesses while the strip runs (below), then the strip a second
       time under the set queued during the first.
   * - ``+test=malformed``
     - malformed
     - Beats that break the input rules. The output must be that of the correct
       beats, ``TAG_ERR`` must be set at the end and stay set after a write of
       ones to ``STATUS``, and a core reset must clear it.
   * - ``+test=core_reset +seed=7``
     - n8_small
     - ``rst_n`` alone in mid-strip, then with the block idle in the middle of a
       tile (below).
   * - ``+test=apb_reset +seed=9``
     - n8_small
     - ``presetn`` alone in mid-strip, then ``rst_n`` with no commit since (below).
   * - ``+test=transfer_resets``
     - n1_small
     - Each reset in each cycle of a commit's transfer (below).
   * - ``+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11``
     - n1_small
     - Both pins low together from time zero on a random start state, for the
       longer of the two minimums (4 ``pclk`` cycles), then the case. The strip is offered from inside the reset, and
       no beat may be taken before the commit.
   * - ``+test=workload``
     - workload
     - 48 tiles at N = 8 in one strip, input always valid and output always ready.
       Prints ``FIGURE tile_cycles``.

Checks in every run
-------------------

- Every output beat equals the next expected beat, and at the end every strip
  has all its beats. No further beat may come in the 400 cycles after the last.
- While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, ``m_axis_tvalid`` stays
  high and ``tdata``, ``tuser`` and ``tlast`` hold.
- Every APB access completes in its first access cycle with ``apb_pslverr`` low,
  except the accesses meant to fail and those that a reset holds up.
- After power-on every register reads its reset value and ``STATUS`` reads 0.
  At the end ``COMMIT_ERR`` is 0 and ``TAG_ERR`` is as the case says.
- No handshake output, and no output data while ``m_axis_tvalid`` is high, is
  unknown out of reset. This only acts in a four-state simulator.
- The watchdog ends the run if no stream beat moves for 40,000 ``clk`` cycles,
  or if the run passes its cycle limit (200,000 plus 20 for each input beat,
  and more in ``transfer_resets``).

A run prints ``BENCH PASS`` as its last line only if nothing failed. Otherwise
it prints ``BENCH FAIL`` with the first failure and the count, and it stops at
the twentieth failure.

Resets
------

The internal reset of each domain follows its pin by two rising edges in both
directions. We count the cycle that ends at an edge as in reset when the pin was
low two edges before that edge. In every such cycle ``s_axis_tready`` and
``m_axis_tvalid`` must be 0 (``clk`` domain) and ``apb_pready`` must be 0 (``pclk``
domain). That covers both bounds: the outputs are low from at most two edges
after the pin falls until the edge that releases the internal reset. Transfers
in the two cycles after the fall are allowed and are not checked.

``core_reset``
  The pulse falls a few cycles after a random output beat, past the first beat
  and before the last block. The bench drops the strip on both sides once the
  reset is in effect and queues it again from its first beat, so that beat is on
  offer in the first cycle after the release. No new commit is written. ``s_axis_tready`` must stay low until a
  ``pclk`` edge has followed the release, since the set has to come from the
  ``pclk`` side, and the resent strip must match. At most two output beats may be
  taken after the pin falls.

  The strip is then committed and sent once more, and the input stops in the
  middle of a random frame, at least one row pair into it, at a beat chosen
  from the seed. After 4,000 idle cycles every unit has done all it can, and
  the units that hold part of the tile (pipe A's writes into a transpose macro,
  for one) have their clock gates closed. A second pulse follows, the strip is
  sent again from its first beat and must match. This is the case of a unit
  left with stale state by a reset that its closed clock gate kept out.

``apb_reset``
  The pulse falls after a random output beat, as in ``core_reset``. An APB read
  starts in the first cycle of the pulse and is held by it. It must not complete
  while the reset is in effect, and the master drops it at the first edge after
  ``presetn`` rises. A read of ``FRAMES`` starts in the first cycle after the
  release and must complete at once with 7. All registers must then read their
  reset values, ``BUSY`` and ``COMMIT_ERR`` must be 0, ``ACTIVE`` must still be 1 if
  the strip is still running, and the strip must match. After the strip a core
  reset follows, with no commit since the APB reset, and the strip is offered
  again. ``s_axis_tready`` must stay low for 40 ``pclk`` cycles, until the set is
  programmed and committed.

``transfer_resets``
  A first commit measures the transfer, from the write of ``CTRL`` until ``BUSY``
  reads 0 and ``QUEUED`` 1, in ``pclk`` cycles (``T``). Each point then commits the
  same set and pulses one reset a chosen number of edges after a ``pclk`` edge
  three cycles ahead of the commit's setup phase. ``rst_n`` takes every ``clk``
  edge across ``T + 7`` ``pclk`` cycles, and ``presetn`` every ``pclk`` edge across
  the same span, so the first points fall before the commit and the last after
  the transfer. Every point runs the strip once:

  - After ``rst_n`` the strip must start within 60 ``pclk`` cycles with no new
    commit, and ``BUSY`` must clear within 100 ``STATUS`` reads.
  - After ``presetn`` a read in the first cycle after the release must return
    ``FRAMES`` at 7, and ``BUSY`` must clear. If ``QUEUED`` is 0 the commit was
    dropped, and the software programs and commits the set again.
  - The strip's output must match in both cases. A mixed set, or one lost or
    delivered twice in a way that stops the strip, fails here.

  A commit that meets a core reset may leave a second copy of the set queued,
  because the core also fetches the committed set after its reset. The next
  point then runs one strip first to empty the queue. The run prints how many
  points did so and how many commits an APB reset dropped.

Register accesses during traffic
--------------------------------

``apb_traffic`` writes random values to the seven shadow registers three times
while the strip runs and reads each back through its field mask. Writes and
reads at unmapped addresses (0x24, 0x80, 0xFC) and misaligned ones (0x09, 0x0E,
0x13) must end with ``apb_pslverr``, read 0 and change nothing. ``CTRL`` reads 0.

It then commits the strip's set and writes random values to the shadow
registers before the set arrives. Once the set is queued a second commit waits
for the full queue, so ``BUSY`` must read 1. A third commit is written while
``BUSY`` is 1 and must set ``COMMIT_ERR``. Writing 0 to ``COMMIT_ERR`` and 1 to
every other bit must change nothing, and writing 1 to it must clear it and leave
``BUSY`` set. The strip is then sent again and must match, since it runs on the
queued set. The waiting commit must reach the queue after that.

Throughput figure
-----------------

``workload`` prints ``FIGURE tile_cycles``, the mean ``clk`` cycles a tile in
steady state, taken from the output side:

- Tiles are counted in input order from 0. Block ``(J, I)`` of a strip is
  completed by tile ``(J+1, I+1)``, whose index is ``(J+1)(COLS+1) + I+1``.
- The first eight tiles are fill. The figure is the number of cycles from the
  last beat of the first block completed by tile 8 or later, to the last beat
  of the last block, divided by the difference of the two tiles' indices.
- In the workload case (``COLS`` 15, ``ROWS`` 2) that is block (0, 0), completed by
  tile 17, to block (1, 14), completed by tile 47, so 30 tiles.

Latency cancels in the difference, and the output is always ready, so the
figure is the rate at which the block merges tiles. The bench also prints the
mean spacing of the first input beats of tiles 8 to 47 as a cross-check. The
locked goal holds the figure to 1,152 cycles.

Run time
--------

On the RTL the twelve runs take about 3 s of CPU time together in Verilator, of
which ``transfer_resets`` takes about 2 s for 290,000 ``clk`` cycles over 196
points. The workload run takes 0.4 s for 40,000 cycles. Every run also passes from a
random start state and from all ones (``+verilator+rand+reset+2`` and ``+1``), as
the gate-level check starts them.

Readings of the interface
-------------------------

The bench takes this reading where the interface leaves room:
"An access in the first cycle after the release" means the setup phase in
that cycle. It must then complete in its first access cycle.

Clearing TAG_ERR (release 1.3.1)
--------------------------------

The testbench of release 1.3.1 was release 1.3's with a patch applied, run
on the patched RTL. From release 1.4 it is ``tb/mfnr_tb.sv`` itself, the
locked testbench, and every configuration runs it on ``rtl/``. At release
1.4 it runs at the ``clk`` period of each configuration (800.0 ps and
888.8 ps), and its bounds follow, since they are counted in periods.

The unit bench of the APB registers (``make unit``) drove ``tag_err`` as a
one-cycle pulse, as the input unit did before release 1.3.1, when the APB
unit held the flag itself. With the change in ``rtl/`` the flag is held by
the input unit, so the bench failed two checks in both of its runs. It now
models the input unit's flag as a register that a break sets and
``tag_clear`` or the core reset clears, checks that a write of 0 to bit 8
leaves the flag and a write of 1 clears it, and skips the clear in its run
with ``pclk`` faster than half of ``clk``, which the clear does not support.
With ``tag_clear`` held at 0 in a copy of the RTL it fails. It keeps the twelve
runs and every check of release 1.3, except the one assertion that a write to
``STATUS`` never clears ``TAG_ERR``, which the new rule replaces. A break is
a beat with a reserved bit set, which the block processes as if it were
correct, so the expected output stays that of the locked case. The bench
records the ``clk`` edge at which each such beat is accepted and the edge at
which each write completes, and counts the clear's window from there. The
bound is taken as the specification gives it, 5 ``clk`` periods plus 3
``pclk`` periods.

.. list-table::
   :header-rows: 1

   * - run
     - checks of the clear
   * - ``malformed``
     - A write of 0 to bit 8, and bit 8 written to ``CTRL``, ``GEOMETRY`` or a
       misaligned ``STATUS`` address, leave the flag. A clear leaves
       ``COMMIT_ERR`` and reads 0 at the bound; the strip sent again sets the
       flag; a clear of bit 9 leaves bit 8. Reads at 2 to 7 ``pclk`` edges
       after a clear at 10 ns and at 2 ``clk``, with the phase swept (the
       first read of 0 comes at edge 2 and edge 3). A clear while the idle
       port shows wrong tags. Good beats swept around the clearing edge. A
       clear written while ``clk`` is stopped is lost, and the repeated clear
       acts. ``0x300`` clears ``COMMIT_ERR`` in the next access and
       ``TAG_ERR`` at the bound. A break on a strip's last beat, read after
       the lag, cleared with the next commit withheld, then the next strip.
   * - ``apb_traffic``
     - At ``pclk`` 10 ns, 2 ``clk`` and 50 ns: breaks swept over the clear's
       window must give one threshold at the third or fourth ``clk`` edge;
       breaks at every edge of the window never read 0 (set wins); four
       clears two ``pclk`` cycles apart with a break between each pair each
       act once.
   * - ``apb_reset``
     - ``presetn`` alone keeps the flag. A clear cut off by ``presetn`` and
       dropped by the master clears nothing. A clear that the master holds
       across ``presetn`` completes in the first cycle after the release and
       clears. Clears whose access ends 1 or 2 edges after ``presetn`` falls,
       and one completed as it falls, act once, and a later break sets the
       flag.
   * - ``core_reset``
     - ``rst_n`` falling 1 to 4 ``clk`` edges after a clear: the flag is 0
       after the reset, and a later break sets it.

On the release 1.3 RTL the new checks of ``malformed``, ``apb_traffic`` and
``apb_reset`` fail, each where the old behaviour differs; those that only
confirm unchanged behaviour (``presetn`` keeps the flag, ``COMMIT_ERR``
clears at once, ``apb_pready`` after the release) pass there, and two
scratch mutants of the change showed them failing. The clock periods stay
within 1% of the design's in every run. Coverage with the new lines counted
is 100% of lines and branches.

``make tag-clear-mutants`` (``tests/tag_clear_mutants``) draws 34 mutants of
the change's own lines (the request's decode and register, the synchronizer,
the edge detector, the core side's copy and gate term, the input unit's clear
and gate term, the port between the units), builds the bench on each and
runs the four runs above. 31 are caught. Three are listed as equivalent with
the reason: a reset of the synchronizer on ``rst_n``, which can only drop or
repeat a clear that the reset's own clear covers before any beat can be
accepted; and each of the two gate terms stuck open, which only clocks
registers that already hold their next value. With the testbench of release
1.3 it finds three survivors and fails.

Mutant survivors
----------------

The sign-off mutant check passed its bars with seven survivors in its default
draw. Each was applied by hand to a copy of the RTL, the bench was built on it
in Verilator, and the same mutants were selected in the mutated netlist that
the sign-off check simulates, where the RTL's assertions are absent. One is now
caught at the ports. The other six change nothing at any port. With the second
reset of ``core_reset`` in place, the sign-off check catches 27 of 30 mutants
over all modules and 17 of 20 in control logic, and its survivors are these
six.

Two further mutants, clock-gate enables of the merge (``mfnr_merge_gain.sv:66``
and ``mfnr_merge.sv:29``), are equivalent. The check replaces them only when
its proofs finish within their fixed CPU time, which they do in most runs
but not all; when neither is decided the check catches 25 of 30 and fails.
The run record "Mutant check: proofs against their CPU limit" gives the runs
and why the landing checks run the check at two jobs.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - mutant
     - what it changes
     - check that catches it
     - seen failing
   * - ``mfnr_transpose.sv:69``, ``rst_n`` stuck at 1 in ``!rst_n`` of the transpose
       gate enable
     - The transpose gate is no longer forced open by the core reset, so a
       reset that meets an idle transpose leaves its write counts as they were
       (27 of 72 words into ``u_tr1`` in this run). The next forward job into that
       macro then ends early and pipe B reads it half written.
     - The resent strip's output in the second reset of ``core_reset``.
     - ``core_reset``, block 0 beat 0 of the resent strip at 22,636 ns. On the RTL
       the transpose's own assertion fails first, at 19,760 ns.
   * - ``mfnr_fft_lane.sv:33``, pipe A lane 0, bit 3 of ``count`` stuck at 0 in
       ``count == 4'd0``, the load of ``block_flags``
     - The flags are loaded again at the ninth sample of a block, with the value
       that they already hold.
     - None, equivalent.
     - Passes all twelve runs.
   * - ``mfnr_fft_pipe.sv:24``, pipe A, ``|in_valid`` stuck at 1 in the gate enable
     - Pipe A's clock gate never closes.
     - None, power only.
     - Passes all twelve runs.
   * - ``mfnr_accum.sv:623``, ``(|b_valid) | (|delay_valid) | (|ref_return)`` stuck
       at 1 in ``active``
     - The accumulator unit's clock gate never closes.
     - None, power only.
     - Passes all twelve runs.
   * - ``mfnr_transpose.sv:547``, the first line of ``active`` stuck at 1
     - The transpose gate never closes.
     - None, power only.
     - Passes all twelve runs.
   * - ``mfnr_transpose.sv:549``, ``|job_release`` stuck at 1 in ``active``
     - The transpose gate never closes.
     - None, power only.
     - Passes all twelve runs.
   * - ``mfnr_sram_256x64.sv:11``, ``we_in`` of ``u_ola1`` stuck at 1
     - Every read of ``u_ola1`` also writes the last sum into the word read.
     - None, only the macro's pins differ.
     - Passes all twelve runs.

The lane mutant is equivalent. Pipe A takes ``in_inverse`` from ``inv_valid`` and
``in_split`` from ``win_valid``, and a block enters a lane as 16 consecutive
samples from one source, so the ninth sample carries the flags of the first. A
core reset clears ``count`` before a block can reach its ninth sample. Only a
bench of the lane alone, changing the flags inside a block, could tell it apart.

The four gate mutants keep a gate open that would have closed. The unit then
takes clock edges while it is idle. Its valid bits stay 0, and the counters
and data registers that move are loaded again when the next job or sample
starts, before anything reads them. The outputs, the macro accesses and the
reset behaviour are unchanged, and only the power differs.

The ``u_ola1`` mutant writes only words that are dead. A read that adds is
followed three cycles later by the write of the sum to the same word, which
the issue logic keeps free of other reads meanwhile. An upper left word, read
for an output block, is stored again as a lower right word at the next tile
row before any read of it. The output therefore matches, and only a write
count at the macro's pins could show the mutant (the quadrant table of the
specification gives 80 writes to ``u_ola1`` in ``n1_small``, and the mutant makes
144).

Monitors bound into the clock gate cell and the strip buffer macro were tried.
A check that every gate enable is low from 64 cycles after the last output
beat caught the four gate mutants, and a count of the strip buffer writes
against the quadrant table caught the ``u_ola1`` mutant, in every run. The
sign-off command's design check refuses a bench that reaches inside the
design, bind included, so the bench keeps to the ports and these six stay as
survivors within the bars.

Buffer occupancy
----------------

The testbench is locked as released in 1.0, so the occupancy of each storage
group is measured beside it. ``tests/occupancy/run.sh`` builds the bench with
monitors bound into the RTL units (``tests/occupancy/occupancy.sv``), runs the
twelve runs and prints the deepest occupancy of every group, and
``tests/occupancy/stress.sh`` adds six runs on two cases that
``tests/occupancy/stress_cases.py`` writes from the model (48 tiles at N = 1,
and strips that alternate N = 1 and N = 8). The scripts fail when a run fails
or prints no occupancy, as a run with an unknown test name showed. The
monitors are no part of the RTL, so they give the mutant draw no site. The
figures and the depths derived from them are in the specification (release
1.1, buffer depths).

Unit benches
------------

``make unit`` runs benches of single units in Verilator, which reach cases
that the top-level runs meet rarely. It is part of the landing checks.

.. list-table::
   :header-rows: 1

   * - bench
     - stimulus and reference
   * - ``mfnr_fft_pipe``
     - random blocks, forward and inverse, with gaps between blocks, against the
       model's transform
   * - ``mfnr_split``
     - random spectra against the model's row-pair split
   * - ``mfnr_merge``
     - random and extreme operands and noise settings against the model's merge
   * - ``mfnr_ola``
     - generated tile sequences, with output stalls of 20% and 95%, and a short
       stride with long latency
   * - ``mfnr_apb_regs``
     - register accesses and the configuration transfer at two clock ratios

One-lane build
--------------

``make bench-lanes1`` builds the testbench on the one-lane RTL
(``MFNR_LANES`` = 1) and runs all twelve runs. The throughput figure is
printed and not judged there, since one lane misses its bound. Coverage,
mutants and the gate-level runs are taken at two lanes only.

Not covered here
----------------

- The two memory rules of the specification, one access per macro per cycle
  and no accumulator read within four cycles of a pending write, cannot be seen
  at the ports. The RTL asserts them next to the macros, and a failed assertion
  fails the run in which it happens.
- A commit and a strip start in the same cycle is not forced. It can only
  happen by chance in ``nsweep``.
- Scan shift, the four-state check after reset and the gate-level runs are
  separate checks of the sign-off flow.
- The transfer bounds of the interface (Configuration) are checked only
  loosely: after ``rst_n`` the strip must start within 60 ``pclk`` cycles and
  ``BUSY`` must clear within 100 ``STATUS`` reads (``transfer_resets``). No run
  checks that a set fetched after a core reset reads as ``QUEUED`` with
  ``ACTIVE`` at 0. The commits that ``transfer_resets`` places around a core
  reset carry the set already committed, so a commit in the first cycles after
  ``rst_n`` rises, where the interface (Order and conflicts) asks software to
  wait, cannot show which set the core fetched.

Clock-gate mutants of the merge
-------------------------------

Two mutants of the merge's clock gating decide the sign-off mutant check, and
the check can replace them only when its own proof ends within a fixed CPU
time (run record "Mutant check: proofs against their CPU limit"). Both keep a
gate open that would have closed. ``make mutant-proof`` proves them equivalent
on the merge's RTL with no CPU limit, and shows that a third mutant of the same
line, which does change an output, is refuted. It runs in the landing checks.

.. list-table::
   :header-rows: 1

   * - name in ``tests/mutant_proof/run.py``
     - site
     - change
     - expected
   * - ``gain_partial_valid``
     - ``mfnr_merge_gain.sv:66``
     - ``partial_valid`` stuck at 1 in ``busy``
     - proved
   * - ``merge_reset_enable``
     - ``mfnr_merge.sv:29``
     - ``!rst_n`` stuck at 1 in the merge gate enable
     - proved
   * - ``gain_out_valid``
     - ``mfnr_merge_gain.sv:66``
     - ``out_valid`` stuck at 0 in ``busy``
     - refuted

The script copies the merge's files into ``build/mutant_proof/NAME/rtl`` and
replaces the one line. It stops if that line is not found exactly once, at its
number. The sign-off check mutates ``busy`` of lane 1 only, while the edit
changes both lanes. In both cases the merge gate enable is constant 1 and
``busy`` has no other reader, so the two are the same mutant of the merge.

What is proved
~~~~~~~~~~~~~~

Each proof compares the original and the mutant of ``mfnr_merge``, with its
lanes, noise unit and gain units. The gain unit and the lane are too small,
because ``busy`` is one of their outputs and the mutant holds it at 1
(``run.py gain_partial_valid --unit mfnr_merge_gain`` is refuted in step 0).

- Both copies power up in one shared, otherwise free state. Reset is asserted
  in the first cycle, and every input is free after it, ``rst_n`` and
  ``scan_en`` included.
- ``out_valid`` must be equal in every cycle.
- ``m_re`` and ``m_im`` of a lane must be equal in every cycle in which that
  lane's ``out_valid`` is asserted.

The data outputs are not compared while ``out_valid`` is low, because they
differ there. With the gate held open, the lane registers load their inputs in
idle cycles, so the mutant's ``m`` follows the idle inputs 12 cycles later while
the original's holds. The accumulator unit uses ``m`` only in the cycle after
``out_valid`` (its own assertion ties ``replay_valid`` to ``merged_valid``), so
the difference does not reach the accumulators.

The gate cell is read from the testbench's model
(``tb/cells/ICGx2_ASAP7_75t_SL.sv``), a latch that is open while ``clk`` is low
and an AND. Yosys's ``formalff -declockgate`` turns them into a clock enable of
every register on ``gclk``, sampled at the rising edge, which is the value that
the latch passes. That enable is left undefined while ``clk`` is high, a branch
that no rising edge samples, so ``opt_expr -mux_undef`` drops it. The script
stops if a latch, a second clock or any other reader of ``clk`` is left after
these steps.

How it is proved
~~~~~~~~~~~~~~~~

The output property alone is not inductive, since the data registers of the
two copies may differ while their stage is empty, and PDR on it ran for several
minutes without an answer. The script therefore compares every register of the
two copies as well:

- valid registers and the noise unit's registers in every cycle
- data registers while the valid of their pipeline stage is asserted, from a
  stage table in ``run.py``

The mutant's registers are then cut from their readers, which take the
original's values. A register that reads a data register takes a free value
instead of its next value whenever that data register's valid is low. The
rewired miter can therefore do everything that the two copies can do while the
property holds, so a proof on it holds for them. The two copies then share
their logic, and one step of k-induction (SBY, smtbmc with z3) closes the
proof. Every register term is proved together with the outputs and never
assumed. A wrong or stale stage table can therefore only make the proof fail,
never make it pass.

When the induction fails, ABC's PDR searches the unmodified mutant for a
difference in ``out_valid`` from a power-up state of all zeros. The trace is
replayed in simulation and reported with the step and the values.

Results
~~~~~~~

Four runs of ``make mutant-proof`` on one core, with the machine loaded by
other jobs (load average near 15 on 15 cores):

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - engine
     - time per run
   * - ``gain_partial_valid``
     - proved
     - k-induction, smtbmc z3
     - 5.9 to 8.1 s
   * - ``merge_reset_enable``
     - proved
     - k-induction, smtbmc z3
     - 5.4 to 7.7 s
   * - ``gain_out_valid``
     - refuted
     - abc pdr
     - 9.1 to 13.2 s
   * - whole target
     -
     -
     - 21.8 to 28.6 s

The refuted mutant's report::

  gain_out_valid       rtl/mfnr_merge_gain.sv:66    mfnr_merge       refuted  abc pdr                      9.1 s
    no proof: the induction step fails at output_out_valid, register_105, register_47
    counterexample in step 21: out_valid (original 00, mutant 11)

In that trace both lanes emit their last bin in step 20. The original's gate
stays open for ``out_valid`` and clears it, while the mutant's gate closes and
``out_valid`` stays high.

``run.py`` prints one line for each mutant. It exits with 0 when every mutant
named is proved, with 1 when one is refuted with a trace and none has failed
otherwise, and with 2 for anything else:
a failed edit or elaboration, a time-out (30 minutes for each mutant, wall
clock), a tool that is missing or ends in error, or a result that it cannot
read. The target requires 0 for the two proofs and 1 for ``gain_out_valid``.
The following failures were each seen once: the gate step left out, the
undefined branch of the enable kept, a gate model without a latch, a line
number one off, a 3 s time-out, the proof tools off the ``PATH``, a name in
the stage table that the RTL lacks, and a stage table with one register
missing (undecided, exit 2).

What it does not show
~~~~~~~~~~~~~~~~~~~~~

- It covers the merge unit only. The step from its ports to the block's ports
  rests on the accumulator argument above, not on a proof.
- The data outputs are compared only while ``out_valid`` is asserted.
- The search looks at ``out_valid`` alone. A mutant that changes only ``m``
  fails its induction and is then reported as undecided (exit 2), not refuted.
- It runs beside the sign-off command's mutant check and does not change that
  check's verdict.
