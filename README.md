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

The block is **not signed off**. The second whole sign-off run
(`signoff-full2` in [runs/](runs/)), on a clean rebuild of commit ae623b3,
passed 25 checks: timing in both modes at SS, TT and FF, clocks, electrical,
power, IR drop, routing, placement, crossings, equivalence with the RTL,
gate-level simulation, coverage and mutants. It failed sdc (since fixed and
passed by the early run), DRC and LVS, which judged a GDS whose cells were off
their places, and record, which needs a whole recording run. With the stream
mended, LVS passes every item (`decks-rerun`); DRC still shows markers in the
power grid's via stacks. The causes and
fixes are in [runs/signoff-full2.rst](runs/signoff-full2.rst); what is still
open stands in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888.8 ps | setup slack +35.6 ps | signoff-full2 |
| hold at FF | met, 8 ps uncertainty | +6.9 ps | signoff-full2 |
| scan shift mode, both clocks | 10 ns | setup slack +4,180.8 ps | signoff-full2 |
| cycles per eight-frame tile | at most 1,152 | 796.7 | signoff-full2 (bench, workload run) |
| 12.5-megapixel eight-frame burst | at most 200 ms | 149.0 ms | signoff-full2 (goal `burst_ms`) |
| clock insertion delay | at most 350 ps | 290.3 ps at SS | own script on the full2 layout |
| clock skew | at most 80 ps | 42.7 ps at SS | own script on the full2 layout |
| clock-pin slew at TT | at most 60 ps | 29.1 ps | signoff-full2 |
| SLVT share of cells | at most 32% | 6.09% | own script on the full2 layout |
| static IR drop | at most 3% a rail | 1.26% | signoff-full2 |
| signal layers | M1 to M7, power M8 and M9 | held | signoff-full2 (routing) |
| scan chains | eight, shift through every chain | 8 chains pass | own shift simulation on the full2 netlist |
| starting utilization, aspect | 53%, 1.2:1 | 52.1%, 1.20:1 | p08 |
| coverage | 90% of lines and branches | 100%, 100% | signoff-full2 |
| mutants caught | 85% of all, 70% of control | 90%, 80% | signoff-full2 |
| LVS | clean | every item passes | decks-rerun |
| DRC | clean | 319 markers, all in the power grid's via stacks | decks-rerun |

Figures come from the run named in the last column (see
[runs/runs.csv](runs/runs.csv)). The layout picture is the routed layout of
signoff-full2. Paths that touch the SRAM macros, and macro power, rest on
typical-only views and are estimates. The design has one level, so flat timing
across a hierarchy does not apply. The four-state simulation of the final
netlist passed on an earlier layout of the back end and was not rerun on the
full2 layout.

## RTL freeze

The RTL is frozen at commit 05a0399, the last commit that changed rtl/. The die outline is
203.904 x 170.64 um (34,794 um2), with a core of 199.584 x 166.32 um
(33,195 um2), which 53% starting utilization gives at 1.2:1 for the 93,314
cells of the first synthesis and the nine macros. From here on an RTL change
needs a reason from a report, a review or a failing test.

## Known weaknesses

- The design is about 95,000 cells, not the 50,000 of the plan. The
  specification corrects the planned size; the locked planned size is 100,000.
- `LANES` is not a working parameter: the RTL is written for two lanes, and no
  one-lane build was synthesized. The specification gives an estimate instead.
- Rounding half up at every step gathers a positive bias into sample (0, 0)
  and row and column 0 of each tile (about +13.7 LSB at N = 1 on a smooth
  plane). This follows from the specified rounding.
- Mutant survivors are mostly clock-gate enables stuck at 1, which change no
  output. They are listed in the mutant report and are not yet answered by a
  test.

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

`.ci/run` runs the landing checks: vectors, model self-check, `make unit`, `make bench`,
the flow through global placement with its checks, equivalence and the early
sign-off run.
