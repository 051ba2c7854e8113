# Ingleton-MFNR

Ingleton-MFNR is the multi-frame Wiener merge engine of a phone camera ISP. It
takes bursts of up to eight aligned Bayer raw frames as 16x16 tiles on a 64-bit
AXI4-Stream, transforms each tile with a real-input 2D FFT, shrinks every
alternate spectrum toward the reference by a Wiener gain, sums and normalises
the spectra, and writes the inverse transform back through a half-overlapped
overlap-add on a 32-bit AXI4-Stream. APB on its own clock sets the noise model,
the shrink factor, the frame count and the strip geometry. The block is one flat
ASAP7 level, `mfnr`, with nine SRAM macros, built for 888.8 ps (1.125 GHz) at
SS, 0.63 V, 100 C.

![routed layout](doc/layout_final.png)

## Status

Release **1.0** is signed off inside the outline fixed at RTL freeze. Its
release run, on a clean clone of commit 577e788 with build/
empty, rebuilt the block from synthesis to GDS, passed the project's own
post-layout scripts, ended the whole sign-off run at the release bars
(`signoff run --release`: every check, nothing open) in `SIGNOFF PASS` with
29 checks passed, in both modes at SS, TT and FF, including the goals
`die_area_um2`, `bench_tile_cycles` and `burst_ms` and the record of
[runs/signoff.csv](runs/signoff.csv), and built and read back the hand-off
views. The record is in [runs/release-1.0.rst](runs/release-1.0.rst), and
the verdict lines in
[runs/excerpts/release-1.0.txt](runs/excerpts/release-1.0.txt). Its layout
is the one of `signoff-full5` (same routed DEF, GDS equal shape for shape).
Later commits changed documents, run records and the landing checks.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888.8 ps | setup slack +46.2 ps | release-1.0 |
| hold at every corner | met, 8 ps uncertainty | +8.6 ps at FF | release-1.0 |
| scan shift mode, both clocks | 10 ns | setup slack +4,262.6 ps | release-1.0 |
| cycles per eight-frame tile | at most 1,152 | 796.7 | release-1.0 (bench, workload run) |
| 12.5-megapixel eight-frame burst | at most 200 ms | 149.0 ms | release-1.0 (goal `burst_ms`) |
| die outline | at most 34,795 um2 (goal) | 34,794 um2, 203.904 x 170.64 um | release-1.0 (goal `die_area_um2`) |
| clock insertion delay, worst of SS, TT, FF and both modes | at most 350 ps | 283.1 ps (SS, func and shift) | own script in release-1.0 |
| clock skew, worst of SS, TT, FF and both modes | at most 80 ps | 37.9 ps (SS, func and shift) | own script in release-1.0 |
| clock-pin slew at TT | at most 60 ps | 38.3 ps | release-1.0 |
| SLVT share of cells | at most 32% | 9.09% | own script in release-1.0 |
| static IR drop | at most 3% a rail | 1.83% | release-1.0 |
| signal layers | M1 to M7, power M8 and M9 | held | release-1.0 (routing) |
| pin order | every port at its place in `flow/pin_order.txt` | 209 of 209 | own floorplan check on the placed and routed DEF, release-1.0 |
| sliced registers on the routed database | in window and bit order, targets met | 26 of 26 windows, worst setup +37.2 ps, worst hold +9.6 ps | own scripts in release-1.0 |
| scan chains | eight, shift through every chain | 8 chains pass | own shift simulation in release-1.0 |
| control outputs after reset | none unknown | none unknown, with held and with unknown macro read data | own four-state simulation in release-1.0 |
| macro read data unknown after a cycle without a read | no run fails | 12 of 12 runs pass | [runs/unknown-read-data.rst](runs/unknown-read-data.rst) |
| starting utilization, aspect | 53%, 1.2:1 | 52.1%, 1.20:1 | p08 |
| coverage | 90% of lines and branches | 100%, 100% | release-1.0 |
| mutants caught | 85% of all, 70% of control | 90%, 85% | release-1.0 |
| LVS | clean | every item passes | release-1.0 |
| DRC | clean | 0 markers judged in 279 of 378 windows | release-1.0 and nine more draws on the same layout ([runs/drc-draws.rst](runs/drc-draws.rst)) |
| cells at synthesis | ceiling 100,000; about 50,000 estimated by the requirements, about 95,000 planned by the specification | 92,912 | release-1.0 (size) |

Figures come from the run named in the last column (see
[runs/runs.csv](runs/runs.csv)). The layout picture is the routed layout of
signoff-full5, which release-1.0 rebuilt unchanged. Paths that touch the SRAM macros, and macro power and drop,
rest on typical-only views and are estimates. The design has one level, so
flat timing across a hierarchy does not apply. The specification gives the
cells, registers and area of every unit.

Worst slack of the paths that start or end at the registers of each slice
window, on the routed database of release-1.0 (func mode; `make slice-slack`,
the same figures as on signoff-full5):

