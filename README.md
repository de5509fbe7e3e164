# Matlockite-RDO

`rdo_estimator` is the transform-domain rate-distortion cost estimator of an HEVC/VVC encoder pipe. It takes candidate transform units (4x4 to 32x32, signed 16-bit coefficients) on a 128-bit AXI4-Stream port, quantizes them in eight parallel lanes, sums distortion and rate, and returns one 128-bit cost result per candidate, flagging the cheapest of each block. It is one flat ASAP7 block of 267.30 x 135.00 um with eight `fakeram_256x64` SRAMs, a 1.0625 GHz core clock and a 531.25 MHz AXI4-Lite configuration clock, hardened with OpenROAD-flow-scripts synthesis and our own OpenROAD Tcl stages, and handed off as GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and a C model.

![routed layout of the release 1.2 database, run R23](runs/r23_routed.png)

## Releases

| release | build commit | records commit | state |
|---|---|---|---|
| 1.0 | 3b7c9d5 | f5b0a4e | Signed off only as run R14's staged build. A clean build fails `rebuilt` (R15). |
| 1.1 | **5b51c84** | **88663f8** | **Signed off** in R20. The release check R22 on another machine gave SIGNOFF PASS at 3a8625b. |
| 1.2 | **643e123** | **97ba7b4** | **Signed off** in R24. A metal-only change on the 1.1 layout that takes errored candidates out of the ranking: 17 spare cells connected, 58 nets rerouted, no cell added, removed, resized or moved. |

The history of each release and the build flow are in *Release notes of rdo_estimator*. Every run named R01 and on has a record beside the table of runs under `runs/`.

## Targets and results

