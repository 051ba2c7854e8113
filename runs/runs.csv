run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,note
p01,floorplan,,,,,,,"power grid above M6: M8 straps in the M6 gaps, both nets connected"
p02,synth,-21.0,,,,,17410,"trial synthesis: 95,593 cells, 21,320 registers; core sized from it"
p03,place,-14.4,-48.7,4.8,,,19618,"first placement of the full design; area from the 59.1% that legalization reports"
p04,place,2.6,0.0,13.7,,,,"scan_en and scan_mode buffered in placement"
p05,place,,,,,,,"early sign-off: uncommented case analysis, false paths on unstitched scan ports, drivers"
p06,place,,,,,,,"early sign-off: drivers on stream and APB ports alone"
p07,place,,,,,,,"early sign-off passed with driver entries for the clock and reset ports"
p08,place,39.6,0.0,2.4,0.0989,,19348,"current placement, 102,011 instances, 58.3% placed utilization"
p09,place,,,,,,,"early sign-off after holding both resets inactive in the shift mode: partial pass with the port entries"
clock-tree-trunk,cts,,,-488.0,,,,"tree built on listed nets, SRAM clocks 826 ps late; replaced"
clock-tree-trunk,cts,25.7,0.0,10.0,,,19781,"trunk kept, one balanced tree; setup at SS, hold at FF, func mode"
route-sram-pin-access,route,29.1,0.0,4.6,0,597,19954,"SRAM pins on M5 tracks, no blockage"
route-sram-pin-access,route,15.4,0.0,6.7,0,4,19954,"M5 blockage over the SRAM pin columns"
route-sram-pin-access,route,15.6,0.0,6.7,0,0,19954,"M5 and V4 blockages"
backend-first-pass,final,15.6,0.0,6.7,0,0,19976,"func mode; shift setup -238.8 ps on rst_n to handshake outputs"
backend-second-pass,cts,27.2,0.0,10.0,,,19692,"shift resets held by case analysis; port buffers at stitching"
backend-second-pass,route,40.1,0.0,8.6,0,0,19804,"no repair needed on the routed design"
backend-second-pass,final,40.1,0.0,8.6,0,0,19804,"clock 295.5 ps insertion, 37.1 ps skew at SS; SLVT 6.73%"
backend-second-pass,final,34.8,0.0,8.6,0,0,19773,"third pass: scan outputs buffered at stitching; SLVT 8.25%"
signoff-full1,signoff,47.0,0.0,8.5,0,251026,16061,"first whole sign-off run, both modes, three corners; layout older than the RTL it was judged against"
signoff-full2,signoff,35.6,0.0,6.9,0,257384,16069,"whole sign-off run of commit ae623b3 rebuilt from a clean checkout; 25 checks pass, drc and lvs judged a mismatched GDS"
gds-merge-cell-lefs,final,39.9,0.0,6.6,0,0,19815,"placement of 102,501 instances; clock 298.2 ps, 40.8 ps skew at SS; SLVT 10.40%; GDS matches the database"
decks-rerun,decks,,,,,319,,"LVS passes every item on the stream written with every LEF; DRC 319 markers, all in the power grid"
lanes-one,synth,,,,,,12623,"LANES = 1: 62,483 cells, 14,913 registers; LANES = 2 netlist unchanged (92,921 cells); tile_cycles 1,313.6 at one lane"
power-grid-m7,final,30.9,0.0,8.7,0,0,19801,"M7 mesh joins M6 to M8; no DRC marker on the grid; flow's own final report"
signoff-full3,signoff,40.5,0.0,7.9,0,0,16058,"whole run of 4945728 rebuilt clean; every design check passes; drc, sdc and record failed only on stale pending rows"
signoff-full4,signoff,40.5,0.0,7.9,0,0,16058,"whole run of e484a4b rebuilt clean: SIGNOFF PASS, 28 checks; record written"
mutants-j4a,mutants,,,,,,,"mutant check at 4 jobs alone: 90% of all, 85% of control; both merge gate mutants proved"
mutants-j4-p1,mutants,,,,,,,"as mutants-j4a with patience = 1: same CPU limits (20 s, 23 s), 90% of all"
mutants-j2,mutants,,,,,,,"mutant check at 2 jobs alone: 86.7% of all; mfnr_merge.sv:29 left undecided"
mutants-j4b,mutants,,,,,,,"mutant check at 4 jobs alone: 90% of all; reachability proof 4.8 s of CPU time"
landing-0db0a9f,ci,,,,,,,"landing checks on a clean clone: 9 of 9 steps in 17.1 min; mutants 90% of all at 4 jobs"
unknown-read,bench,,,,,,,"twelve testbench runs with read data unknown after a cycle without a read: 12 of 12 pass; four-state simulation passes"
handoff-readback,views,,,,,,,"LEF matches the routed DEF; 11 of 16 port rows within 5 ps, 3 explained by clock path credit, 2 output rows 0.3 ps over after it (model pessimistic)"
drc-draws,drc,,,,,0,,"two DRC draws (default and seed 1) on the pin-order layout: 130 of 378 windows judged, 0 markers"
signoff-full5,signoff,46.2,0.0,8.6,0,0,16052,"whole run of 38c2ce9 rebuilt clean, pins from the pin order file: SIGNOFF PASS, 28 checks, outline goal met; record written"
handoff-readback-2,views,,,,,,,"read-back at 1d929c1 with the flat side on the hand-off SDC: 16 of 16 port rows pass, inputs within 0.5 ps, outputs pessimistic by the clock path credit"
drc-draws-10,drc,,,,,0,,"ten DRC draws (default, seeds 1 to 9) on the pin-order layout: 279 of 378 windows judged at least once, 0 markers"
release-1.0,signoff,46.2,0.0,8.6,0,0,16052,"release run of 577e788 on a clean clone: make final backend-checks, make release; SIGNOFF PASS at the release bars, 29 checks; hand-off built, read-back 16 of 16"
landing-ac0544b,ci,,,,,,,"landing checks on a clean clone: 8 of 9 steps in 18.4 min; mutants 83.3% of all at 4 jobs, both merge gate mutants undecided"
landing-df8a953,ci,,,,,,,"landing checks on a clean clone: 9 of 9 steps in 29.4 min; mutants 90% of all at 2 jobs, both merge gate mutants set aside"
landing-8c43eff,ci,,,,,,,"landing checks on a clean clone with CI set and read-only locked files: 9 of 9 steps in 27.6 min; mutants 90% of all at 2 jobs"
signoff-full6,signoff,32.1,0.0,7.1,0,0,13978,"release 1.1 RTL (46abc6b) from synthesis with build/ empty, --record -j 8: SIGNOFF PASS, 28 checks; 92.66 mW (39.38 mW standard cells), mutants 86.7%"
release-1.1,signoff,32.1,0.0,7.1,0,0,13978,"release run of 3d59345 on a clean clone: make final backend-checks, make release; SIGNOFF PASS at the release bars, 29 checks, record 17 of 17; hand-off built, read-back 16 of 16; routed DEF equal to signoff-full6"
landing-27ed2d3,ci,,,,,,,"landing checks on a clean clone with CI set: 8 of 9 steps in 25.7 min; mutants 83.3% of all at 2 jobs on an idle machine, both merge gate mutants undecided"
landing-41fd308,ci,,,,,,,"landing checks on a clean clone with CI set: 9 of 9 steps in 24.6 min; mutants 86.7% of all at 2 jobs, one merge gate mutant set aside; the pending row for the mutant check went unused"
mutants-retry-1.2,signoff,,,,,,,"signoff run --only mutants -j 2 on the release 1.1 RTL under a load of about 15: 86.7% of all, 85% of control; one merge gate mutant set aside (signoff 1.6d)"
signoff-full7,signoff,23.6,0.0,8.7,0,0,14233,"spare cells (45c9828) on the release 1.1 RTL from synthesis with build/ empty, --record -j 8 beside other jobs: SIGNOFF OPEN, 27 passed, mutants 83.3% (pending tool item); 92.37 mW (39.08 mW standard cells), spares 282.0 um2"
eco-metal-1.2,eco,,,,0,0,,"make eco-metal PATCH=eco/rehearsal.patch on signoff-full7's layout: 126 edits on 37 cells, 50 nets rerouted, 0 router and antenna violations, 4.4 min beside other jobs"
product-proof-1.2,proof,,,,,,,"make product-proof on signoff-full7's final netlist: 784 flip-flops in 9 groups proved, 650 of the RTL check's 1,062 open points, 15 min at 2 jobs"
release-1.2,signoff,23.6,0.0,8.7,0,0,14233,"release run of 27afe37 on a clean clone: make final backend-checks, make release; SIGNOFF PASS at the release bars, 29 checks, record 17 of 17, mutants 90%; hand-off built, read-back 16 of 16; routed DEF equal to signoff-full7"
drc-draws-1.2,drc,,,,,0,,"signoff run --only drc on signoff-full7's layout: default draw and seeds 43 14 3 31 11 19, aimed by previews; 259 of 378 windows judged, no marker; 119 never drawn"
eco-rehearsal-1,signoff,25.5,0.0,8.7,0,0,14233,"signoff run signoff/mfnr_eco.toml -j 8 on the metal-only rehearsal: 29 checks passed (frozen 5 of 5, 0 cells changed, 58 nets rerouted), record failed: no mfnr_eco row in runs/signoff.csv"
eco-rehearsal-2,signoff,25.5,0.0,8.7,0,0,14233,"signoff run signoff/mfnr_eco.toml -j 8 --record on the metal-only rehearsal: SIGNOFF PASS, 29 checks, frozen 5 of 5 (0 cells changed, 58 nets rerouted), mutants 90%; mfnr_eco rows written to runs/signoff.csv"
signoff-full8,signoff,30.7,0.0,6.5,0,0,14213,"signoff run --record -j 8 on the release 1.3 outline (commit cca71bf, RTL ec093cc), built from synthesis: 27 checks passed, open only on mutants (83.3%, tool: row), die 30,520 um2, IR 1.25%"
release-1.3,signoff,30.7,0.0,6.5,0,0,14213,"release run of 1c32650 on a clean clone: make final backend-checks, make release; SIGNOFF PASS at the release bars, 29 checks, record 17 of 17, mutants 86.7%; hand-off built, read-back 16 of 16; routed DEF equal to signoff-full8"
eco-metal-1.3,eco,,,,,0,,"make eco-metal PATCH=eco/rehearsal.patch on signoff-full8's layout: 122 edits on 36 cells and 56 nets, 50 nets rerouted, 0 router violations, 2.5 min"
eco-rehearsal-3,signoff,30.7,0.0,6.5,0,0,14213,"signoff run signoff/mfnr_eco.toml -j 8 --record on the metal-only rehearsal over signoff-full8's layout (release 1.3): SIGNOFF PASS, 29 checks, frozen 5 of 5 (0 cells changed, 56 nets rerouted), mutants 90%; mfnr_eco rows written to runs/signoff.csv"
product-proof-1.3,proof,,,,,,,"make product-proof on signoff-full8's final netlist: 784 flip-flops in 9 groups proved, 645 of the RTL check's 1,057 open points, 9 min at 4 jobs beside DRC draws"
drc-draws-1.3,drc,,,,,0,,"signoff run --only drc on release 1.3's layout: default draw and seeds 4 40 29 33 30 2 19 14 21, aimed by previews; 254 of 320 windows judged, no marker; 66 unjudged"
eco-metal-1.3.1,eco,,,15.4,,0,,"make eco-metal PATCH=eco/tag_err_w1c/metal.patch on release 1.3's layout: STATUS.TAG_ERR write-1-to-clear, 120 edits on 23 cells and 36 nets, 16 spares of spare00 and spare27, 19 wired nets rerouted, 0 router violations, 1.5 min; worst hold through the patch +15.4 ps (make eco-paths)"
reference-1.3.1,signoff,22.5,0.0,8.6,0,0,14215,"the release 1.3.1 RTL through make final and signoff/mfnr.toml --record in a clone with the change's patches: SIGNOFF PASS, 28 checks, mutants 90%; worst path s_axis_tvalid into the core side's gate enable"
signoff-1.3.1,signoff,30.7,0.0,6.5,0,0,14213,"signoff run signoff/mfnr_eco.toml --record on the release 1.3.1 patch (layout and testbench of 0b4ef3c): SIGNOFF PASS, 29 checks, frozen 6 of 6 with 4 new sinks excepted, mutants 90%, coverage 100/100; mfnr_eco rows written to runs/signoff.csv"
eco-drc-1.3.1,drc,,,,,0,,"signoff run signoff/mfnr_eco.toml --only drc --seed 36, 31, 8, 9 on the release 1.3.1 GDS, with signoff-1.3.1's default draw: all 21 windows that hold a rerouted wire judged, 187 of 320 in all, no marker"
release-1.3.1,signoff,30.7,0.0,6.5,0,0,14213,"make release on a clean clone of 037bc54 with build/ empty: base DEF equal to release 1.3's, ECO applied and checked, signoff run signoff/mfnr_eco.toml --release SIGNOFF PASS, 30 checks, record 17 of 17, mutants 90%; hand-off rerun at 5012971 after a make rule fix: LEF equal to 1.3's, read-back 16 of 16; 67 min"
grade-trial-888,place,-8.4,-12.1,-6.7,,,,"release 1.3.1 RTL synthesized at 888.8 ps, placed and timed at 800.0 ps (ideal clocks): worst path merge divider into the gain product"
grade-trial-800,place,22.5,0.0,-7.5,,,,"release 1.3.1 RTL synthesized, placed and timed at 800.0 ps (commit ed071c4): 74,223 cells at synthesis, start 54.12% in the release 1.3 outline"
grade-trial-800,route,29.8,0.0,9.0,0,0,,"the same build routed: 0 violations, 687,765 um; after leakage recovery +25.1 ps setup, +9.2 ps hold, SLVT 13.1%"
signoff-1.4,signoff,27.5,0.0,9.3,0,0,14373,"signoff run signoff/mfnr_g125.toml --record on the layout of ed071c4 (clk 800.0 ps): SIGNOFF PASS, 28 checks, mutants 90%, coverage 100/100, standard-cell power 44.36 mW; mfnr_g125 rows written to runs/signoff.csv"
signoff-1.4-1125,signoff,116.3,0.0,9.3,0,0,14373,"signoff run signoff/mfnr.toml --record on the layout of signoff-1.4 (ed071c4) at the locked 888.8 ps: SIGNOFF PASS, 28 checks, mutants 90%, standard-cell power 40.08 mW; mfnr rows of runs/signoff.csv renewed"
eco-rehearsal-1.4,signoff,27.5,0.0,9.3,0,0,14373,"make eco-metal with eco/rehearsal.patch (13 gates, 17 spares, 102 edits, 50 nets rerouted by the stage) on the layout of ed071c4, then signoff run signoff/mfnr_eco.toml --only every check but mutants and record: SIGNOFF PARTIAL, 28 passed, frozen 5 of 5 with 54 nets rerouted, 47.1 min beside DRC draws"
release-1.4,signoff,27.5,0.0,9.3,0,0,14373,"make final backend-checks then make release on a clean clone of bdafa48 with build/ empty: routed DEF equal to signoff-1.4's; signoff/mfnr_g125.toml --release and signoff/mfnr.toml --release both SIGNOFF PASS, 29 checks, record 17 of 17; hand-off read-back 16 of 16, LEF equal to release 1.3's; 18.9 + 76.0 min"
tag-clear-mutants-1.4,mutants,,,,,,,"make tag-clear-mutants on rtl/ after the fold of release 1.3.1 (commit 471d92a): 31 of 31 caught, 3 listed as equivalent, MUTANTS PASS, 1609 s at six jobs"
drc-draws-1.4,drc,,,,,0,,"signoff run signoff/mfnr_g125.toml --only drc --seed 4, 40, 29, 33, 30, 2, 19, 14, 21 on the release 1.4 GDS, with signoff-1.4's default draw: 251 of 320 windows judged, no marker, 69 never judged"
