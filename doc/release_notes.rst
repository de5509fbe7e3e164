Release notes of rdo_estimator
==============================

``rdo_estimator`` is handed off as a hard ASAP7 block of 267.30 x 135.00 um with its views and C model. A release has a build commit, from which its layout is built, and a records commit with the same build inputs, which holds the records and figures of the run that signed it off. Runs are named R01 and on and have their records in the table of runs. Findings of the design review are named DR1 and on.

Release 1.2
-----------

The build commit is 643e123, at which the release build ran its ``make signoff``, and 97ba7b4 holds the records of run R24. The two have the same build inputs. Release 1.2 takes candidates with a stream error out of the ranking of their block (*Interface of rdo_estimator*, section Ranking). It is a metal-only change on the released 1.1 layout, whose plan was reviewed before work began (*Design review*, DR20 to DR24):

- The patched RTL, bench, C model and cases are patches under ``eco/`` that make applies to a copy. The frozen 1.1 sources and scripts stay as they were, so ``make gds views`` still builds 1.1 and ``signoff/rdo_estimator.toml`` still signs it off.
- The ECO stage (``flow/eco1.tcl``, ``make eco1``) starts only when every stage of the 1.1 base equals the released one. It connects 17 spare cells, changes 57 nets and reroutes them, and one more whose pin lost its access point, with every other wire in place (R23). No cell is added, removed, resized or moved.
- ``signoff/rdo_estimator_eco1.toml`` signs the change off with the same locked limits, the patched RTL's synthesis as its reference netlist and a frozen table that keeps ports, clock tree, placement, base layers, pins, pin order, outline and the layers from V7 to M9.
- The spare check takes the ECO's list of used spares and holds the others to the 1.1 rules. The views of 1.2 come from the ECO's database (``make eco1-views``), and ``views/eco1/`` holds their LEF and Liberty models.

