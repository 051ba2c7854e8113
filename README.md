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

The block is **signed off**: the whole sign-off run `signoff-full4`, on a
clean rebuild of commit e484a4b from synthesis to GDS, ended in
`SIGNOFF PASS` with 28 checks passed, in both modes at SS, TT and FF, and
wrote the record in [runs/signoff.csv](runs/signoff.csv). The project's own
post-layout scripts passed on the same layout. Later commits changed only
documents, run records and the landing checks' script. The record is in
[runs/signoff-full4.rst](runs/signoff-full4.rst), and the verdict lines in
[runs/excerpts/signoff-full4.txt](runs/excerpts/signoff-full4.txt).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888.8 ps | setup slack +40.5 ps | signoff-full4 |
| hold at every corner | met, 8 ps uncertainty | +7.9 ps at FF | signoff-full4 |
| scan shift mode, both clocks | 10 ns | setup slack +4,272.6 ps | signoff-full4 |
| cycles per eight-frame tile | at most 1,152 | 796.7 | signoff-full4 (bench, workload run) |
| 12.5-megapixel eight-frame burst | at most 200 ms | 149.0 ms | signoff-full4 (goal `burst_ms`) |
| clock insertion delay | at most 350 ps | 290.7 ps at SS | own script on the full4 layout |
| clock skew | at most 80 ps | 28.5 ps at SS | own script on the full4 layout |
| clock-pin slew at TT | at most 60 ps | 34.7 ps | signoff-full4 |
| SLVT share of cells | at most 32% | 7.89% | own script on the full4 layout |
| static IR drop | at most 3% a rail | 1.84% (VDD), 1.60% (VSS) | signoff-full4 |
| signal layers | M1 to M7, power M8 and M9 | held | signoff-full4 (routing) |
| scan chains | eight, shift through every chain | 8 chains pass | own shift simulation on the full4 netlist |
| control outputs after reset | none unknown | none unknown | own four-state simulation on the full4 netlist |
| starting utilization, aspect | 53%, 1.2:1 | 52.1%, 1.20:1 | p08 |
| coverage | 90% of lines and branches | 100%, 100% | signoff-full4 |
| mutants caught | 85% of all, 70% of control | 90%, 85% | signoff-full4 |
| LVS | clean | every item passes | signoff-full4 |
| DRC | clean | 0 markers judged | signoff-full4 |
| cells at synthesis | ceiling 100,000; about 50,000 estimated by the requirements, about 95,000 planned by the specification | 92,912 | signoff-full4 (size) |
| die outline (goal) | at most 34,795 um2 | 34,794 um2 (203.904 x 170.64 um) | floorplan since p08 |

Figures come from the run named in the last column (see
[runs/runs.csv](runs/runs.csv)). The layout picture is the routed layout of
signoff-full4. Paths that touch the SRAM macros, and macro power and drop,
rest on typical-only views and are estimates. The design has one level, so
flat timing across a hierarchy does not apply.

The limits' cell count of 100,000 is a ceiling at twice the requirements'
estimate, not a planned size. The outline fixed at RTL freeze is now a goal of
the limits. The run that judges it has not been made yet.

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
  The specification corrects the planned size to about 95,000. One lane would give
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
  passes when at least one of them is decided. The landing checks of commit
  5d46a2f, at eight jobs, decided neither and caught 83.3% of all mutants,
  under the bar of 85%. The landing checks now run the mutant check at four
  jobs with nothing beside it: five such runs gave 90%, and one at two jobs
  86.7% ([runs/mutant-proof-time.rst](runs/mutant-proof-time.rst)). A slow
  host can still leave both undecided.
- The RTL check proves 62,842 of 63,919 compare points; the other 1,077
  (accumulator registers) rest on 20,000 random cycles.
- DRC ran on a sample of 76 of the die's 378 windows, as the sign-off command
  draws them. Macro timing and power rest on typical-only views and are
  estimates.
- The kit's simulation model of `fakeram_256x64` makes the read data unknown
  while `ce_in` is low; the project's own macro models hold it. Whether any
  read of the design relies on held read data was not checked.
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
| `make signoff` | the whole sign-off run and the project's own post-layout checks |
| `make synth-lanes1`, `make bench-lanes1` | synthesis and the testbench runs of the one-lane build |

`.ci/run` runs the landing checks: vectors, model self-check, `make bench`
at four jobs, the flow through global placement with its checks, `make unit`
beside it, equivalence and the early sign-off run. After a change that moves the sign-off figures,
`signoff run signoff/mfnr.toml --record` renews [runs/signoff.csv](runs/signoff.csv).
