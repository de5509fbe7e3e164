# Matlockite-RDO

`rdo_estimator` is the transform-domain rate-distortion cost estimator of an HEVC/VVC encoder pipe. It takes candidate transform units (4x4 to 32x32, signed 16-bit coefficients) on a 128-bit AXI4-Stream port, quantizes them in eight parallel lanes, sums distortion and rate, and returns one 128-bit cost result per candidate, flagging the cheapest of each block. It is one flat ASAP7 block of 267.30 x 135.00 um with eight `fakeram_256x64` SRAMs, a 1.0625 GHz core clock and a 531.25 MHz AXI4-Lite configuration clock, hardened with OpenROAD-flow-scripts synthesis and our own OpenROAD Tcl stages, and handed off as GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and a C model.

![routed layout of the final database, run R20](runs/r20_routed.png)

## Release 1.1

Build commit: **5b51c84**, from which the release build was made. 5510a44 adds the views and sign-off figures of that build, and **88663f8** holds the records of run R20. The three have the same build inputs, so a clean `make signoff` at 88663f8 compares with its own run's figures. Release 1.1 rebuilds 1.0's design (RTL frozen at 7b38ff6, the same outline, pins, limits and lock) with three changes to the base layers:

- **Decaps.** 50,812 decap cells (208.2 pF at TT) take 73% of the free sites. They are placed at the start of global route, so the router sees them, and the ECO takes them out before it legalizes its hold buffers and puts them back into the gaps before its route (`flow/decaps.tcl`). Our estimate of the droop in one cycle falls from 147 to 72 mV for the whole block (R20).
- **Spare cells.** 58 groups of 24 cells (1,392 cells, 1.6% of the cell count) on a 24.1 x 22.1 um grid, for a later metal-only change: inverters, buffers, NAND2, NOR2, AOI/OAI, XOR2, AO22 (a mux with an inverter), two hold buffers, two scan flops on `core_clk` and one on `cfg_clk`, all inputs tied, outputs open; the spare flops are in the scan chains (`flow/spare_cells.tcl`, `make check-spares`).
- **A build that repeats.** `optimize_mirroring` is left out of placement and the clock tree repair, and each stage's stamp hashes the thread count that the stage runs at. The release build from an empty folder and the development build gave the same database at every stage (R16, R18, R20), and `runs/release_digests.txt` holds the content digest of every stage, so that a rebuild on another machine can be compared with the released base (`make digests digests-check`).

The clock tree stage changed too: it splits long leaf nets before it moves port registers, and it moves them only to leaf nets within 20 um (R20). The first build of 1.1 (R18, at 473453a) failed sign-off on one port register, whose queue entry's clock gate drove a long wire to split leaf buffers.

Release 1.1 is **signed off**. A fresh clone of 5b51c84 built every stage with `make gds views` from an empty build folder (2 h 33 min), and was then moved to 5510a44, which changed no build input, so no stage ran again. There `make signoff SIGNOFF_FLAGS=--record` (run R20, `runs/r20_release_1_1_port_registers.rst`) gave **SIGNOFF PASS** for `rdo_estimator` with the die-area goal met and an empty pending list, and `signoff run --release`, run beside it on the same build, gave SIGNOFF PASS too. Every one of our own checks passed, and sign-off's `faults` check saw each fail on its bad input. The release build and the development build are equal at every stage.

Release 1.0 stays buildable at 3b7c9d5 (its records at f5b0a4e); see below for what a clean build of it gives.

## Release 1.0

Release commit: **3b7c9d5**; its records are at f5b0a4e. Release 1.0 is **signed off only as the staged build of run R14**, and a clean checkout does not reproduce it. Run R15 (`runs/r15_release_1_0_check.rst`), a `make signoff` of f5b0a4e from an empty build folder, took 1 h 49 min and ended in **SIGNOFF FAIL**: the rebuilt Liberty models differ from the committed ones in 109 (FF) and 117 (SS) entries, because the layout differs from R14's. The clock tree repair stage was not repeatable from run to run (R11). Every other check passed in R15, and so did every one of our own checks. At 3b7c9d5, one complete `make signoff` (run R14, `runs/r14_release_signoff.rst`) gave **SIGNOFF PASS** for `rdo_estimator` with the die-area goal met and an empty pending list, and `signoff run --release` on the same build gave SIGNOFF PASS too (31 checks passed, 50 minutes beside the first). Every one of our own checks passed (scan shift simulation on the final netlist, four-state check, SLVT share, final database, clock report, global-route overflow, readback of every view and its fault), and sign-off's `faults` check saw each own check fail on its planted bad input.

The build was staged rather than one run from an empty folder: a fresh clone whose build folder was seeded with R12's stages up to global route, from the same committed inputs, with every stage redone by its stamp as the fixes of R12 and R13 landed. The R14 record lists each commit and what it rebuilt. The stages up to the clock tree repair have not changed since R12 built them from an empty folder at 5530c4c, and global route and detailed route, which ran again, came out byte-identical to R12's. Later commits change only records and documents.