| window | registers | setup at SS (ps) | hold at FF (ps) |
|---|---|---|---|
| pipe_a_lane0_stage1 | 390 | 46.9 | 10.9 |
| pipe_a_lane0_stage2 | 199 | 64.0 | 10.8 |
| pipe_a_lane0_twiddle | 166 | 46.7 | 12.6 |
| pipe_a_lane0_stage3 | 123 | 52.1 | 11.9 |
| pipe_a_lane0_stage4 | 84 | 43.2 | 10.0 |
| pipe_a_lane0_reorder | 623 | 58.8 | 10.0 |
| pipe_a_lane1_stage1 | 390 | 58.3 | 9.8 |
| pipe_a_lane1_stage2 | 199 | 37.2 | 10.9 |
| pipe_a_lane1_twiddle | 166 | 44.9 | 11.9 |
| pipe_a_lane1_stage3 | 123 | 47.3 | 11.2 |
| pipe_a_lane1_stage4 | 84 | 47.3 | 11.0 |
| pipe_a_lane1_reorder | 623 | 61.7 | 11.0 |
| pipe_b_lane0_stage1 | 390 | 58.9 | 11.1 |
| pipe_b_lane0_stage2 | 199 | 49.4 | 10.9 |
| pipe_b_lane0_twiddle | 166 | 41.2 | 13.2 |
| pipe_b_lane0_stage3 | 123 | 43.2 | 11.0 |
| pipe_b_lane0_stage4 | 84 | 45.0 | 10.7 |
| pipe_b_lane0_reorder | 623 | 94.0 | 10.7 |
| pipe_b_lane1_stage1 | 390 | 48.2 | 11.2 |
| pipe_b_lane1_stage2 | 199 | 56.6 | 11.1 |
| pipe_b_lane1_twiddle | 166 | 45.5 | 12.9 |
| pipe_b_lane1_stage3 | 123 | 39.9 | 10.9 |
| pipe_b_lane1_stage4 | 84 | 44.5 | 11.8 |
| pipe_b_lane1_reorder | 623 | 107.7 | 9.6 |
| merge_lane0 | 1,322 | 50.4 | 9.8 |
| merge_lane1 | 1,322 | 46.2 | 10.0 |

## Release 1.0

- Release commit: 577e788.
- Release run: `make final backend-checks`, then `make release` (the whole
  sign-off at the release bars, `make handoff`, `make handoff-readback`), on
  a clean clone of 577e788 with build/ empty
  ([runs/release-1.0.rst](runs/release-1.0.rst)). Every figure in the table
  above names the run it comes from; those named release-1.0 come from this
  run.

Closed in this release:

- Sign-off: `SIGNOFF PASS` at the release bars, 29 checks, with the goals
  `die_area_um2` (34,794 of at most 34,795 um2), `bench_tile_cycles` (796.7)
  and `burst_ms` (149.0), and the record within 2% on 17 figures.
- Timing in both modes at SS, TT and FF: setup +46.2 ps at SS, hold +8.6 ps
  at FF, shift +4,262.6 ps; clock insertion 283.1 ps and skew 37.9 ps at
  worst (own script), clock-pin slew 38.3 ps at TT.
- Layout: the die at the outline fixed at RTL freeze, every pin at its place
  in the pin order file, every sliced register in its window and bit order on
  the routed database, LVS every item, IR drop 1.83%, DRC no marker in any
  judged window.
- Function: coverage 100% of lines and branches, mutants 90% of all and 85%
  in control logic, gate-level simulation and equivalence, eight scan chains,
  no control output unknown after reset with held or unknown macro read data.
- Hand-off: `make handoff` builds GDS, LEF, Liberty at SS and FF with the
  reference arrivals, netlist, SPEF, standalone SDC of both modes, pin order
  and manifest; the read-back passes all 16 port-group rows and the LEF
  matches the routed DEF. Integration notes: [doc/integration.rst](doc/integration.rst).

Open, with figure and reason:

- DRC coverage: 279 of the die's 378 windows judged in ten draws, no marker;
  99 windows, mostly in the macro rows at the north and south edges and the
  two eastern columns, were never drawn and stay unjudged
  ([runs/drc-draws.rst](runs/drc-draws.rst)).
- Mutant verdict depends on the host: the two equivalent merge clock-gate
  mutants are decided only when the check's proofs finish within their fixed
  CPU time. The release run decided both (90%); the landing checks at four
  jobs decided neither in two runs in a row (83.3%, under the bar of 85%),
  and now run the check at two jobs, which decided both
  ([runs/mutant-proof-time.rst](runs/mutant-proof-time.rst)).
- Equivalence of RTL and netlist: 1,079 of 63,919 compare points (accumulator
  registers) rest on 20,000 random cycles, not a proof.
- Macro timing and power rest on typical-only views and are estimates.
- 195 registers without function, about 77 um2 (review row R-8); area
  recovery waits for the next release.

## RTL freeze