Figures are from run R20, the release build of 5b51c84 from an empty folder and its `make signoff` at 5510a44, whose build inputs equal 5b51c84's, unless the row names another run. Run R22 gave the same sign-off figures at 3a8625b on another machine.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, pending list empty; `--release` on the same build: SIGNOFF PASS | R20, 5510a44 |
| core_clk period at SS with OCV, setup | 941 ps | +2.7 ps worst slack at SS (+190.5 ps at TT, +268.4 ps at FF); shift mode +4,291.7 ps at SS; extracted parasitics | R20, 5510a44 |
| hold at every corner, both modes | met | +6.0 ps worst at FF (+12.8 ps at TT, +23.4 ps at SS), the same in shift mode | R20, 5510a44 |
| slew and capacitance | Liberty limits | no pin over at SS, TT or FF in either mode | R20, 5510a44 |
| cycles per 32x32 candidate | at most 128 | 128 | sign-off bench, R20, 5510a44 |
| latency from last group read to result | at most 20 cycles | 17 | sign-off bench, R20, 5510a44 |
| bench runs against the C model, gate-level simulation | all pass | every run passes on the RTL, the synthesized and the final netlist | R20, 5510a44 |
| mutants caught | 26 of 30 and 14 of 20 | 100% and 100% caught | R20, 5510a44 |
| coverage | 90% lines and branches | 99.7% lines, 99.5% branches | R20, 5510a44 |
| equivalence (netlist against synthesis and against RTL) | proved | pass; 669 of 32,779 RTL compare points rest on random cycles | R20, 5510a44 |
| global route overflow | none | 0 on M1 to M7 | R20, 5b51c84 |
| detailed routing, DRC, LVS | clean | 0 router violations, 0 judged DRC violations (67,551 markers in 17 rules that stock blocks break, not judged; the deck ran on 76 of the die's 378 windows), LVS pass with the SRAMs as black boxes | R20, 5510a44 |
| static IR drop | 3% per rail | 0.87% (6.1 mV) on VDD, 0.81% on VSS, at 86.0 mW | R20, 5510a44 |
| SLVT share of the final netlist (own script) | at most 35% of cells | 0.30% (266 of 88,601 standard cells; decaps, fill and taps left out) | R20, 5510a44 |
| die area (goal) | at most 36,086 um2 | 36,085.5 um2, 267.30 x 135.00 um, core 265.14 x 132.57 um | R20, 5510a44 |
| utilization | 46% at floorplan | 46.0% at floorplan, 50.0% routed (logical cells and macros over the core, as `make check-final` counts them; decaps, taps and fill left out) | R02, R20, 5510a44 |
| placed cells | about 50,000 (plan) | 88,601 routed, of which 1,392 spare cells; decaps, fill and taps left out; 76,117 synthesized (R01: planned size corrected) | R20, 5510a44 |
| decaps (plan) | recorded | 50,812 cells, 208.2 pF at TT, on 73.0% of the free sites; droop estimate of one cycle 72 mV for the block, 155 mV over the lanes and the reduction tree | R20, 5510a44 |
| spare cells (plan, own check) | every site within 20 um of a group | 58 groups of 24 cells, farthest site 18.67 um from a group; every spare placed, tied and unused; 174 spare flops in the chains | R20, 5510a44 |
| repeatable build (own digests) | every stage equal | the release build from an empty folder equals the development build at every stage; three runs of placement and of clock tree repair equal, also under another allocator setting | R16, R18, R20, 5b51c84 |
| clock insertion and skew (own script, extracted) | recorded | core_clk 399.1 ps mean, 92.1 ps skew at SS (245.2 and 58.4 at FF); cfg_clk 397.9 and 67.5 ps at SS; SRAM clocks +39.7 ps off the register mean at SS | R20, 5510a44 |
| port registers and clock-pin slew (sign-off, TT) | 5% of the period, 60 ps | port skew 24.3 ps at TT and 33.1 ps at SS against 47.05 ps; clock-pin slew 41.4 ps | R20, 5510a44 |
| scan chains (own simulation on the final netlist) | 8, no clock mixing | chains 0, 1, 3, 4 of 1,495 and 2, 5 of 1,496 flops on core_clk, 842 and 843 on cfg_clk, 174 spare flops among them, 256 bits through each | R20, 5510a44 |
| CI time | 20 minutes (aim) | 12 min 53 s (773 s) for `.ci/run` of 643e123, with the 1.2 checks, in a fresh local clone with an empty HOME on an otherwise idle machine; 18 min 52 s (1,132 s) in the project's CI on the landing of 6fd9dd8; 28 min 56 s in a local clone beside two routing builds (R18) | local run of 643e123; CI of 6fd9dd8 |

Figures that rest on the SRAM's typical-only timing view are estimates: every arc through an SRAM, the SRAM input hold, power and drop. The droop figures are estimates of our own script, since no dynamic drop analysis runs here.

### Release 1.2

Figures are from run R24, `make signoff SIGNOFF_FLAGS=--record` at 643e123 in a clean checkout, on a 1.1 base built there from an empty folder, with `signoff run --release` of `signoff/rdo_estimator_eco1.toml` on the same build, unless the row names another run. Every limit of 1.1 holds for 1.2 as well, and rows that 1.2 does not change keep their 1.1 figures.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off verdict, 1.2 (`rdo_estimator_eco1`) | SIGNOFF PASS | **SIGNOFF PASS**, pending list empty; `--release` on the same build: **SIGNOFF PASS**, 32 passed | R24, 643e123 |
| sign-off verdict, 1.1 on the same build | SIGNOFF PASS | **SIGNOFF PASS** | R24, 643e123 |
| metal-only change (`frozen`, goals) | no cell added, removed, resized or moved; ports, clock tree, placement, base layers, pins, pin order, outline, V7 to M9 unchanged | 0 added, 0 removed, 0 resized, 0 moved, 58 nets rerouted, every frozen item passed | R24, 643e123 |
| setup at SS, hold at FF | met | +2.7 ps and +6.0 ps, the same worst paths as 1.1; the paths through the ranking signal keep +13.0 ps of setup at SS at the flow's extraction (R23) | R24, 643e123 |
| bench on the patched RTL, gate-level runs | all pass | 12 runs, every one on the RTL, the patched synthesis and the ECO's netlist; 128 cycles per 32x32 candidate, latency 17 | R24, 643e123 |
| mutants on the patched RTL, coverage | 26 of 30 and 14 of 20; 90% | 100% and 100% caught; 99.65% lines, 99.55% branches | R24, 643e123 |
| equivalence | proved | the ECO's netlist against the patched RTL's synthesis (76,783 cells), and against the patched RTL | R24, 643e123 |
| DRC, LVS, IR, power | as 1.1 | 0 judged DRC violations, LVS pass, 0.87% drop on VDD, 86.04 mW | R24, 643e123 |
| repeatable ECO (own digest) | equal | the release build's ECO database equals the development build's (`runs/release_1_2_digests.txt`) | R23, R24 |

## Open

The pending list is empty. These are limits of release 1.1, and misses of the project's own aims:

- Global placement still takes most of CI's time (18.4 minutes of 28 min 56 s in a local clone beside two builds, R18 at 473453a), because its first timing-driven pass removes and rebuilds the synthesis buffers on one core. Three quicker settings cost setup timing at placement and were not taken (R17, at 473453a). The project's CI passed in 1,132 s on the landing of 6fd9dd8, inside the 20-minute aim, with little margin.
- A clean checkout of release 1.0 does not sign off. In R15, `make signoff` of f5b0a4e from an empty build folder failed `rebuilt`, because its layout, and with it the Liberty models, differ from R14's staged build at 3b7c9d5. Release 1.1 fixes the cause.
- The release build of 1.1 was made at 5b51c84 and signed off at 5510a44 after the views and figures of the development build were committed there, with no build input changed and no stage run again. A release run compares its figures with `runs/signoff.csv` and refuses to write it, so the figures have to come from a build before the sign-off run. The release build's clone had the locked limits beside it through a link, so that its `lock` check compared them as in the project's checkout.
- The end of scan chain 0 (`u_result_queue.g_entry[1].word[107]_reg`) is still the core_clk port register farthest from the mean, 33.1 ps after it at SS against a window of 47.05 ps (R20, 5510a44). Ending the chains on ungated flops near the `scan_out` pins was tried and left out, because the ungated register tree near the west edge clocks 37 to 46 ps after the mean (trials of R20 on the placed database of 473453a).
- core_clk's skew at SS is 92.1 ps (R20, 5510a44) against 77.0 ps in R14 (3b7c9d5), and the 58 spare flops of cfg_clk, spread over the core, keep cfg_clk's at 67.5 ps against 16.5 ps. Neither is a limit, but both cost hold buffers.
- The decaps halve the droop estimate, but the lanes and the reduction tree, which draw more than half of the logic's charge, hold only 32 pF of the 208.2 pF, and their one-cycle estimate stays at 155 mV (R20, 5510a44). No dynamic drop analysis runs here, so the droop figures are our own estimates. A later release recovers this on new base layers, and release 1.2 does not change the decaps.
- About 11.0% of the standard cells are hold buffers (9,765), and two thirds of them sit on scan shift paths from one flop's QN to the next flop's SI (R20, 5510a44). The ECO keeps its 10 ps hold margin for its full reroute, which added 3,319 of them, because the next release's metal-only change cannot add buffers. A smaller margin on scan inputs alone would save most of the ECO's. A later release recovers them on new base layers, and release 1.2 does not change them.
- The ECO's full reroute, run once more with no repair on the released final database (R21, 5510a44), moved setup by -3.7 to +6.0 ps, hold by -5.3 to +2.3 ps and slew by -10.6 to +3.0 ps at the flops' and SRAMs' inputs, with setup WNS going from +2.7 to +2.8 ps and hold WNS staying at +6.0 ps. A metal-only change on these base layers goes through the same reroute, and a 5.3 ps hold loss on a path at the worst hold slack would leave 0.7 ps, so such a change must check the worst hold paths after its route. It is one sample (R19 on R18's base, at eb4f0b2, gave -3.2 to +5.5 ps of setup and -1.6 to +1.7 ps of hold).
- The 1.1 ECO (stage 5_3) routes the whole block again after its repair, because routing only the changed nets either lost the router's patches or routed every net over the old wires (R12, R13). The metal-only ECO of 1.2 routes only its 58 changed nets with every other wire in place (R23). The router stopped once on a pin of an untouched net that had no access point left (DRT-1231), and that net is rerouted with the change. Routing only the changed nets after a repair that adds thousands of buffers has not been tried again.
- The release build of 1.2 ran `make signoff` twice in its clone. The first run, at 61c98f8, failed one item of `faults` (the 1.1 C model planted in the 1.2 views did not compile against the 1.2 header, so the check printed no FAIL line). 643e123 fixed the check and its fault, which are not inputs of any stage, and the second run rebuilt nothing before the sign-off runs (R24).
- `signoff run --only rtl` proves all but 669 of 32,779 compare points (R20, 5510a44). The lanes' partial products rest on 20,000 random cycles, and nine scan-network window bits behind the registers that synthesis removed never changed in them.
- The block has about 1.7 times the planned cell count at `LANES` = 8 (R01, 98e1199). Fewer lanes would miss the throughput limit, so the planned size was corrected.
- A stream of blocks that each hold the TUs of a quad-tree partition of a 32x32 area in z order, with or without the 32x32 TU in front, is accepted at one beat per cycle. The same TUs in another order, and other mixes, can lose cycles at a set hand-over (*Design review*, section Known limits). Twelve streams of 60 such blocks sent in random order lost up to 6.5% of their 7,680 input cycles when each TU above 4x4 splits with an even chance, and up to 12.1% when it splits with a chance of four in five. These figures come from a throughput probe of the RTL that is not part of the testbench. Release 1.2 does not change the ingest or the read sequencer, so both releases lose the same cycles.
- Power, IR drop and every timing arc through an SRAM rest on the SRAM's typical-only Liberty (with 5 mW added for each SRAM), so they are estimates. The sign-off DRC deck ran on 76 of the die's 378 windows (R20, 5510a44), as the sign-off command draws them, so the rest of the die was not checked against the deck.

