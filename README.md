# Ingleton-MFNR

Ingleton-MFNR is the multi-frame Wiener merge engine of a phone camera ISP. It
takes bursts of up to eight aligned Bayer raw frames as 16x16 tiles on a 64-bit
AXI4-Stream, transforms each tile with a real-input 2D FFT, shrinks every
alternate spectrum toward the reference by a Wiener gain, sums and normalises
the spectra, and writes the inverse transform back through a half-overlapped
overlap-add on a 32-bit AXI4-Stream. APB on its own clock sets the noise model,
the shrink factor, the frame count and the strip geometry. The block is one flat
ASAP7 level, `mfnr`, with nine SRAM macros. Release 1.4 is built for 800.0 ps
(1.25 GHz) at SS, 0.63 V, 100 C, and the same layout is signed off at the
locked 888.8 ps (1.125 GHz).

![routed layout](doc/layout_final.png)

## Status

Release **1.4** is a 1.25 GHz speed grade of the block in the footprint of
release 1.3, with the function of release 1.3.1. The `TAG_ERR` clear of
release 1.3.1 is folded into `rtl/` and `tb/` (commit 471d92a), and the flow
times `clk` at 800.0 ps from synthesis on (commit ed071c4). No RTL changed
for the grade: synthesized for 800 ps, the RTL of release 1.3.1 meets it
([runs/grade-1.25-trial.rst](runs/grade-1.25-trial.rst)). The whole sign-off
run of `signoff/mfnr_g125.toml` with `--record` (signoff-1.4) ended in
`SIGNOFF PASS` at 800.0 ps, and the same routed layout under the locked
`signoff/mfnr.toml` at 888.8 ps (signoff-1.4-1125) ended in `SIGNOFF PASS`
too ([runs/signoff-1.4.rst](runs/signoff-1.4.rst)). The release
run, `make final backend-checks` and `make release` on a clean clone of
commit bdafa48 with build/ empty, rebuilt the same routed DEF and ended in
`SIGNOFF PASS` at the release bars under both configurations, 29 checks each
with record 17 of 17, and its hand-off read back 16 of 16
([runs/release-1.4.rst](runs/release-1.4.rst)). bdafa48 is the release
commit.
Figures of the release 1.4 columns come from signoff-1.4 and
signoff-1.4-1125, on the layout of commit ed071c4; the commits after it
change documents, run records, the release target, the rehearsal patch,
the unit bench of the APB registers, a listing option of the DRC
planning script and a comment in the shift-mode constraints only. Those of release 1.3.1 come from signoff-1.3.1.

