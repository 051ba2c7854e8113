Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below has a failing case, the
fix that the specification carries, and the test or run that covers it. A
second reading of the plan added the cases R-1 to R-3, and the first whole
sign-off run added R-4. R-5 came from making ``LANES`` a working parameter
after RTL freeze, closure inside the frozen outline added R-6 to R-8, and
the hand-off read-back R-9. The power and area recovery of release 1.1
added R-10 to R-13 and revised R-8, and the spare cells and metal-only ECO
stage of release 1.2 added R-14 to R-17, and the outline of release 1.3
revised R-13 and added R-18 and R-19. A reading of the release 1.3.1 change
(``STATUS.TAG_ERR`` write-1-to-clear) at its limits and mode changes, made
from the specification before the RTL, added R-20 to R-30. A reading of the
1.25 GHz speed grade of release 1.4 (``clk`` at 800.0 ps, one layout also
signed off at 888.8 ps) at its limits, with the testbench run at 0.8 ns,
added R-31 to R-42. Bench runs are named as in the test plan
(:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-1
     - high
     - With 128-column strips and tiles at 8c only columns 0 to 119 complete, so
       seamless output needs a redundant tile column a strip. The burst grows to
       210,432 tiles, which misses 0.2 s at 1,152 cycles a tile.
     - Strips 120 columns apart with one redundant tile column, counted in the
       burst. Two real rows a complex transform, so a forward job is 72 cycles on
       pipe A and 80 on pipe B.
     - ``workload`` run (figure ``tile_cycles``, goal ``burst_ms``); ``seam`` run
       against the model across a strip seam.
   * - DR-2
     - high
     - The inverse of tile t-1 waited for frame 1 of tile t, so the last tile of a
       burst never came out.
     - The inverse enters pipe A as soon as its bank is complete, ahead of waiting
       forward jobs.
     - ``n1_small`` and ``n8_small`` runs, which end the input with the last tile
       and count every output beat.
   * - DR-3
     - high
     - A burst at N = 8 followed by one at N = 4 divided the last eight-frame sum by 4.
     - Each accumulator bank carries its tile's context, latched at the first
       reference beat.
     - ``nsweep`` run, with N and geometry changed at every strip.
   * - DR-4
     - high
     - A toggle handshake lost or repeated a configuration when one side alone
       was reset.
     - Four-phase request and acknowledge with a committed set held until the next
       commit. After a core reset the core asks for the committed set again.
     - ``core_reset``, ``apb_reset`` and ``transfer_resets`` runs.
   * - DR-5
     - high
     - ``s_axis_tready`` stayed high for a cycle after ``rst_n`` fell, and a beat
       was accepted and lost.
     - The handshake outputs are registered and forced low by the synchronized
       reset. See also R-3.
     - ``transfer_resets`` run (ports low while the internal reset is in effect).
   * - DR-6
     - high
     - Unit clock gates closed during a synchronous reset left idle units with
       stale state.
     - Every gate's enable is forced on while its domain is in reset.
     - ``both_resets`` run from a random start state at the minimum reset lengths,
       and the second reset of ``core_reset``, with the block idle in the middle of
       a tile.
   * - DR-7
     - medium
     - Nine columns on two lanes take 5 rounds of 16, not 72 cycles.
     - Budgets use 80 cycles. The inverse column pass also takes 5 rounds, since
       columns 0 and 8 are transformed on their own.
     - RTL assertion of one access per macro per cycle; ``workload`` figure.
   * - DR-8
     - medium
     - An LVT clock tree from the southwest corner reached about 340 ps against
       the 350 ps insertion cap.
     - Clock buffers and clock gates are SLVT, and the southwest corner is kept
       free of macros.
     - Insertion and skew script on the routed database (not yet run).
   * - DR-9
     - medium
     - Macros in R0 put their pins against the core edge with no room for read
       registers or hold buffers.
     - Each macro is mirrored until its pins face its logic, with room in front.
     - Floorplan check of macro orientation and pin side.
   * - R-1
     - high
     - Strip settings sampled live at each tile could change inside a running
       strip, since software cannot time a write to the last tile of a strip.
     - A commit queues a complete set. The core loads it only at the first tile of
       the next strip and holds ``s_axis_tready`` low there until one has arrived.
     - ``nsweep`` run (one commit a strip, written while the previous strip runs).
   * - R-2
     - high
     - After ``rst_n`` alone the first tile was merged with reset-value settings
       while the transfer of the programmed set was still on its way.
     - After a core reset the core has no set and holds ``s_axis_tready`` low
       until the committed set has been passed again.
     - ``core_reset`` run (a beat offered in the first cycle after reset is not
       accepted before the set arrives).
   * - R-3
     - high
     - An asynchronously asserted reset dropped ``s_axis_tready`` at an arbitrary
       time, inside the neighbours' setup window.
     - Both resets are synchronized for assertion as well as release, and the
       handshake outputs fall at a clock edge. The minimum reset lengths include
       the two synchronizer cycles.
     - ``transfer_resets`` run; static timing of the handshake outputs.
   * - R-4
     - medium
     - Both resets applied from a random power-up state, each for its own
       minimum: the core side left reset after 8 ``clk`` cycles while the APB
       side's request register still held its power-up value, took it as a
       commit, and raised ``s_axis_tready`` with no set committed. Seen in the
       sign-off gate-level simulation from two random starts.
     - A joint reset holds both pins for the longer of the two minimums, as the
       interface now states, so the APB side's reset has cleared the request
       before the core side leaves reset.
     - ``both_resets`` run, on RTL and on the gate-level netlists from random starts.
   * - R-5
     - low
     - At one lane, the first forward sample of a job met the last mirrored bin
       of an inverse job on the same transpose macro, since pipe B's turn-round
       after an inverse job was counted for two lanes. Seen as a transpose
       assertion in the one-lane ``n1_small`` run. The two-lane build is not
       affected.
     - At one lane, pipe B waits 16 cycles after an inverse job, not 15. The
       two-lane netlist is unchanged by the parameter.
     - ``make bench-lanes1`` (all twelve runs at one lane); the two-lane
       synthesized netlist compared byte for byte with the frozen one.
   * - R-6
     - low
     - The port placer put the pins of each bus in the order that suited its
       wire lengths, not in bit order, and nothing held them to a written pin
       order (for example ``apb_paddr[2]`` east of ``apb_paddr[6]``). Seen by
       the pin check on the routed DEF of ``signoff-full4``: 206 of 209 pins
       off their places.
     - Every port takes its edge, order, layer and offset from the pin order
       file, and the floorplan check holds the placed and the routed DEF to it.
     - ``make check-floorplan`` and ``make check-floorplan-final`` on the layout
       of ``signoff-full5``.
   * - R-7
     - low
     - The floorplan check, run on a routed DEF, counted filler cells into the
       placed utilization (96.1% against the limit of 70%).
     - Filler cells are left out of the count.
     - ``make check-floorplan-final`` on the layout of ``signoff-full5``.
   * - R-8
     - low
     - 271 register bits served no function at two lanes. Synthesis without
       register keeping removed or merged them against the kept netlist (247
       fewer registers, 395 um2 less area). 123 are constant: pipe B's
       split-order flag, which the top ties to zero, along its lanes and in the
       reorder slots it fixes (72), the zero padding of the window's output
       words (16), the first slot of each reorder map (16) and the lane index
       in the accumulator's replay and output registers (19). 148 equal another
       register: lane 1's normalisation chain, which is lane 0's one cycle
       later (66), equal bits of the twiddle and gain tables (44 and 20), and
       sign copies above the range of a product or input (18). An earlier
       structural comparison for release 1.0 had counted 195 and missed pipe
       B's split flag.
     - Release 1.1 removes 245 of them (commit d589c1c). Pipe B's lanes are
       built without the split-order flag. With two lanes, lane 1 takes its
       column group, first flag, bank and gain from the next stage of lane 0's
       delay lines, and the lane index is not stored. The twiddle and gain
       tables store each distinct bit once, products and the input register
       are as wide as their range, the window stores 12-bit samples and the
       first reorder slot is a constant. The 26 constant bits of pipe B's
       reorder map stay, since the reorder has no split-order parameter.
     - ``bench`` and ``coverage`` checks of the sign-off (lines and branches
       100%), ``make unit``, ``make bench-lanes1``. A synthesis without
       register keeping removes nothing more in the changed units but the
       reorder bits named.

   * - R-9
     - low
     - The read-back of the hand-off views timed the flat layout with the flow's
       own constraints, whose port budgets count from the register nearest the
       mean clock arrival, picked again in each one-corner session, while the
       wrapper counted from the register that the final SDC names. At SS the
       two lie 4.1 ps apart, which showed as inputs 4.1 ps optimistic and two
       stream output rows 0.3 ps over the 5 ps bound.
     - The flat side reads the hand-off SDC, as the wrapper does.
     - ``make handoff-readback`` at 1d929c1: 16 of 16 rows pass.
   * - R-10
     - medium
     - The worst setup path of release 1.0 at SS ran from ``m_axis_tready``
       (400 ps input budget) through a ripple of six full adders into the
       output FIFO's count (``u_axis_out.count[5]``, +46.2 ps), so the port
       budget and the FIFO's depth of 32 beats set the clock's margin.
     - The output FIFO is two beats deep (:doc:`specification`, buffer
       depths) and takes its input ready from its count register, so
       ``m_axis_tready`` feeds a 2-bit count and the output register only.
     - Path excerpt of the whole sign-off run of release 1.1
       (``make path-excerpt``), in which no path from ``m_axis_tready`` is
       among the five worst.
   * - R-11
     - low
     - The run records of release 1.0 quote the sign-off's verdict lines but
       no path, so a reader cannot see what limits the clock, and the layout
       picture shows placement only.
     - ``make path-excerpt`` writes the five worst setup paths at SS in func,
       the five worst hold paths at FF and the worst shift path, each with
       its largest stage delays, and fails on a report that it cannot read in
       full. ``make picture-route`` draws the routed signal layers.
     - runs/excerpts/release-1.0-paths.txt and the excerpt of each whole
       sign-off record from release 1.1 on; doc/layout_route.png.
   * - R-12
     - medium
     - With the bank clock gates of release 1.1, the scan chains, stitched
       by location, alternated between banks whose bits lie side by side. The
       gates' branches arrive tens of ps apart, so hold repair after the tree
       added 7,748 buffers at 6,073 endpoints, most of them scan inputs,
       against 2,438 at 1,997 endpoints in release 1.0.
     - Stitching keeps the flops behind one bank gate together in the chain
       order. Repair then added 2,809 buffers at 1,709 endpoints on the same
       netlist.
     - Clock tree stage of the flow (hold repair counts in its log), scan
       shift simulation on the routed netlist.
   * - R-13
     - low
     - The floorplan check held the start utilization to 53% +- 2. Releases
       1.1 and 1.2 kept the outline of release 1.0, sized at 53% for its
       netlist, so the smaller netlist started at about 46% and the check
       failed on the floorplan of release 1.1. It was then held to its upper
       side only, and about 12% of the die held only fill. The spare cells
       of release 1.2 were not counted in the start at all.
     - Release 1.3 derives the outline in the floorplan stage from the
       netlist's own area, macros and spare clusters included, at 53% and
       1.2:1, and stops when the plan is drawn for another outline. The
       check holds both sides again, the core to the derived outline, and
       the placed spare area to the counted one. On the placement of release
       1.2 it fails with a start of 46.8%, the core and seven macro offsets.
     - ``make check-floorplan`` on the placed database of release 1.3
       (53.54%, 128 checks) and on that of release 1.2 (failing).
   * - R-14
     - low
     - With spare flops in the base layers, the place stage stopped on its
       own constraint check: the spare flops' clock pins are tied low, and
       check_setup lists them as unclocked register pins (252 pins).
     - The stage lets the unclocked pins through only when every one of them
       is a spare flop's clock pin and their count equals the listed count.
       Any other unclocked pin still stops the flow.
     - Place stage of the signoff-full7 build and of the release 1.2 run.
   * - R-15
     - low
     - ``make unit-power`` traced the clock network back from every flop's
       clock pin and failed on the first spare flop, whose clock net is
       driven by a tie cell.
     - The trace starts from the design's flops only, and the spare cells
       get a row of their own (2,205 cells, 6.3 uW of leakage at TT).
     - ``make unit-power`` on signoff-full7 (runs/unit-power-1.2.tsv).
   * - R-16
     - medium
     - The mutant check's verdict on the release 1.1 RTL rests on the fixed
       CPU time of its proofs: the whole run signoff-full7, beside other jobs,
       left both equivalent clock-gate mutants of the merge undecided and
       caught 83.3% against the bar of 85%, while a retry of the item on the
       same RTL the same day caught 86.7%.
     - No change to the design or the draw. ``make mutant-proof`` proves,
       with no CPU limit, that neither mutant changes the merge's outputs
       from reset, and refutes a mutant of the same line that does. The item
       stays in the list of open items (signoff/pending, tb/pending from
       release 1.3.1) with a 'tool:' reason that names this check.
     - ``make mutant-proof`` in the landing checks; the test plan, clock-gate
       mutants of the merge.
   * - R-17
     - low
     - The DRC coverage map of release 1.0 placed each judged window by its
       smallest layer extent. A window's layout holds every shape that
       touches it, so 13 of 912 window cuts beside the macros and at the die
       edge were put into a neighbour, and the record gave 279 windows judged
       where the draws judged 283.
     - ``scripts/drc_windows.py`` places each window by its vias, which
       reach at most 0.64 um past its edge on release 1.2. The DRC draws of
       release 1.2 are mapped so. On release 1.3 the power grid's V5 cuts
       under an M6 strap reach 0.87 um, and the first two previews failed to
       place, so the margin is 1.0 um. Release 1.2's table and map are the
       same with it.
     - The DRC draws of releases 1.2 and 1.3 (runs/drc-draws-1.2.rst,
       runs/drc-draws-1.3.rst).
   * - R-18
     - medium
     - The worst setup path of ``signoff-full7`` (+23.6 ps at SS) ran from
       ``s_axis_tvalid`` through 12 stages into the enable of the input
       unit's clock gate. The port reached the enable through the accept,
       framing and ready terms. The gate's clock arrives about 160 ps before
       that of the registers that the port's budget is measured to, so each
       stage behind the port counted against a shorter window.
     - A valid beat sets the enable by itself, so the ready term is taken
       with no beat accepted. The enable is the same in every state, and the
       port reaches it through one OR gate.
     - Bench and coverage with the new RTL (16 of 16, 3 of 3), the
       sign-off's equivalence and RTL checks in ``signoff-full8``, and its
       worst paths (runs/signoff-full8.rst).
   * - R-19
     - medium
     - The ECO patch names the gates of the routed netlist by the names that
       synthesis generates. The RTL change of R-18 renumbered every one of
       them, and the 15 names of release 1.2's rehearsal named other gates
       (``_084854_``, an OR2 of pipe B's reorder count, became an AND3 of
       another unit), so the old patch would have rewired the wrong logic.
     - ``scripts/eco_gate_map.py`` finds each gate again by its structure:
       cell type, input cones back to registers and ports, and the registers
       and ports it reaches. It fails on a gate with no match or more than
       one and names the near misses. 13 of the 15 gates mapped, and the two
       near misses were taken by hand with the reason in the commit. A patch
       is generated on the routed database that it applies to.
     - The rehearsal of release 1.3 (runs/eco-rehearsal.rst) and the script's
       failing cases (a missing name, an ambiguous gate, a tie cell).
   * - R-20
     - medium
     - The read bound "5 ``clk`` and 3 ``pclk`` cycles" could be read as two
       separate bounds. At ``pclk`` = 2 ``clk`` a read 3 ``pclk`` cycles after
       the write can still return 1.
     - The bound is 5 ``clk`` periods plus 3 ``pclk`` periods, and 4 ``pclk``
       edges at the specified clocks (the structure gives 2).
     - ``malformed`` run: reads at 2 to 7 ``pclk`` edges after a clear at
       ``pclk`` = 2 ``clk`` and at 10 ns, with the phase swept; the first read
       of 0 is at edge 3 and edge 2, inside the bound (edges 6 and 4).
   * - R-21
     - high
     - The first text said that a write cut off by ``presetn`` clears nothing.
       An access that the master holds across ``presetn`` completes in the
       first cycle after the release, and one that ends within the two edges
       of the reset synchronizer completes before it, so both clear.
     - The specification and the Resets table say that every write that
       completes (``apb_pready`` high) clears once, and name the held access.
     - ``apb_reset`` run: a clear held across ``presetn`` completes in the
       first cycle after the release and reads 0 after the bound; clears whose
       access ends 1 or 2 edges after ``presetn`` falls take effect once.
   * - R-22
     - medium
     - The input unit's flag gate is an OA331 that takes the register's own
       value on two inputs. A clear that reaches only one of them fails when a
       good beat is accepted in the clearing cycle, or when the idle input
       carries wrong tags. The plan did not say how both polarities of
       ``tag_clear`` reach ``spare27``.
     - The NOR2 drives both inputs, and ``spare27`` inverts the low-active
       ``tag_clear`` that ``spare00`` sends.
     - Sign-off ``equiv`` of the patched netlist against the new RTL;
       ``malformed`` run: a clear while idle with wrong tags on the port and
       with a good beat accepted in the clearing cycle.
   * - R-23
     - high
     - The crossing was not declared, and a declaration by the RTL's names
       matches nothing in a metal-only netlist, whose flops keep their spare
       names. ``clock_tree`` stays frozen while four spare flops get clocks.
     - ``signoff/mfnr_eco.toml`` lists the crossing by the spare flops' names
       and names the four new sinks under ``except`` with the reason.
     - Sign-off ``crossings`` and ``frozen`` of the ECO configuration, which
       failed without the entries.
   * - R-24
     - medium
     - The new sinks load a ``clk`` leaf that also clocks the core reset
       synchronizer, the request must be on an ungated ``pclk`` leaf, the
       62 um ``tag_clear`` route feeds the input unit's gate enable, whose
       clock arrives early (R-18), and hold at FF had 6.5 ps.
     - The request is on the ungated ``pclk`` leaf of the status
       synchronizers and ``tag_clear`` is driven by an SLVT buffer. The timing
       of every touched net is reported by the ECO stage.
     - ECO stage's slack table of the touched nets, sign-off ``slack`` at SS
       and FF in both modes, and ``make eco-checks`` (insertion and skew with
       the new sinks).
   * - R-25
     - medium
     - Chain 0 grows from 2,760 to 2,763 flops and chain 7 from 351 to 352,
       and both change parity. ATPG must mask the new first stage like the
       other first stages. The integration notes listed the old lengths.
     - The chains are traced again from the ECO's netlist and the integration
       notes give the new lengths and parity.
     - ``make eco-checks``: scan shift simulation on the ECO netlist with the
       traced chains.
   * - R-26
     - medium
     - The request is not acknowledged, so a clear written while ``clk`` is
       stopped, or slower than the ratio allows, is lost silently.
     - The specification and the integration notes state it, and firmware
       that stops ``clk`` reads the flag after the bound and clears again.
     - ``malformed`` run: a clear written with ``clk`` stopped reads 1, and
       the repeated clear reads 0.
   * - R-27
     - low
     - A write of ``0x300`` clears ``COMMIT_ERR`` at once and ``TAG_ERR`` only
       after the bound. A clear and a break at one edge were missing from the
       interface's order and conflicts.
     - Both are stated in the interface.
     - ``malformed`` run: both flags set, ``0x300``, reads back to back.
   * - R-28
     - medium
     - The firmware sequence "clear while the input is idle" could not be
       followed, since ``STATUS`` does not show an idle input, and a break on
       the last beat reaches ``STATUS`` 1 ``clk`` plus 3 ``pclk`` cycles
       later.
     - Firmware withholds the next strip's commit, so the input stalls at the
       next strip's first beat, reads after the lag, clears, and then
       commits.
     - ``malformed`` run: a break on the last beat of a strip, read, clear,
       read 0, commit, clean strip, read 0.
   * - R-29
     - low
     - "2 to 4 ``clk`` cycles" left open at which edge a break is kept. The
       clear lands at the third or fourth ``clk`` edge after the write.
     - A beat accepted at the clearing edge or later sets the flag, and one
       accepted earlier is cleared.
     - ``malformed`` run: the break's offset swept over the window, with the
       outcomes of one threshold at the third or fourth edge.
   * - R-30
     - low
     - The register table's reset column hid that ``TAG_ERR`` and
       ``COMMIT_ERR`` have different resets, and the Resets table had no row
       for a clear in flight.
     - The interface names each flag's reset, and the ``presetn`` row gives
       the clear in flight.
     - Document only.
   * - R-31
     - high
     - The worst setup path of the all-layer reference of release 1.3.1
       (+22.5 ps at SS, 888.8 ps) runs from ``s_axis_tvalid`` through
       ``cfg_take`` into the enable of the APB unit's core-side clock gate
       (``u_apb_regs.u_clock_gate``), with 317.1 ps of data path after the
       360 ps input budget. The budget is absolute and the gate's clock
       arrives ahead of the registers', so at 800 ps the same path is about
       66 ps short. ``cfg_take`` also enables the 151-bit ``active_q`` of
       the input unit, whose inferred bank gate has a path of the same kind.
     - None made. Synthesized and laid out for 800 ps, the path is not among
       the five worst of ``clk`` at SS in the grade's sign-off, whose worst
       is +27.5 ps (pipe A's reorder into the split), so the estimate from
       fixed delays did not hold. The change that the reading proposed stays
       in reserve: the core-side gate opens on ``cfg_next_valid`` in place of
       ``cfg_take``, since a take needs a queued set (assertion
       ``take_from_queue``), and ``active_q`` loads while ``need_cfg_q`` and
       ``cfg_next_valid`` are both high. The twelve bench runs at
       ``+period_ns=0.8`` and the three ``strip_ends`` runs passed on a copy
       of the RTL with it.
     - The grade's sign-off run (``slack`` at SS in ``func``) and its path
       excerpt.
   * - R-32
     - medium
     - The next paths of the same reference and of ``signoff-full8`` lie
       within 3 ps of one another (+29.8 to +32.6 ps at 888.8 ps), so at
       800 ps each is 56 to 59 ps short. Most run from the head of an FFT
       stage's delay line to its output register (``u_stage1.head_im`` to
       ``out_im``), through the butterfly's sum and then a second carry chain
       for the rounding, with ``count[SPAN_BIT]`` selecting both multiplexers.
       The rest run from the twiddle product into stage 3, through the
       window's slice products and from pipe A's reorder into the split.
     - No RTL change was needed. Synthesis at 800 ps builds these sums
       with wider carry networks: the netlist of 888.8 ps placed at 800 ps
       has -8.4 ps, the netlist of 800 ps +22.5 ps, and the grade's sign-off
       leaves +28.9 ps on the stage 1 path. Any later change keeps the
       butterfly loop, from the delay line's head through the difference
       into the slot that it writes, at one cycle with no register in it,
       and the loop at exactly ``SPAN`` registers (the ring's ``SPAN - 1``
       slots and the head, or the shift register). The output side may
       change: the rounding can be the butterfly adder's carry-in, the sum
       can be registered before the rounding (a lane then takes one cycle
       more, R-33), and the count bit can be replicated for the select.
     - ``make unit`` (``mfnr_fft_pipe`` against the model's transform, which
       a loop of the wrong length fails), the twelve bench runs, and the
       grade's sign-off run.
   * - R-33
     - medium
     - The schedule counts pipeline depths as constants. The sequencer keeps
       window blocks and inverse columns apart on a lane of pipe A by
       ``WINDOW_LEAD`` (5) and ``INVERSE_LEAD`` (7), the cycles from its
       decision to the lane input, while the lane input is an OR of the two
       valids with no check. ``FFT_LATENCY`` (39) is written by hand, and
       the transpose's release count follows from it. ``MERGE_LATENCY`` (12)
       sets the accumulator's read stage. A register added in the window,
       in the inverse read and normalisation or in a lane without its
       constant is not seen at once. On copies of the RTL at 0.8 ns, one
       more window register with ``WINDOW_LEAD`` unchanged passed all twelve
       runs (``tile_cycles`` 799.7), and so did one more inverse register.
       With two more window registers a window block met an inverse column
       on a lane in the ``noise`` run, seen by a lane assertion added to the
       copy, and the other eleven runs passed. Without that assertion the
       transpose's one-access assertion failed 40 cycles later (``noise``,
       seeds 3 and 21).
     - Each constant moves in the same change as the register that it
       counts. An assertion that ``win_valid`` and ``inv_valid`` never meet
       on a lane goes into the top with the first such change, since the
       window lead has one cycle of margin and only runs with input gaps
       reach the tightest case. The merge keeps its assertion that the
       merged bin meets its replay (``merged_valid == replay_valid[1]``).
       ``tile_cycles`` is measured again after every change that adds a
       cycle to pipe B, since pipe B's inverse job is paced by the
       overlap-add's reservations.
     - ``noise`` run and the transpose's one-access assertion, indirectly.
       No check names the lane collision yet.
   * - R-34
     - medium
     - The architecture allows four cycles from the accumulator's read to
       its write, and the RTL takes three. The hazard checks are written for
       three: the register file wrapper checks reads from two cycles before
       a write to one after it, and the accumulator checks three replay
       stages. Moved to four cycles, a read three cycles before the write of
       the same word goes unchecked, and the specification's schedule and
       the microarchitecture's latency table are wrong. The strip buffer's
       read, add and write of the overlap-add has the same three-cycle window
       (assertion ``no_pending_write``).
     - None needed while the replay stays at three. A fourth cycle may be
       used, with the read data still registered at the macro, only if the
       replay, both sets of assertions and the two documents move in the
       same change.
     - RTL assertions in every bench run (``read_one_before_write``,
       ``read_two_before_write`` and ``read_after_write`` in the register
       file wrapper, and the replay checks in the accumulator).
   * - R-35
     - medium
     - Retiming by synthesis, or a register renamed in the RTL, breaks the
       checks that find registers by name: the sign-off ``equiv`` item and
       the RTL check's compare points, ``make product-proof`` (which fails on
       a register that does not pair), the slice windows (found by unit
       prefix, and stopped when a window's words need more columns than it
       has), ``make mutant-proof`` (two merge lines by number and a stage
       table of merge registers), and the scan stitch, which takes every
       ``stage1_reg`` for a synchronizer's first stage and stops when it has
       no ``stage2_reg``.
     - Retiming is written in the RTL, and synthesis keeps registers as it
       does now. A change to ``mfnr_merge.sv`` or ``mfnr_merge_gain.sv``
       updates the line numbers and stage table of the mutant proof in the
       same commit. No new register is named ``stage1_reg`` unless it is a
       synchronizer's. A sliced unit that gains registers has its window
       checked for room before layout.
     - Sign-off ``equiv`` and ``mutants`` of the grade's run, ``make
       product-proof``, ``make mutant-proof``, and the place and scan stages,
       which stop on a window without room or an unpaired first stage.
   * - R-36
     - low
     - Bounds stated in ``clk`` periods change in time at 800 ps: the clear
       of ``TAG_ERR`` lands 1.6 to 3.2 ns after its write (1.78 to 3.56 ns
       at 888.8 ps), it reads 0 from 34.0 ns (34.4 ns), which is 4 ``pclk``
       edges at 10 ns in both grades, and the read after a strip's last
       beat waits 30.8 ns (30.9 ns). The row "at the specified clocks" of
       release 1.3.1 names 0.8888 ns only. ``rst_n`` and the crossings
       are held to one ``clk`` period, 800 ps in the grade's constraints,
       where the integration notes give 888.8 ps.
     - The specification and the integration notes give each bound in
       periods and in ns at both grades. No design change is needed.
     - ``malformed`` run at 0.8 ns: the first read of 0 comes at edge 2
       (``pclk`` 10 ns, bound 4) and edge 3 (``pclk`` 1.6 ns, bound 6).
       ``apb_traffic`` at 0.8 ns: breaks up to the second ``clk`` cycle after
       the write are cleared and from the third on kept, at ``pclk`` 10 ns,
       1.6 ns and 50 ns.
   * - R-37
     - low
     - The clear of ``TAG_ERR`` needs ``pclk`` at most half of ``clk``, with
       ``clk`` running (R-26). At 1.25 GHz that allows ``pclk`` up to
       625 MHz, and at 100 MHz the ratio is 12.5 (11.25 at 888.8 ps). At the
       limit the request is 1.6 ns long and covers two ``clk`` edges, so one
       resolves without a race.
     - None needed. The statement of the ratio names both grades.
     - ``malformed`` and ``apb_traffic`` runs at 0.8 ns with ``pclk`` at
       2 ``clk`` (1.6 ns), as above.
   * - R-38
     - low
     - ``rst_n``'s minimum of 8 ``clk`` cycles is 6.4 ns at 800 ps and
       7.1 ns at 888.8 ps, and up to two beats may be accepted in the 1.6 ns
       after its fall. A reset generator timed in ns for both grades must
       hold 7.1 ns. Core reset in the middle of a tile and of a strip, and
       in each cycle of a configuration transfer, behave at 0.8 ns as at
       0.8888 ns, since every count is in cycles.
     - None needed. The integration notes give the minimum in cycles and
       in ns at both grades.
     - ``core_reset`` at 0.8 ns (seeds 7, 31, 32 and 33), ``transfer_resets``
       at 0.8 ns (200 core reset points, 16 APB reset points) and
       ``both_resets`` from random and all-ones starts.
   * - R-39
     - low
     - At 800 ps the 0.2 s budget allows 1,188 cycles a tile, so the locked
       bound of 1,152 is the one that binds. Stream cases at the limits are
       counted in cycles and come out the same at 0.8 ns: output held for
       15,000 cycles, ``m_axis_tready`` low on 40% of cycles, input idle on
       25%, strip ends with N = 1 and N = 8 alternating, 48 tiles at N = 1,
       and a commit while ``BUSY`` is set.
     - None needed. ``tile_cycles`` is 796.7 at 0.8 ns, so ``burst_ms`` is
       134.1 (149.0 at 888.8 ps).
     - ``workload`` (``tile_cycles`` 796.7), ``seam``, ``noise`` (seeds 3, 21,
       22 and 23), ``nsweep`` and ``apb_traffic`` at 0.8 ns, and the six
       occupancy stress runs on ``n1_long`` and ``strip_ends``.
   * - R-40
     - low
     - Scan shift keeps 10 ns on both clocks in its own constraints, so the
       grade changes no shift path. With the clear in the RTL, its
       synchronizer is an ordinary ``mfnr_sync``, and the stitch keeps its
       first stage right before its second, so no chain ends on it. The
       chain lengths and parities of R-25 (2,763 and 352) came from the
       metal-only change and do not hold for a new netlist.
     - The integration notes take the chain lengths and parities from the
       trace of the grade's netlist.
     - ``make scan-shift-sim`` on the grade's routed netlist, and the scan
       stitch, which stops on a chain that ends on a first stage.
   * - R-41
     - low
     - Each synchronizer's second stage has one ``clk`` period, less
       clock-to-output and setup, to let the first stage settle, which is
       88.8 ps less at 800 ps. The documents give no failure rate for the
       synchronizers and no rule for where their two stages sit.
     - The two stages of each synchronizer sit next to each other on the
       ungated leaf, and the grade's run reports the slack of each
       first-to-second stage path.
     - No test covers it yet.
   * - R-42
     - low
     - The standard-cell power target of 39.9 mW (release 1.1, carried in
       every release since) was set at 888.8 ps. The workload draws about
       the same energy a cycle at 800 ps, so release 1.3's 38.9 mW becomes
       about 43.2 mW, and the cells' share of the IR drop grows with it.
     - The grade has its own target, 39.9 mW scaled by the clock with 5%
       added (46.5 mW at 800.0 ps), and the figure at 888.8 ps is reported
       beside the 39.9 mW of earlier releases (:doc:`specification`, release
       1.4). The IR drop of release 1.3 was 1.25% against 3%.
     - The power and IR figures of the grade's sign-off run.