## Tools

The project needs, on the path: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), KLayout (`klayout`, and its Python module under `$PYTHON_EXE`), gcc, GNU make, Python 3, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, and **`signoff`**, the sign-off command, which judges every check of the block. Only its SIGNOFF PASS counts as signed off.

## Use

Keep `build/` as a link to a folder outside the checkout.

    make model-check        # build the C model and run its self-test
    make cases-check        # regenerate tests/cases and compare with the committed files
    make sim                # every testbench run in Verilator
    make xcheck             # four-state check in Icarus: no control output unknown after reset
    make synth scan         # ORFS synthesis, then scan-flop replacement
    make pnr                # floorplan, macros and pins, taps, power grid, placement, report and picture
    make global_route       # scan stitching, clock trees, repair, global route and its overflow check
    make early              # signoff run --early on the globally placed database
    make check-global       # floorplan and scan targets on the globally placed database
    make signoff-ci         # signoff run --only lock,design,bench,mutants,coverage
    make gds                # detailed route, the ECO on the routed database, fill, final database and GDS
    make views              # hand-off views in build/flow/views
    make views-check        # read every view back (OpenSTA, Yosys, KLayout, a session without the sign-off helper)
    make signoff            # everything out of date, signoff run, then our own checks
    make check-spares       # spare groups, and every spare placed, tied and unused, on the final database
    make digests            # content digest of every stage's database
    make digests-check      # those digests against the released base (runs/release_digests.txt)
    make decap-droop        # decap capacitance and droop estimate by region, from sign-off's power run
    make reroute-probe      # the ECO's full reroute on the final database, with no repair
    make eco1-sim           # release 1.2: patched bench on the patched RTL (sources in build/eco1/src)
    make eco1-synth         # release 1.2: synthesis and scan flops of the patched RTL
    make eco1               # release 1.2: the metal-only ECO on the 1.1 final database, after digests-check
    make eco1-views         # release 1.2: GDS and hand-off views in build/eco1/flow/views
    make eco1-paths-before eco1-paths-after   # slack of the changed paths before and after the ECO
    make test               # what CI runs

`make test` is the test command. It runs the model's self-test, the case comparison, `signoff run --only lock,design,bench,mutants,coverage`, the four-state check, the same four for release 1.2 on its patched copy (`signoff/rdo_estimator_eco1.toml`), the flow through global placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan target check, once on the real database and once on a copy with a turned SRAM, which it must reject.

CI (`.ci/run`) installs what it needs, runs with an empty HOME and calls `make -j 4 test`. It places at the flow's own thread count, so its placed database is the build's (the same MD5 as the release build's `3_1_global_place.odb`, R18 at 473453a). The project's CI passed in 1,132 s (18 min 52 s) on the landing of 6fd9dd8, inside the 20 minutes that CI aims at.