Release 1.0 had no decaps and no spare cells, and its clock tree repair was not repeatable. Its figures are in the R14 record.

## Targets and results

Figures are from run R20 (`runs/r20_release_1_1_port_registers.rst`): the release build of 5b51c84 from an empty folder and its `make signoff` at 5510a44, whose build inputs equal 5b51c84's, unless the row names another run.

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
| CI time | 20 minutes (aim) | 18 min 52 s (1,132 s) in the project's CI on the landing of 6fd9dd8; 28 min 56 s in a local clone beside two routing builds (R18) | CI of 6fd9dd8 |

Figures that rest on the SRAM's typical-only timing view are estimates: every arc through an SRAM, the SRAM input hold, power and drop. The droop figures are estimates of our own script, since no dynamic drop analysis runs here.

## Layout of the repository

- `doc/`: the plan (specification, floorplan and clocking), the interface (ports, registers, result word), the verification plan, the design review table and the integration notes for the engineer who places the block.
- `rtl/`: SystemVerilog, one module per file. `sim/`: the project's own simulation models of the SRAM and the clock-gating cell, never synthesised.
- `model/`: the bit-exact C model and the case generator. `tests/cases/`: the generated cases.
- `tb/`: the self-checking testbench and the four-state check.
- `constraints/`: SDC for the `func` and `shift` modes and the flow's SDC.
- `flow/`: synthesis settings and script, scan-flop replacement, and the floorplan, pin, macro, tap, power-grid, placement, spare-cell, scan-stitching, clock-tree, decap, routing, ECO, fill, GDS and hand-off view stages.
- `scripts/`: our own checks (floorplan and scan targets, overflow, clock insertion and skew, scan shift simulation, SLVT share, final database, spare cells, view readback) and the scripts that make their bad inputs; the layer capacitance fit, the pin map, the stage digests, the decap capacitance table (ngspice) and droop estimate, the reroute probe and the hold-buffer report.
- `views/`: the committed LEF and Liberty models of the hand-off, with notes on every view.
- `signoff/`: the sign-off configuration, the locked limits and the pending list.
- `runs/`: the table of runs, a record of each run that decided something, short report excerpts and `signoff.csv`, the figures of the last recorded sign-off run.

## Tools

The project needs, on the path: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), KLayout (`klayout`, and its Python module under `$PYTHON_EXE`), gcc, GNU make, Python 3, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, and **`signoff`**, the sign-off command, which judges every check of the block. Only its SIGNOFF PASS counts as signed off.

## Use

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
    make test               # what CI runs

`make test` is the test command. It runs the model's self-test, the case comparison, `signoff run --only lock,design,bench,mutants,coverage`, the four-state check, the flow through global placement (which stops on an unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan target check, once on the real database and once on a copy with a turned SRAM, which it must reject.