The RTL is frozen at commit 05a0399. The die outline is 203.904 x 170.64 um
(34,794 um2), with a core of 199.584 x 166.32 um (33,195 um2), which 53%
starting utilization gives at 1.2:1 for the 93,314 cells of the first
synthesis and the nine macros. From here on an RTL change needs a reason from
a report, a review or a failing test. One has been made since: `LANES` became
a working parameter (commit a04def4), so that a one-lane build could be
synthesized and simulated. The two-lane netlist stayed byte for byte the
same, so the layout did not change.

## Known weaknesses

- The design is about 93,000 cells at synthesis, not the 50,000 of the plan.
  The specification corrects the planned size to about 95,000 and gives the
  cells, registers and area of every unit. One lane would give
  62,483 cells but misses the throughput bound ([runs/lanes-one.rst](runs/lanes-one.rst)).
- Rounding half up at every step gathers a positive bias into sample (0, 0)
  and row and column 0 of each tile (about +13.7 LSB at N = 1 on a smooth
  plane). This follows from the specified rounding.
- Six mutants survive the sign-off draw, within its bars. Four keep a unit's
  clock gate open, one reloads flags with the value they hold, and one writes
  dead words of the strip buffer; none changes a port, and the sign-off bench
  may not reach inside the design. The test plan gives the reasoning for each.
- Two clock-gate mutants of the merge are equivalent, and the mutant check
  proves them, or sets them aside, only when its proofs finish within their
  fixed CPU time, which depends on the machine's load and speed. The check
  passes when at least one of them is decided. The landing checks at four
  jobs decided neither in two runs in a row (83.3%, under the bar of 85%),
  one proof stopping one clause short of its invariant. The landing checks
  now run the mutant check at two jobs with nothing beside it, where the
  deciding proofs ended in 4.9 to 7.7 s and the check caught 90% in two
  clean-clone runs; the release run, at eight jobs, decided both
  ([runs/mutant-proof-time.rst](runs/mutant-proof-time.rst)). A slow host
  can still leave both undecided.
- The RTL check proves 62,840 of 63,919 compare points in release-1.0; the
  other 1,079 (accumulator registers) rest on 20,000 random cycles.
- DRC has judged 279 of the die's 378 windows (ten draws). Macro timing and
  power rest on typical-only views and are estimates.
- 195 registers serve no function at two lanes: 51 are constant and 144
  equal another register (lane 1's normalisation chain in the accumulators,
  equal bits of the twiddle and gain tables). With the cells that feed only
  them they take about 77 um2, 0.6% of the standard-cell area (review row
  R-8). Area recovery waits for the next release.
- The last fifteen bits of `apb_prdata` lie on the south edge below the south
  transpose macro. They route and meet timing on the 10 ns APB clock.
- The one-lane build keeps both split stages (about 420 cells) and was not
  taken through coverage, mutants, gate-level simulation or placement.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: arithmetic, tiling, memories, schedule, clocks and resets |
| [doc/interface.rst](doc/interface.rst) | ports, streams, registers, resets and ordering |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units and their interfaces |
| [doc/floorplan.rst](doc/floorplan.rst) | die size, macro and pin placement, power grid, slice windows |
| [doc/verification.rst](doc/verification.rst) | testbench runs and checks |
| [doc/model.rst](doc/model.rst) | reference model and test cases |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | outline, pins, supplies, clock, resets, port budgets, scan and IR budget for chip integration |
| [runs/](runs/) | run table and records |
| [tools/README.rst](tools/README.rst) | the implementation tools, their versions and which step each runs |

## Building

The project needs the installed implementation tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off.

| command | what it does |
|---|---|
| `make vectors` | writes the test cases from the reference model |
| `make unit` | unit benches of the FFT pipe, split, merge, overlap-add and registers |
| `make bench` | sign-off lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, scan flop swap and global placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off on the placed layout |
| `make final` | scan stitching, clock tree, routing, GDS and views |
| `make signoff` | the whole sign-off run and the project's own post-layout checks (floorplan and pins on the routed DEF, clock tree, SLVT share, slice slack, scan shift, four-state simulation with both macro model sets) |
| `make release` | the release run: `make signoff` at the release bars (`--release`: every check, nothing open), then `make handoff` and `make handoff-readback` |
| `make handoff`, `make handoff-readback` | the hand-off folder (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order, manifest) and its read-back against the flat layout |
| `make bench-unknown-read` | the twelve testbench runs with macro read data unknown after a cycle without a read |
| `make unit-breakdown` | cells, registers and area of every unit of the synthesized netlist |
| `make synth-lanes1`, `make bench-lanes1` | synthesis and the testbench runs of the one-lane build |

`.ci/run` runs the landing checks: vectors, model self-check, `make bench`
at two jobs, the flow through global placement with its checks, `make unit`
beside it, equivalence and the early sign-off run. After a change that moves the sign-off figures,
`signoff run signoff/mfnr.toml --record` renews [runs/signoff.csv](runs/signoff.csv).