Release 1.2 is signed off. In a fresh clone the 1.1 base was built from an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` at 643e123 gave SIGNOFF PASS for ``rdo_estimator`` and for ``rdo_estimator_eco1`` (run R24), and ``signoff run --release`` of ``rdo_estimator_eco1`` on the same build gave SIGNOFF PASS with 32 checks passed. Every own check of both releases passed. A first run at 61c98f8 failed one fault of the 1.2 configuration, whose check printed no FAIL line when the planted model did not compile, and 643e123 fixed the check. The ECO's database has the same content digest in the development and the release build (``runs/release_1_2_digests.txt``, ``make eco1-digests eco1-digests-check``).

Release 1.1
-----------

The build commit is 5b51c84, from which the release build was made. 5510a44 adds the views and sign-off figures of that build, and 88663f8 holds the records of run R20. The three have the same build inputs, so a clean ``make signoff`` at 88663f8 compares with the figures of its own run.

Release 1.1 rebuilds the design of 1.0 (RTL frozen at 7b38ff6, the same outline, pins, limits and lock) with three changes to the base layers:

- Decaps. 50,812 decap cells (208.2 pF at TT) take 73% of the free sites. They are placed at the start of global route, so the router sees them. The ECO takes them out before it legalizes its hold buffers and puts them back into the gaps before its route (``flow/decaps.tcl``). Our estimate of the droop in one cycle falls from 147 to 72 mV for the whole block (R20).
- Spare cells. 58 groups of 24 cells (1,392 cells, 1.6% of the cell count) sit on a 24.1 x 22.1 um grid for a later metal-only change. A group holds inverters, buffers, NAND2, NOR2, AOI and OAI gates, XOR2, AO22 (a mux with an inverter), two hold buffers, two scan flops on ``core_clk`` and one on ``cfg_clk``. Every input is tied and every output open, and the spare flops are in the scan chains (``flow/spare_cells.tcl``, ``make check-spares``).
- A build that repeats. ``optimize_mirroring`` is left out of placement and the clock tree repair, and each stage's stamp hashes the thread count that the stage runs at. ``runs/release_digests.txt`` holds the content digest of every stage, so that a rebuild on another machine can be compared with the released base (``make digests digests-check``).

The clock tree stage changed too. It splits long leaf nets before it moves port registers, and it moves them only to leaf nets within 20 um (R20). The first build of 1.1 (R18, at 473453a) failed sign-off on one port register, whose queue entry's clock gate drove a long wire to split leaf buffers.

Release 1.1 is signed off. A fresh clone of 5b51c84 built every stage with ``make gds views`` from an empty build folder in 2 h 33 min. It was then moved to 5510a44, which changed no build input, so no stage ran again. There ``make signoff SIGNOFF_FLAGS=--record`` (run R20) gave SIGNOFF PASS for ``rdo_estimator``, with the die-area goal met and an empty pending list, and ``signoff run --release``, run beside it on the same build, gave SIGNOFF PASS too. Every one of our own checks passed, and sign-off's ``faults`` check saw each of them fail on its bad input.

The release build from an empty folder and the development build gave the same database at every stage (R16, R18, R20). That was shown on one machine, with two builds side by side, three runs of each changed stage and three more under another allocator setting.

Run R22 is the release check of 1.1. In a clean checkout of 3a8625b, whose build inputs equal those of 5b51c84, ``make signoff`` ran from an empty build folder on another machine of the project's kind. It took 1 h 40 min and gave SIGNOFF PASS with R20's figures (setup +2.711 ps, hold +6.019 ps, 86.04 mW, the same ECO report). ``make digests digests-check`` then found every stage equal to the released base, so the base repeats on a second machine, and the 1.1 base that release 1.2 changes is the one that ``make`` rebuilds. No other OpenROAD version has been compared.

Release 1.0 stays buildable at 3b7c9d5, with its records at f5b0a4e.

Release 1.0
-----------

The release commit is 3b7c9d5, and its records are at f5b0a4e. Release 1.0 had no decaps and no spare cells, and its clock tree repair was not repeatable. Its figures are in the record of R14.

Release 1.0 is signed off only as the staged build of run R14, and a clean checkout does not reproduce it. At 3b7c9d5 one complete ``make signoff`` (R14) gave SIGNOFF PASS for ``rdo_estimator``, with the die-area goal met and an empty pending list. ``signoff run --release`` on the same build gave SIGNOFF PASS too, with 31 checks passed, in 50 minutes beside the first run. Every one of our own checks passed (scan shift simulation on the final netlist, four-state check, SLVT share, final database, clock report, global-route overflow, readback of every view and its fault), and sign-off's ``faults`` check saw each of them fail on its planted bad input.

The build was staged rather than one run from an empty folder. A fresh clone had its build folder seeded with R12's stages up to global route, from the same committed inputs, and every stage was redone by its stamp as the fixes of R12 and R13 landed. The record of R14 lists each commit and what it rebuilt. The stages up to the clock tree repair have not changed since R12 built them from an empty folder at 5530c4c, and global route and detailed route, which ran again, came out byte-identical to R12's. Later commits change only records and documents.

Run R15, the release check of 1.0, ran ``make signoff`` of f5b0a4e from an empty build folder. It took 1 h 49 min and ended in SIGNOFF FAIL, because the rebuilt Liberty models differ from the committed ones in 109 (FF) and 117 (SS) entries. The layout differs from R14's, since the clock tree repair stage was not repeatable from run to run (R11). Every other check passed in R15, and so did every one of our own checks. Release 1.1 removes the cause.

Build flow
----------

Stages and stamps
~~~~~~~~~~~~~~~~~

The build folder (``build/``) should be a link to a folder outside the checkout. Every stage is redone when the content of its inputs changes, judged by a stamp that hashes them and the thread count that the stage runs at. Placement and repair run at ``PNR_THREADS`` (8 by default). Detailed routing and the ECO run at ``ROUTE_THREADS``, 8 by default since 1.1, and their stamps hash it. At those counts the stages repeat byte for byte, and ``make digests`` compared with ``runs/release_digests.txt`` shows whether a rebuild equals the released base (R16).

Spare cells are placed with the detailed placement (``flow/spare_cells.tcl``), and decaps at the start of global route (``flow/decaps.tcl``).

After global route
~~~~~~~~~~~~~~~~~~

Detailed routing (``flow/detail_route.tcl``, stage 5_2) is followed by the ECO on the routed database, in a session of its own (``flow/eco.tcl``, stage 5_3). The ECO runs these steps:

- extraction, then repair of slew and capacitance (10% margin), of setup by Vt swap and sizing (10 ps) and of hold with buffers (10 ps);
- the decaps taken out, legalization of only the cells that it added or resized, and decaps put into the gaps that are left;
- new guides for the changed nets by incremental global route, then every signal wire destroyed and the block routed again from the guides;
- extraction again, and a report of what it changed (``reports/5_3_eco.rpt``), with how far legalization moved each cell and how far each new buffer sits from its loads.

Routing only the changed nets was tried twice and broke the routes (R12, R13). Fill (plain filler in the sites that decaps left), the final database and the GDS follow from ``5_3_eco.odb``.

Sign-off
~~~~~~~~

``make signoff`` rebuilds every stage that is out of date and runs ``signoff run signoff/rdo_estimator.toml`` with both modes. With ``SIGNOFF_FLAGS=--record`` it renews ``runs/signoff.csv``. Our own checks follow:

- the scan shift simulation on the final netlist;
- the four-state simulation;
- the SLVT share;
- the final database check;
- clock insertion and skew with extracted parasitics;
- the global-route overflow;
- the spare cells;
- the readback of every hand-off view.

The bad input of each own check is a ``[[fault]]`` of the sign-off configuration, which sign-off plants and judges in its ``faults`` check.

Views
~~~~~

The hand-off views are written to ``build/flow/views``, and ``views/README.md`` describes each. They are the GDS with the SRAMs as abstract cells, the abstract LEF, Liberty models at SS and FF, the netlist with and without supply pins, the SPEF, the standalone SDC with every value resolved, and the C model. Each Liberty model is written in a session with only its corner loaded, from the hand-off SDC without driving cells. The LEF and both Liberty models are also committed under ``views/``, and sign-off compares them with the rebuilt ones.

Build and CI times
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - build
     - time
     - run
   * - ``make signoff`` once the layout was built (the sign-off run about 50 minutes of it, at 8 cores beside the release run)
     - 60 min
     - R14
   * - detailed routing, ECO (12 threads)
     - 47 min, 47 min
     - R14
   * - whole build from an empty folder
     - about 3 h
     - R12
   * - ``make gds views`` from an empty folder
     - 2 h 33 min
     - R20
   * - ``make signoff`` from an empty folder, on another machine
     - 1 h 40 min
     - R22
   * - ``make test`` in a local fresh clone at 473453a, beside two routing builds (synthesis 7 min, global placement 18.4 min)
     - 28 min 56 s
     - R18
   * - ``make test`` in the project's CI, on the landing of 6fd9dd8
     - 18 min 52 s (1,132 s)
     - CI

Global placement spends most of its time in its first timing-driven pass, which removes the buffers that synthesis left and buffers the nets again on one core. Three quicker settings each cost setup timing at placement and were not taken (R17).

Files
~~~~~

- ``doc/``: the plan (specification, floorplan and clocking), the interface (ports, registers, result word), the verification plan, the design review table, these notes and the integration notes for the engineer who places the block.
- ``rtl/``: SystemVerilog, one module per file. ``sim/``: the project's own simulation models of the SRAM and the clock-gating cell, never synthesised.
- ``model/``: the bit-exact C model and the case generator. ``tests/cases/``: the generated cases.
- ``tb/``: the self-checking testbench and the four-state check.
- ``constraints/``: SDC for the ``func`` and ``shift`` modes and the flow's SDC.
- ``flow/``: synthesis settings and script, scan-flop replacement, and the floorplan, pin, macro, tap, power-grid, placement, spare-cell, scan-stitching, clock-tree, decap, routing, ECO, fill, GDS and hand-off view stages.
- ``scripts/``: our own checks (floorplan and scan targets, overflow, clock insertion and skew, scan shift simulation, SLVT share, final database, spare cells, view readback) and the scripts that make their bad inputs. Also the layer capacitance fit, the pin map, the stage digests, the decap capacitance table (ngspice) and droop estimate, the reroute probe and the hold-buffer report.
- ``eco/``: the patches of release 1.2 against the frozen RTL, testbench, C model and cases, which ``make eco1-src`` applies to a copy in ``build/eco1/src/``. ``designs/``: the design description of that copy for sign-off. ``flow/eco1.mk``, ``flow/eco1_config.mk`` and ``flow/eco1.tcl``: its synthesis, the metal-only ECO stage and its views and checks.
- ``views/``: the committed LEF and Liberty models of the hand-off, with notes on every view, and those of release 1.2 under ``views/eco1/``.
- ``signoff/``: the sign-off configurations of 1.1 (``rdo_estimator``) and 1.2 (``rdo_estimator_eco1``), their locked limits and the pending list.
- ``runs/``: the table of runs, a record of each run that decided something, short report excerpts and ``signoff.csv``, the figures of the last recorded sign-off run.