| target | limit | release 1.3.1 (888.8 ps) | release 1.4 at 800.0 ps | release 1.4 at 888.8 ps | run (1.4) |
|---|---|---|---|---|---|
| die outline | at most 31,000 um2, the release 1.3 footprint | 30,521 um2, 190.944 x 159.84 um | 30,521 um2, unchanged | the same layout | signoff-1.4 (goal `die_area_um2`) |
| starting utilization, aspect | 53% +- 2, 1.2:1 | 53.5%, 1.20:1 | 54.1%, 1.20:1 | the same layout | own floorplan check |
| standard-cell area `cell_area_um2`, spares in it | at most 15,200 um2 (14,447 before) | 14,213, of it 282 spare | 14,373, of it 282 spare | the same layout | signoff-1.4 |
| standard-cell power, `power_mw` less `macro_power_mw` | at most 46.5 mW at 800.0 ps (39.9 mW at 888.8 ps before) | 38.94 mW | 44.36 mW | 40.08 mW | signoff-1.4, signoff-1.4-1125 |
| total power on the workload, macros | none | 92.19, 53.25 mW | 101.98, 57.62 mW | 93.34, 53.26 mW | signoff-1.4, signoff-1.4-1125 |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 800.0 ps (888.8 ps locked) | +30.7 ps at 888.8 ps | +27.5 ps | +116.3 ps | signoff-1.4, signoff-1.4-1125 |
| hold at every corner | met, 8 ps uncertainty | +6.5 ps at FF | +9.3 ps at FF, +16.7 at TT, +29.7 at SS | +9.3 ps at FF | signoff-1.4, signoff-1.4-1125 |
| scan shift mode, both clocks | 10 ns | +4,456.8 ps | +4,423.0 ps | +4,423.0 ps | signoff-1.4 |
| `pclk` | 100 MHz | 100 MHz | 100 MHz | 100 MHz | signoff-1.4 (clocks) |
| port budgets | s_axis 360 ps, m_axis 400 ps, APB 5 ns | met | met | met | signoff-1.4 (slack, constrained) |
| cycles per eight-frame tile | at most 1,152 | 796.7 | 796.7 | 796.7 | signoff-1.4 (bench, workload run) |
| 12.5-megapixel eight-frame burst | at most 200 ms | 149.0 ms | 134.1 ms | 149.0 ms | signoff-1.4 (goal `burst_ms`) |
| clock insertion delay, worst of SS, TT, FF and both modes | at most 350 ps | 318.5 ps; `pclk` 109.3 ps | 322.5 ps (SS); `pclk` 110.1 ps | the same tree | own script (`make check-clock-tree`) |
| clock skew, worst of SS, TT, FF and both modes | at most 80 ps | 47.3 ps; `pclk` 15.6 ps | 46.7 ps (SS); `pclk` 17.1 ps | the same tree | own script (`make check-clock-tree`) |
| clock-pin slew at TT | at most 60 ps | 39.4 ps | 35.3 ps | 35.3 ps | signoff-1.4 |
| SLVT share of cells | at most 32% | 8.21% | 12.99% | the same layout | own script (`make check-slvt`) |
| static IR drop | at most 3% a rail | 1.25% | 1.36% | 1.25% | signoff-1.4, signoff-1.4-1125 |
| signal layers | M1 to M7, power M8 and M9 | held | held | held | signoff-1.4 (routing) |
| pin order, LEF | every port at its place in `flow/pin_order.txt`; LEF as release 1.3's | 209 of 209; LEF equal | 209 of 209; hand-off LEF equal to release 1.3's byte for byte | the same layout | own floorplan check, `make handoff` |
| sliced registers on the routed database | in window and bit order, targets met | 26 of 26 | 26 of 26, worst +25.1 ps setup, +9.3 ps hold (flow's extraction) | | own scripts (`make slice-slack`) |
| spare cells | about 2%, every register within 25 um of a cluster with a free flop | 2,189 left, 28.7 um to a free flop | 63 clusters, 282.0 um2 (1.96%), all free, 23.0 um | the same layout | own floorplan check |
| metal-only rehearsal on the base layers | base layers, pins, pin order, outline and clock tree frozen | | 13 gates on 17 spares of 4 clusters, 102 edits; frozen 5 of 5 (0 cells changed, 54 nets rerouted), equivalence and RTL check pass, 28 checks passed with mutants and record not run | | eco-rehearsal-1.4 |
| scan chains | eight, shift through every chain | 8 chains pass | 8 chains pass (2,751 to 2,766 and 352 flops) | | own shift simulation (`make scan-shift-sim`) |
| control outputs after reset | none unknown | none unknown | none unknown, with held and unknown macro read data | | own four-state simulation |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | signoff-1.4 |
| mutants caught | 85% of all, 70% of control | 90%, 85% | 90%, 85% | 90%, 85% | signoff-1.4, signoff-1.4-1125 |
| structure, equivalence, RTL check, gate-level simulation | pass | pass | pass | pass | signoff-1.4 |
| LVS | clean | every item passes | every item passes | every item passes | signoff-1.4 |
| DRC | judged in draws across the die | default draw and four seeds on the rerouted wires; 64 windows never judged | 0 markers in the default draw and nine seeded draws, 251 of 320 windows judged; 69 never judged, listed | the default draw, 0 markers | signoff-1.4, drc-draws-1.4 |
| cells at synthesis | ceiling 100,000 | 72,363 | 74,214 | 74,214 | signoff-1.4 (size) |

Figures come from the run named in the last column (see
[runs/runs.csv](runs/runs.csv)). Paths that touch the SRAM macros, and macro
power and drop, rest on typical-only views and are estimates. The five worst
setup and hold paths are in
[runs/excerpts/signoff-1.4-paths.txt](runs/excerpts/signoff-1.4-paths.txt)
(800.0 ps) and
[runs/excerpts/signoff-1.4-1125-paths.txt](runs/excerpts/signoff-1.4-1125-paths.txt)
(888.8 ps). The worst setup path at 800.0 ps runs from pipe A lane 1's
reorder output into the split's output word (+27.5 ps, 22 stages); the worst
hold paths at FF are scan links between flops of one bank (+9.3 to +9.7 ps).

Release 1.3 against release 1.4, at the same stages of the flow (the flow's
own timing, setup at SS and hold at FF, each at its own period; wire length
from the router):

| figure | release 1.3 at 888.8 ps | release 1.4 at 800.0 ps |
|---|---|---|
| setup after placement (ideal clocks) | +30.6 ps | +22.5 ps (-8.4 ps with the netlist of 888.8 ps) |
| clock tree: setup, hold, SLVT share | +20.6, +10.0 ps, 10.9% | +24.1, +10.0 ps, 18.2% |
| global route after repair: setup, hold, gcell edges over the adjusted capacity, overflow | +25.5, +10.0 ps, 40, 0 | +20.7, +10.2 ps, 67, 0 |
| detailed route: setup, hold, violations, wire length | +30.3, +6.3 ps, 0, 691,729 um | +29.8, +9.0 ps, 0, 687,765 um |
| after leakage recovery: setup, hold, SLVT share | +25.1, +6.3 ps, 8.3% | +25.1, +9.2 ps, 13.1% |
| congestion map: mean usage outside macros, gcells over 80% and 90% | 62.4%, 12,558, 1,703 | 62.3%, 10,434, 1,384 |
| standard-cell power, total power (sign-off) | 38.94, 92.18 mW | 44.36, 101.98 mW |

The congestion maps of the two clock tree stages' global routes (`make
congestion-map`: usage against capacity per gcell, blocked tracks counted as
used, macros outlined), the spare clusters (orange) on the routed layout of
signoff-1.4 (`make picture-spares`), and its routed signal layers:

![congestion, release 1.3](doc/congestion_1.3.png)
![congestion, release 1.4](doc/congestion_1.4.png)

![spare cells](doc/layout_spares.png)

![routed signal layers](doc/layout_route.png)

Power on the workload by unit (`make unit-power` on the routed database of
release 1.3, signoff-full8, and of signoff-1.4; release 1.3.1's
standard cells are release 1.3's). A unit's power leaves out its flops'
clock pins, which the last two columns give and the row of flip-flop clock
pins sums into the clock network. The tables of every release are in
[runs/](runs/) (`unit-power-*.tsv`) and release 1.4's in full in
[doc/unit_power.rst](doc/unit_power.rst).

| unit | cells 1.4 | power 1.3 at 888.8 ps (mW) | power 1.4 at 800.0 ps (mW) | clock pins 1.3 (mW) | clock pins 1.4 (mW) |
|---|---|---|---|---|---|
| input stream | 1,102 | 0.127 | 0.141 | 0.087 | 0.097 |
| window | 6,994 | 1.806 | 1.979 | 0.575 | 0.637 |
| FFT pipe A | 14,790 | 4.434 | 5.116 | 1.940 | 2.143 |
| pipe A block tags | 265 | 0.009 | 0.010 | 0.078 | 0.086 |
| split (pipe A forward output) | 1,045 | 0.289 | 0.325 | 0.097 | 0.107 |
| transpose control | 4,447 | 1.125 | 1.230 | 0.599 | 0.660 |
| FFT pipe B | 14,847 | 5.560 | 6.329 | 1.964 | 2.170 |
| pipe B block tags | 353 | 0.017 | 0.022 | 0.101 | 0.111 |
| merge | 14,955 | 5.173 | 5.797 | 2.838 | 3.139 |
| accumulators | 8,295 | 2.105 | 2.326 | 1.709 | 1.894 |
| sequencer | 574 | 0.031 | 0.035 | 0.109 | 0.121 |
| row pack (pipe B inverse output) | 512 | 0.074 | 0.075 | 0.029 | 0.032 |
| overlap-add | 9,415 | 0.242 | 0.275 | 0.062 | 0.068 |
| output stream | 324 | 0.005 | 0.005 | 0.002 | 0.003 |
| APB registers and crossing | 1,357 | 0.003 | 0.003 | 0.028 | 0.033 |
| reset synchronizers | 10 | 0.000 | 0.000 | 0.003 | 0.003 |
| scan outputs | 26 | 0.000 | 0.000 | | |
| cells that reach no unit | 0 | 0.000 | 0.000 | | |
| standard cells in the units | 79,311 | 21.001 | 23.668 | | |
| clock tree buffers and inverters | 1,643 | 6.877 | 8.535 | | |
| clock gates (ICG) | 790 | 0.829 | 0.846 | | |
| flip-flop clock pins | 19,675 | 10.222 | 11.305 | | |
| clock network | 2,433 | 17.928 | 20.686 | | |
| macros | 9 | 53.250 | 57.623 | | |
| spare cells | 2,205 | 0.006 | 0.006 | | |
| design total | 431,004 | 92.185 | 101.983 | | |

Worst slack of the paths that start or end at the registers of each slice
window, on the routed database of release 1.4 at 800.0 ps (func mode, the
flow's extraction; `make slice-slack`):

| window | registers | setup at SS (ps) | hold at FF (ps) |
|---|---|---|---|
| pipe_a_lane0_stage1 | 392 | 28.1 | 11.3 |
| pipe_a_lane0_stage2 | 201 | 25.6 | 13.0 |
| pipe_a_lane0_twiddle | 153 | 25.6 | 11.9 |
| pipe_a_lane0_stage3 | 123 | 25.7 | 11.3 |
| pipe_a_lane0_stage4 | 84 | 27.0 | 11.6 |
| pipe_a_lane0_reorder | 619 | 25.4 | 11.7 |
| pipe_a_lane1_stage1 | 392 | 26.1 | 11.6 |
| pipe_a_lane1_stage2 | 201 | 25.9 | 10.4 |
| pipe_a_lane1_twiddle | 153 | 25.9 | 13.9 |
| pipe_a_lane1_stage3 | 123 | 26.6 | 13.2 |
| pipe_a_lane1_stage4 | 84 | 34.3 | 13.2 |
| pipe_a_lane1_reorder | 619 | 25.7 | 11.5 |
| pipe_b_lane0_stage1 | 382 | 25.5 | 10.9 |
| pipe_b_lane0_stage2 | 196 | 25.2 | 11.2 |
| pipe_b_lane0_twiddle | 151 | 26.2 | 12.4 |
| pipe_b_lane0_stage3 | 120 | 26.2 | 11.7 |
| pipe_b_lane0_stage4 | 82 | 28.1 | 11.7 |
| pipe_b_lane0_reorder | 619 | 29.1 | 11.8 |
| pipe_b_lane1_stage1 | 382 | 26.8 | 10.9 |
| pipe_b_lane1_stage2 | 196 | 31.7 | 10.6 |
| pipe_b_lane1_twiddle | 151 | 25.2 | 9.3 |
| pipe_b_lane1_stage3 | 120 | 27.4 | 10.8 |
| pipe_b_lane1_stage4 | 82 | 27.4 | 10.9 |
| pipe_b_lane1_reorder | 619 | 33.1 | 10.9 |
| merge_lane0 | 1,319 | 25.1 | 10.1 |
| merge_lane1 | 1,319 | 25.8 | 10.5 |

## Releases

| release | commit | die | standard-cell area | standard-cell power | setup at SS | hold at FF | run |
|---|---|---|---|---|---|---|---|
| 1.4 | bdafa48 (layout of ed071c4, RTL 471d92a) | 30,521 um2 | 14,373 um2, 282 of it spares | 44.36 mW at 800.0 ps, 40.08 mW at 888.8 ps | +27.5 ps at 800.0 ps, +116.3 ps at 888.8 ps | +9.3 ps | release-1.4, signoff-1.4, signoff-1.4-1125 |
| 1.3.1 | 5012971 (base 1c32650, RTL ec093cc with eco/tag_err_w1c) | 30,521 um2 | 14,213 um2, the cells of 1.3 | 38.9 mW | +30.7 ps | +6.5 ps | release-1.3.1, signoff-1.3.1 |
| 1.3 | 1c32650 (RTL ec093cc) | 30,521 um2 | 14,213 um2, 282 of it spares | 38.9 mW | +30.7 ps | +6.5 ps | release-1.3, signoff-full8 |
| 1.2 | 27afe37 (RTL 46abc6b) | 34,794 um2 | 14,233 um2, 282 of it spares | 39.1 mW | +23.6 ps | +8.7 ps | release-1.2, signoff-full7 |
| 1.1 | 3d59345 (RTL 46abc6b) | 34,794 um2 | 13,978 um2 | 39.4 mW | +32.1 ps | +7.1 ps | release-1.1, signoff-full6 |
| 1.0 | 577e788 (RTL 05a0399) | 34,794 um2 | 16,052 um2 | 49.9 mW | +46.2 ps | +8.6 ps | release-1.0 |

Each release was built from its commit by its release run on a clean
checkout with build/ empty: `make final backend-checks` and `make release`
for releases 1.0 to 1.3 and 1.4, and `make release` for release 1.3.1, which
rebuilds the base of release 1.3 and applies the ECO. Each commit carries
the locked limits of its own release, so releases 1.0 to 1.2 are judged
against their own outline goal of 34,795 um2. A release is rebuilt from a
worktree of its commit, for example
`git worktree add ../mfnr-1.3.1 5012971 && cd ../mfnr-1.3.1 && make release`
for release 1.3.1 or `git worktree add ../mfnr-1.3 1c32650` and
`make final backend-checks release` for release 1.3; main builds release 1.4.

### Release 1.4

- What changed and why: a speed grade of the block for an ISP whose core
  clock runs at 1.25 GHz. The function, streams, APB, pins and footprint are
  those of release 1.3.1; `clk` is 800.0 ps. One layout serves both grades:
  it is built for 800.0 ps and signed off there (`signoff/mfnr_g125.toml`)
  and, unchanged, at the locked 888.8 ps (`signoff/mfnr.toml`). The
  grade's limits file differs from the locked one in the `clk` period alone,
  which `make grade-limits` checks in the landing checks; the check was seen
  to refuse three bad copies. The specification (release 1.4) gives the
  targets, the latencies at both periods and the `TAG_ERR` bounds at 800 ps;
  review rows R-31 to R-42 came from a reading of the grade at its limits.
- Release 1.3.1 folded into the source (commit 471d92a): `rtl/` is release
  1.3's RTL with the `TAG_ERR` clear applied, `tb/mfnr_tb.sv` is the locked
  testbench of release 1.3.1, and the clear's crossing is declared by RTL
  names in `signoff/mfnr.common.toml`. The ECO machinery of that change
  (its patches, `eco-rtl`, `eco-synth`, `eco-base-check`) left main; the
  patches stay in the release 1.3.1 commit.
- RTL changes: none. The worst paths of signoff-1.3.1 were carry chains of
  full adders in the FFT butterflies and the window's selects, which
  synthesis had built as ripple chains for 888.8 ps. Synthesized for
  800.0 ps (the flow's clock from the first run), the same RTL builds wider
  carry networks for 1.1% more area at synthesis: placed at 800 ps, the
  888.8 ps netlist misses by 8.4 ps and the 800 ps netlist keeps +22.5 ps,
  and the routed layout +27.5 ps at sign-off
  ([runs/grade-1.25-trial.rst](runs/grade-1.25-trial.rst)). The RTL changes
  that the reading of the grade held in reserve (R-31: the core-side gate
  enable through `cfg_take`; R-32: the butterfly's rounding) were not needed.
- Flow changes: the SDC sets `clk` to 800.0 ps unless `MFNR_CLK_PERIOD`
  names another, and `signoff/mfnr.toml` sets 888.8 in its mode. The
  floorplan keeps release 1.3's outline while the start lies within 53% +-
  2 (54.12% for this netlist) and stops outside it. Nothing else changed:
  placement, clock tree, repair margins, leakage recovery and routing
  settings are release 1.3's.
- Figures against release 1.3.1: the status table above. Setup +27.5 ps at
  800.0 ps against +30.7 ps at 888.8 ps, hold +9.3 ps against +6.5 ps,
  standard-cell power 44.36 mW at 800.0 ps (46.5 mW target), cell area
  14,373 um2 (+160 um2), SLVT 12.99% (8.21%).
- Hand-off: `make handoff` writes the views of the grade (GDS, LEF, netlist,
  SPEF, Liberty at SS and FF, the SDC of both modes at 800.0 ps, the pin
  order and the manifest), and the read-back passes 16 of 16 rows. The LEF
  equals release 1.3's byte for byte, so footprint, pins and obstructions
  are unchanged ([doc/integration.rst](doc/integration.rst)).
- Metal-only rehearsal on the release 1.4 base layers: 13 gates on 17 spares
  of four clusters ([runs/eco-rehearsal.rst](runs/eco-rehearsal.rst)).
  The patched layout passed every check of `signoff/mfnr_eco.toml` but
  `mutants` and `record`, which were left out of the run (28 passed, frozen
  5 of 5 with 0 cells changed); the mutant check judges the unchanged RTL,
  which signoff-1.4 passed.

Open in this release:

- The standard cells draw 40.08 mW at 888.8 ps, 0.18 mW over the 39.9 mW
  that releases 1.1 to 1.3.1 kept at that period; the grade's own target is
  46.5 mW at 800.0 ps, which it meets with 44.36 mW. The faster netlist and
  its SLVT share (12.99% against 8.21%) cost the difference.
- DRC: ten draws judged 251 of the die's 320 windows with no marker; 69 were
  never judged, 53 of them in the macro rows and the eastern columns
  ([runs/drc-draws-1.4.rst](runs/drc-draws-1.4.rst) lists them all). The
  layout is new, so no window judged on release 1.3 or 1.3.1 counts.
- Two gates of the rehearsal's output stream group were left out: they end a
  path from `m_axis_tready` with 71 ps of setup, and reaching a spare cluster
  10 um away cost 78 ps in a trial (-6.7 ps). A metal-only change of the
  output stream's beat count would need a stronger spare or a cluster closer
  to it.
- The mutant check's draw holds no mutant in the lines of the `TAG_ERR`
  clear, which `make tag-clear-mutants` covers: run on `rtl/` after the
  fold, 31 of 31 caught and 3 listed as equivalent (27 minutes at six
  jobs).
- Left from earlier releases: the mutant check's verdict depends on load
  (known weaknesses), the next state of 1,016 product registers rests on the
  RTL check's random runs (`make product-proof`, which proved 645 compare
  points on release 1.3, was not run on the release 1.4 netlist), the 26 constant bits of pipe B's reorder map stay, and macro
  figures are typical-only estimates. The reading of the grade (R-41) found
  no failure rate or placement rule for the synchronizers at the shorter
  period, and no test covers it.

### Release 1.3.1

- What changed and why: `STATUS.TAG_ERR` is write-1-to-clear, so that
  firmware can clear it between strips without a core reset in the middle of
  a burst. A write of 1 to bit 8 clears it, 0 leaves it, the core reset still
  clears it, and a rule broken at the clearing edge or later sets it again.
  The clear takes effect at the third or fourth `clk` edge after the write
  completes, and a read 5 `clk` plus 3 `pclk` periods later reads 0 (4
  `pclk` cycles at the specified clocks). The specification (release 1.3.1)
  and the interface give every case; review rows R-20 to R-30 came from a
  reading of the change at its limits before the RTL.
- Base and patch: the base is release 1.3 (commit 1c32650, RTL ec093cc),
  which `make` rebuilds from the unchanged `rtl/`, `tb/` and flow; `make
  eco-base-check` holds its routed DEF to the SHA-256 of the release 1.3
  run's. The change was `eco/tag_err_w1c` of commit 5012971: `rtl.patch` (the
  RTL change alone), `tb.patch` (the testbench change), `metal.patch` (120
  edits on the routed database) and `signoff.patch` (the crossing for an
  all-layer build). The RTL adds `tag_clear_req` on `pclk`, a two-stage
  synchronizer and an edge detector on `clk`, makes `tag_err_reg` a copy of
  `tag_err_q`, clears `tag_err_q` on the pulse, and adds a term to each of
  two clock gate enables.
- Testbench lines changed against release 1.3 (`tb/mfnr_tb.sv`, line
  numbers of release 1.3; `tb.patch` gives every hunk):
  - lines 786 to 788 of `test_malformed`, a write of ones to `STATUS` and
    the assertion that it leaves `TAG_ERR`, are replaced by the new rule,
    because that rule is the change;
  - the clock generators (lines 50 to 76) gain a `clk` pause and a `pclk`
    phase shift, the input driver (333 to 379) can mark a beat with a
    reserved bit and records the edge at which it is taken, and the APB
    master (483 to 563) records each write's completing edge and gains a
    master that holds its access through `presetn`, so that the clear's
    window can be measured at the ports;
  - a new section of tasks after line 668 holds the checks of the clear, and
    `test_apb_traffic` (772), `test_malformed` (781 to 803), `test_core_reset`
    (846 to 854) and `test_apb_reset` (901) call them.
  The twelve runs and every other check stay. On the release 1.3 RTL the new
  checks fail (the test plan, clearing `TAG_ERR`).
- Spares used and left: 16 cells, in `spare00` (4 SDFHx1, 2 INVx1, 2 INVx2,
  2 NAND2, 1 NOR2, 1 XNOR2, 1 BUFx4) and `spare27` (1 INVx1, 1 NAND2, 1
  NOR2); 2,189 spares stay unused in 63 clusters, 61 of them untouched.
  Nets rerouted: 19 wired nets and 16 new ones; cells changed: 0. One
  inverter that fed the old hold of `tag_err_reg` is cut off with its input
  tied low and its output open.
- Figures against release 1.3: the table above. Setup, hold, shift, area,
  insertion delay, skew, SLVT and the die are those of release 1.3; the
  worst hold through the patch is +15.4 ps (`make eco-paths`).
- Hand-off: `make eco-handoff` rebuilds the views from the ECO's database;
  the LEF equals release 1.3's byte for byte and the read-back passes 16 of
  16 rows ([doc/integration.rst](doc/integration.rst) gives what changed for
  the integrator).
- Where the change went: from release 1.4 on, the change is part of the
  source. Commit 471d92a applied `rtl.patch` to `rtl/` and `tb.patch` to
  `tb/mfnr_tb.sv` (which equals the locked testbench of release 1.3.1), and
  declared the crossing of `signoff.patch` by RTL names in
  `signoff/mfnr.common.toml`. The patches, `design_eco.json` and the ECO
  targets of the change stay in the release commit 5012971, from which
  release 1.3.1 is rebuilt. The record's count of 39 rerouted nets against
  the stage's 35 is traced in
  [runs/release-1.3.1.rst](runs/release-1.3.1.rst): the patch deleted one
  net, and the router moved three neighbours by a track.

Open in this release:

- Spare cluster `spare00` has no flop or inverter left, so the register
  farthest from a cluster with a free flop is 28.7 um away, over the 25 um
  of the spare grid; the next change at the south pins takes its flops from
  a neighbouring cluster.
- The request is not acknowledged, so a clear needs `pclk` at no more than
  half of `clk` and `clk` running; firmware that stops `clk` checks and
  clears again (review row R-26).
- The all-layer reference closes at +22.5 ps, with `s_axis_tvalid` into the
  core side's gate enable through `cfg_take` as its worst path, and ran the
  change's first testbench (its record).
- Left from release 1.3: the mutant check's verdict depends on load (known
  weaknesses), and its draw held no mutant of the change's lines, which the
  own check covers; 64 DRC windows of the die were never judged on either
  layout (66 on release 1.3, of which the ECO's draws judged two, and none
  holds a rerouted wire; [runs/eco-drc-1.3.1.rst](runs/eco-drc-1.3.1.rst));
  hold at FF stays +6.5 ps; 412 compare points of the RTL check rest on
  random cycles.

### Release 1.3

- RTL: commit ec093cc (release 1.2's 46abc6b with the input unit's clock gate
  enable, review row R-18). Release commit: 1c32650.
- Whole sign-off run with `--record`: signoff-full8
  ([runs/signoff-full8.rst](runs/signoff-full8.rst)). Release run: `make
  final backend-checks`, then `make release`, on a clean clone of 1c32650
  with build/ empty ([runs/release-1.3.rst](runs/release-1.3.rst)).
- Metal-only ECO rehearsal on the released layout:
  [runs/eco-rehearsal.rst](runs/eco-rehearsal.rst). DRC draws:
  [runs/drc-draws-1.3.rst](runs/drc-draws-1.3.rst).

Closed in this release:

- Outline: the floorplan stage derives the core from the netlist's area,
  the macros and the spare clusters at 53% and 1.2:1, 186.624 x 155.52 um in
  a die of 190.944 x 159.84 um (30,521 um2, goal at most 31,000), and stops
  when the plan is drawn for another outline. The floorplan check holds the
  start to 53% +- 2 on both sides again (53.5%; review row R-13).
- Floorplan re-planned from the data flow ([doc/floorplan.rst](doc/floorplan.rst)):
  macros moved with the pipe windows and the east edge, pipe windows 50 um
  tall and merge windows 40 um tall between the macro rows, pins on the same
  edges in the same order with new offsets (no APB pin under a macro any
  more), soft regions for the input unit and its clock gate at the west pins
  and for the APB registers at the south pins, spare grid 20.52 um (63
  clusters, 1.98% of the routed standard-cell area, every register within
  21.7 um).
- The worst path of release 1.2, `s_axis_tvalid` into the input unit's clock
  gate, fixed at its cause in the RTL (review row R-18); setup at SS is
  +30.7 ps against +23.6.
- Every target of releases 1.0, 1.1 and 1.2 met in the new outline (table
  above), with the hand-off views rebuilt and read back
  ([doc/integration.rst](doc/integration.rst) gives what changed for the
  integrator).
- Congestion maps of the clock tree stage (`make congestion-map`) for
  releases 1.2 and 1.3.
- Metal-only ECO stage qualified again on the new spare clusters: the
  rehearsal patch, regenerated for the renumbered netlist (review row R-19),
  re-implements the same 15 gates with 21 spares of clusters spare14 and
  spare35, and its whole sign-off ended in `SIGNOFF PASS` with the base
  layers, pins, pin order, outline and clock tree frozen
  ([runs/eco-rehearsal.rst](runs/eco-rehearsal.rst)).

Open in this release:

- Mutant check: its verdict still depends on the machine's load (known
  weaknesses); the item stays in signoff/pending with a 'tool:' reason.
- 1,057 compare points of the RTL check rest on random cycles. `make
  product-proof` on the release 1.3 netlist proved 645 of them (784
  flip-flops in 9 groups); the other 412 rest on the random runs and the
  sequential proof of `make equiv`.
- Hold at FF is +6.5 ps, against +8.7 in release 1.2.
- DRC: 66 of the 320 windows unjudged, mostly over the macro rows and the
  eastern columns ([runs/drc-draws-1.3.rst](runs/drc-draws-1.3.rst)).
- Wire length is 2.2% longer than in release 1.2 on a 12% smaller die, and
  40 gcell edges of the global routes exceed the adjusted capacity (18 in
  1.2), all with free tracks and no router violation.
- The 26 constant bits of pipe B's reorder map stay (review row R-8).

### Release 1.2

- RTL: commit 46abc6b, unchanged from release 1.1. Release commit: 27afe37.
- Whole sign-off run with `--record`: signoff-full7
  ([runs/signoff-full7.rst](runs/signoff-full7.rst)). Release run: `make
  final backend-checks`, then `make release`, on a clean clone of 27afe37
  with build/ empty ([runs/release-1.2.rst](runs/release-1.2.rst)).
- Metal-only ECO rehearsal on the released layout:
  [runs/eco-rehearsal.rst](runs/eco-rehearsal.rst).

Closed in this release:

- Spare cells: 63 clusters of 35 cells on a 21.6 um grid, 2,205 cells and
  282.0 um2 (1.98% of standard-cell area), every register within 20.3 um of
  a cluster, inputs tied through each cluster's own tie cells, outputs open,
  fixed before the design is legalized, spare flops off the clock tree
  ([doc/floorplan.rst](doc/floorplan.rst), spare cells). The spares count in
  every figure above; structure, equivalence, RTL and gate-level checks
  passed with them and need no entry.
- Metal-only ECO stage `make eco-metal PATCH=FILE` and its configuration
  `signoff/mfnr_eco.toml`, with `[frozen]` keeping base layers, pins, pin
  order, outline and clock tree (specification, release 1.2).
- Release run: `SIGNOFF PASS` at the release bars, 29 checks, record 17 of
  17, mutants 90%; hand-off read-back 16 of 16.
- Own stand-in for the mutant item: `make mutant-proof` proves the two
  equivalent merge clock-gate mutants with no CPU limit, in the landing
  checks (review row R-16).
- `make product-proof` proves 650 of the RTL check's 1,062 compare points
  left to random cycles (specification, register proof of the product
  stages).
- Metal-only ECO rehearsal: 15 gates of pipe B's reorder control and the
  output stream control re-implemented with 22 spare cells; the whole
  sign-off of the result ended in `SIGNOFF PASS` with the base layers
  frozen ([runs/eco-rehearsal.rst](runs/eco-rehearsal.rst)).
- Every target of releases 1.0 and 1.1 still met (table above).

Open in this release:

- Mutant check: the release run caught 90%, signoff-full7 83.3% beside
  other jobs; the item stays in signoff/pending with a 'tool:' reason
  (known weaknesses).
- 412 compare points of the RTL check (twiddle products, merge partial
  squares) rest on random cycles and the sequential proof of `make equiv`.
- DRC coverage: seven draws judged 259 of the 378 windows with no marker,
  fewer than the 279 of release 1.0's record (283 by the corrected map); 32
  of the 95 windows never judged on 1.0 are among them, and 119 stay
  unjudged, mostly in the macro rows and the two eastern columns
  ([runs/drc-draws-1.2.rst](runs/drc-draws-1.2.rst)).
- Setup margin at SS is +23.6 ps (release 1.1: +32.1); the worst path now
  runs from `s_axis_tvalid` into the input unit's clock gate enable, and the
  leakage recovery leaves 25 ps on the paths it touches in the flow's
  extraction.
- The 26 constant bits of pipe B's reorder map stay (review row R-8).

### Release 1.1

- RTL freeze: commit 46abc6b. Release commit: 3d59345.
- Whole sign-off run with `--record`: signoff-full6
  ([runs/signoff-full6.rst](runs/signoff-full6.rst)). Release run: `make
  final backend-checks`, then `make release`, on a clean clone of 3d59345
  with build/ empty ([runs/release-1.1.rst](runs/release-1.1.rst)), with the
  same layout and figures.

Closed in this release:

- Standard-cell area 13,978 um2 against the release target of at most 14,447
  (release 1.0: 16,052). Standard-cell power on the workload 39.4 mW against
  at most 39.9 (release 1.0: 49.9); total 92.7 mW, macros 53.3 mW.
- Bank clock gates: synthesis turns every enable shared by 16 bits or more
  into a clock gate, 774 gates for 11,605 registers (59%), with the test
  enable on `scan_en`; the flop clock pins and the clock network are the
  largest saving (specification, release 1.1).
- Registers without function removed (review row R-8), output FIFO cut from
  32 beats to 2 with the occupancy of every storage group measured (review
  row R-10), FFT delay lines of four places and more as rings of slots, and
  SLVT cells with slack moved to LVT after routing.
- Every target of release 1.0 still met on signoff-full6 and the project's
  own checks (table above); path excerpts and the routed-layer picture come
  with each whole run (review row R-11).

Open in this release:

- Starting utilization is 46.0%, not 53%: the outline of release 1.0 is kept,
  as the release requires, and the netlist is smaller (review row R-13).
- The 26 constant bits of pipe B's reorder map stay (review row R-8).
- Mutant check: the release run passed it (86.7%), but the landing check of
  the same RTL at two jobs left both equivalent merge clock-gate mutants
  undecided within the check's fixed CPU time (83.3%). The item stands in
  signoff/pending with a 'tool:' reason (known weaknesses below).
- Setup margin at SS is +32.1 ps against +46.2 in release 1.0, hold at FF
  +7.1 ps against +8.6; the leakage recovery leaves 25 ps on every path that
  it touches.

### Release 1.0

- Release commit: 577e788.
- Release run: `make final backend-checks`, then `make release` (the whole
  sign-off at the release bars, `make handoff`, `make handoff-readback`), on
  a clean clone of 577e788 with build/ empty
  ([runs/release-1.0.rst](runs/release-1.0.rst)). The release 1.0 column of
  the table above comes from this run.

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

The RTL of release 1.0 was frozen at commit 05a0399, with the outline of
203.904 x 170.64 um (34,794 um2) around a core of 199.584 x 166.32 um, which
53% starting utilization gives at 1.2:1 for the 93,314 cells of the first
synthesis and the nine macros. For release 1.1 the freeze was reopened for
power and area recovery, for changes whose reason is a row of the unit power
or area reports, and closed again at commit 46abc6b (registers without
function d589c1c, output FIFO e4a7ff2, delay line rings 46abc6b). The outline,
ports and pin order are those of release 1.0. The specification lists every
change after a freeze. Release 1.3 changed one RTL line group, the input
unit's clock gate enable, with the worst path of signoff-full7 as its reason
(commit ec093cc, review row R-18), and derives its outline from the
netlist; its ports are those of release 1.0, and only the pin offsets moved.
Release 1.3.1 left `rtl/` at ec093cc, so that make rebuilt the base, and
its functional change was a patch applied to a copy. Release 1.4 folds that
patch into `rtl/` (commit 471d92a) and changes no other line of RTL.

## Known weaknesses

- The design is about 72,000 cells at synthesis in releases 1.1 to 1.3.1
  and 74,214 in release 1.4 (93,000 in 1.0), not the 50,000 of the plan. The specification gives the
  cells, registers, area and power of every unit. One lane would give 62,483
  cells but misses the throughput bound ([runs/lanes-one.rst](runs/lanes-one.rst)).
- Rounding half up at every step gathers a positive bias into sample (0, 0)
  and row and column 0 of each tile (about +13.7 LSB at N = 1 on a smooth
  plane). This follows from the specified rounding.
- The mutant check decides the two equivalent clock-gate mutants of the merge
  (`mfnr_merge_gain.sv:66`, `mfnr_merge.sv:29`) only when its reachability
  proof ends within a fixed 22 s of CPU time, so its verdict on the same RTL
  changes with the machine's load: signoff-full7 and signoff-full8, beside
  other jobs, left both undecided (83.3%, bar 85%), while the release runs of
  1.2 and 1.3 decided them (90% and 86.7%), and so did signoff-1.4 and
  signoff-1.4-1125 (90%), run with nothing else beside their mutant check.
  The item stands in [tb/pending](tb/pending) with a 'tool:' reason for each
  configuration. `make mutant-proof` stands in for it: it proves with no CPU
  limit that neither mutant changes the merge's outputs from reset, and
  refutes a mutant of the same line that does; it runs in the landing checks
  (test plan, clock-gate mutants of the merge). The other survivors keep a
  unit's clock gate open, reload flags with the value they hold, or write
  dead words of the strip buffer, and change no port (test plan). The history
  of the verdict is in [runs/mutant-proof-time.rst](runs/mutant-proof-time.rst).
- The RTL check leaves product registers of the accumulators, merge,
  twiddles and window to random cycles: on release 1.4 it proves the next
  state of 18,659 of 19,675 registers and runs the other 1,016 through 64
  random runs of 20,000 cycles with no difference (signoff-1.4); on release
  1.3 it left 1,057 of 60,040 compare points (1,062 in release 1.2), because synthesis builds the products
  differently from the RTL. `make product-proof` proves 645 of them register
  by register on the release 1.3 netlist (650 of 1,062 on release 1.2's); it
  was not run on the release 1.4 netlist.
  The other 412, the twiddle products and the merge power stage's partial
  squares, are sums of two products that no proof we
  ran closed in 20 minutes, and rest on the random runs and on the
  sequential equivalence proof of `make equiv` (specification, register
  proof of the product stages).
- DRC judges a fifth of the die's windows a run (64 of 320). On release 1.4
  ten draws judged 251 windows with no marker, and 69 stay unjudged, most in
  the two northern and two southern rows of macros and the two eastern
  columns ([runs/drc-draws-1.4.rst](runs/drc-draws-1.4.rst)). On release 1.3
  ten draws judged 254 ([runs/drc-draws-1.3.rst](runs/drc-draws-1.3.rst)).
- The `TAG_ERR` clear request is not acknowledged, so it needs `pclk` at
  no more than half of `clk` and `clk` running when it is written (review
  rows R-26 and R-37).
- The standard cells of release 1.4 draw 40.08 mW at 888.8 ps, over the
  39.9 mW that earlier releases met at that period.
- Macro timing and power rest on typical-only views and are estimates.
- Of the 271 register bits without function found for release 1.1, the 26
  constant bits of pipe B's reorder map stay (review row R-8).
- The one-lane build keeps both split stages (about 420 cells) and was not
  taken through coverage, mutants, gate-level simulation or placement.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: arithmetic, tiling, memories, schedule, clocks and resets |
| [doc/interface.rst](doc/interface.rst) | ports, streams, registers, resets and ordering |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units and their interfaces |
| [doc/floorplan.rst](doc/floorplan.rst) | outline derived from the netlist, macro and pin placement, unit regions, power grid, slice windows, spare cells |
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
| `make signoff` | the whole sign-off run of the 1.25 GHz grade (`signoff/mfnr_g125.toml`) and the project's own post-layout checks (floorplan and pins on the routed DEF, clock tree, SLVT share, slice slack, scan shift, four-state simulation with both macro model sets); each check reruns only when what it reads changed |
| `make signoff-1125` | the whole sign-off run of the same layout under the locked limits at 888.8 ps (`signoff/mfnr.toml`) |
| `make release` | the release run of release 1.4: the whole sign-off runs of both grades at the release bars, then `make handoff` and `make handoff-readback` |
| `make grade-limits` | compares the grade's limits with the locked ones (only the `clk` period may differ) and refuses three bad copies |
| `make eco-checks`, `make eco-paths` | the own post-layout checks on a metal-only ECO's layout, and the worst setup and hold through every pin that its patch connects |
| `make eco-views`, `make eco-handoff` | the ECO's views (LEF held equal to the base's) and its hand-off folder with read-back |
| `make tag-clear-mutants` | builds and runs 34 mutants of the `TAG_ERR` clear's own lines in `rtl/` (about 25 minutes at seven jobs) |
| `make handoff`, `make handoff-readback` | the hand-off folder (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order, manifest) and its read-back against the flat layout |
| `make bench-unknown-read` | the twelve testbench runs with macro read data unknown after a cycle without a read |
| `make unit-breakdown` | cells, registers and area of every unit of the synthesized netlist |
| `make synth-lanes1`, `make bench-lanes1` | synthesis and the testbench runs of the one-lane build |
| `make eco-metal PATCH=FILE` | the metal-only ECO stage on the release's routed database, into build/eco_metal (the rehearsal patch `eco/rehearsal.patch` by default); `signoff run signoff/mfnr_eco.toml` judges it with the base layers frozen (edits: `create_net`, `disconnect`, `connect`, `delete_net`) |
| `make picture-spares` | the routed placement with the spare clusters in their own colour |
| `make congestion-map` | the global routes' usage per gcell of a clock tree stage's DEF (`CONGESTION_DEF`), as a picture and a few figures |
| `make mutant-proof` | proves the two equivalent clock-gate mutants of the merge and refutes a mutant of the same line that changes an output (under a minute) |
| `make product-proof` | proves the product registers of the final netlist equal to the RTL, register by register (about 15 minutes at two jobs) |

`.ci/run` runs the landing checks: vectors, model self-check, `make
grade-limits`, `make bench` at two jobs, `make mutant-proof`, the flow through global placement with its checks,
`make unit` beside it, equivalence and the early sign-off run. After a change that moves the sign-off figures,
`signoff run` of both configurations with `--record` renews [runs/signoff.csv](runs/signoff.csv).