CI (`.ci/run`) installs what it needs, runs with an empty HOME and calls `make -j 4 test`. It places at the flow's own thread count, so its placed database is the build's (the same MD5 as the release build's `3_1_global_place.odb`, R18). The project's CI passed in 1,132 s (18 min 52 s) on the landing of 6fd9dd8, inside the 20 minutes that CI aims at. At 473453a, in a local fresh clone with an empty build folder, it took 28 minutes 56 seconds while two builds routed beside it on the same machine: synthesis 7 minutes, global placement 18.4 minutes (R18). Global placement spends most of its time in its first timing-driven pass, which removes the buffers that synthesis left and buffers the nets again on one core. Three quicker settings each cost setup timing at placement and were not taken (R17).

Keep `build/` as a link to a folder outside the checkout. Every stage is redone when the content of its inputs changes, judged by a stamp that hashes them and the thread count that the stage runs at (`PNR_THREADS`, 8 by default; detailed routing and the ECO run at `ROUTE_THREADS`, 8 by default since 1.1, and their stamps hash it). At those counts the stages repeat byte for byte, and `make digests` compared with `runs/release_digests.txt` shows whether a rebuild equals the released base (R16).

`make signoff` rebuilds every stage that is out of date, runs `signoff run signoff/rdo_estimator.toml` with both modes (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and then our own checks: the scan shift simulation on the final netlist, the four-state simulation, the SLVT share, the final database check, clock insertion and skew with extracted parasitics, the global-route overflow, the spare cells, and the readback of every hand-off view. The bad input of each own check is a `[[fault]]` of the sign-off configuration, which sign-off plants and judges in its `faults` check. In R14 `make signoff` took 60 minutes once the layout was built, the sign-off run about 50 of them at 8 cores beside the release run, detailed routing 47 minutes and the ECO 47 minutes at 12 threads; a whole build from an empty folder takes about 3 hours (R12).

The flow after global route: detailed routing (`flow/detail_route.tcl`, stage 5_2), then the ECO on the routed database in a session of its own (`flow/eco.tcl`, stage 5_3). The ECO extracts, repairs slew and capacitance (10% margin), setup by Vt swap and sizing (10 ps) and hold with buffers (10 ps), takes the decaps out, legalizes only the cells it added or resized, puts decaps into the gaps that are left, gives the changed nets new guides by incremental global route, destroys every signal wire and routes the block again from the guides, extracts again and reports what it changed (`reports/5_3_eco.rpt`), with how far legalization moved each cell and how far each new buffer sits from its loads. Routing only the changed nets was tried twice and broke the routes (R12, R13). Fill (plain filler in the sites that decaps left), the final database and the GDS follow from `5_3_eco.odb`. Spare cells are placed with the detailed placement (`flow/spare_cells.tcl`) and decaps at the start of global route (`flow/decaps.tcl`).

The hand-off views in `build/flow/views` (`views/README.md` describes each): the GDS with the SRAMs as abstract cells, the abstract LEF, Liberty models at SS and FF (each written in a session with only its corner loaded, from the hand-off SDC without driving cells), the netlist with and without supply pins, the SPEF, the standalone SDC with every value resolved, and the C model. The LEF and both Liberty models are also committed under `views/`, and sign-off compares them with the rebuilt ones.

## Open

The pending list is empty. These are limits of the release, and misses of the project's own aims:

- Global placement still takes most of CI's time (18.4 minutes of 28 min 56 s in a local clone beside two builds, R18), because its first timing-driven pass removes and rebuilds the synthesis buffers on one core. Three quicker settings cost setup timing at placement and were not taken (R17). The project's CI passed in 1,132 s on the landing of 6fd9dd8, inside the 20-minute aim, with little margin.
- A clean checkout of release 1.0 does not sign off (R15): `make signoff` of f5b0a4e from an empty build folder failed `rebuilt`, since its layout, and with it the Liberty models, differ from R14's staged build. Release 1.1 fixes the cause.
- The release build of 1.1 was made at 5b51c84 and signed off at 5510a44 after the views and figures of the development build were committed there, with no build input changed and no stage run again. A release run compares its figures with `runs/signoff.csv` and refuses to write it, so the figures have to come from a build before the sign-off run. The release build's clone had the locked limits beside it through a link, so that its `lock` check compared them as in the project's checkout.
- Repeatability was shown on one machine: two builds side by side, three runs of each changed stage, and three more under another allocator setting (R16, R18, R20). A build on another machine or with another OpenROAD has not been compared, and `make digests-check` is there to do it.
- The end of scan chain 0 (`u_result_queue.g_entry[1].word[107]_reg`) is still the core_clk port register farthest from the mean, 33.1 ps after it at SS against a window of 47.05 ps (R20). Ending the chains on ungated flops near the `scan_out` pins was tried and left out, because the ungated register tree near the west edge clocks 37 to 46 ps after the mean (R20).
- core_clk's skew at SS is 92.1 ps against R14's 77.0, and the 58 spare flops of cfg_clk, spread over the core, keep cfg_clk's at 67.5 ps against 16.5 (R20). Neither is a limit, but both cost hold buffers.
- The decaps halve the droop estimate, but the lanes and the reduction tree, which draw more than half of the logic's charge, hold only 32 pF of the 208.2 pF, and their one-cycle estimate stays at 155 mV (R20). No dynamic drop analysis runs here, so the droop figures are our own estimates.
- About 11.0% of the standard cells are hold buffers (9,765), and two thirds of them sit on scan shift paths from one flop's QN to the next flop's SI (R20). The ECO keeps its 10 ps hold margin for its full reroute, which added 3,319 of them, because the next release's metal-only change cannot add buffers. A smaller margin on scan inputs alone would save most of the ECO's.
- The ECO's full reroute, run once more with no repair on the released final database (R21), moved setup by -3.7 to +6.0 ps, hold by -5.3 to +2.3 ps and slew by -10.6 to +3.0 ps at the flops' and SRAMs' inputs, with setup WNS going from +2.7 to +2.8 ps and hold WNS staying at +6.0 ps. A metal-only change on these base layers goes through the same reroute, and a 5.3 ps hold loss on a path at the worst hold slack would leave 0.7 ps, so such a change must check the worst hold paths after its route. It is one sample (R19 on R18's base gave -3.2 to +5.5 ps of setup and -1.6 to +1.7 ps of hold).
- The ECO routes the whole block again after its repair, because routing only the changed nets either lost the router's patches or routed every net over the old wires (R12, R13).
- `signoff run --only rtl` proves all but 669 of 32,779 compare points. The lanes' partial products rest on 20,000 random cycles, and nine scan-network window bits behind the registers that synthesis removed never changed in them.
- The block has about 1.7 times the planned cell count at `LANES` = 8 (R01). Fewer lanes would miss the throughput limit, so the planned size was corrected.
- A stream whose candidate boundaries do not fall on the set hand-over can lose cycles (design review, known limits).
- Power, IR drop and every timing arc through an SRAM rest on the SRAM's typical-only Liberty (with 5 mW added for each SRAM), so they are estimates. The sign-off DRC deck ran on 76 of the die's 378 windows, as the sign-off command draws them, so the rest of the die was not checked against the deck.
