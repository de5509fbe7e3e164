R14 release build and sign-off
==============================

Run: a fresh clone of commit c727e30 whose build folder was seeded with R12's stages up to global route and their stamps (the same committed inputs), then ``make gds`` at the commits below, ``make views``, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at 3b7c9d5. Each stage's stamp (a hash of its inputs' content and the thread count) decided what ran again, and no stage was run or skipped by hand.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages run
   * - c727e30
     - ECO rounds (R12's fix for slew, later replaced)
     - scan replacement ran again with an equal result; the detailed route started and was stopped when R12's sign-off showed the routing faults
   * - dfd6075, 4282e70
     - ECO in its own stage, full route after the repair
     - global route (``flow/route.mk`` is its input) and every stage after it
   * - a3e7608, a2388f7
     - GDS wire ends, fill without decaps
     - fill and GDS, which had not started
   * - 1e0539d, af56ec4
     - records, committed views of R14a, empty pending list
     - none
   * - 3b7c9d5
     - ECO writes its database before its last extraction; GDS passes route patches
     - ECO and every stage after it (R14 proper)
   * - later commits
     - records and documents only
     - none

Repeatability: the global route and the detailed route of this build are byte-identical to R12's (MD5 228ae626... and 3f8459a4...), from the same clock tree repair database at the same thread counts.

Stage times (s): global route 770, detailed route 2,796, ECO 2,817 (its full route 2,144), fill and final database 61, GDS and picture about 75, views 361; the machine also ran R13's trials and R12's sign-off during the detailed route.

R14a: first ECO, sign-off stopped
---------------------------------

The ECO of 4282e70 (``reports/5_3_eco.rpt``, the stage's own extraction, ps)::

   routed, extracted parasitics
   func setup WNS   -24.5 TNS    -702.1   hold WNS    -5.5 TNS     -73.4   failing setup 97 hold 37
   slew violations 0, capacitance violations 0
   cells added 3322, resized 185
     added hold*: 3321
   after the ECO, extracted parasitics
   func setup WNS     4.7 TNS       0.0   hold WNS     3.6 TNS       0.0   failing setup 0 hold 0
   slew violations 0, capacitance violations 0

Its full route took 2,228 s (19,412 violations after the first pass, 0 at the end). ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at af56ec4 passed lock, rebuilt, size, structure, bench, design, crossings, coverage, equiv, mutants, placement, gatesim, lvs, sdc, constrained, exceptions, clocks, grid, macros, electrical, parasitics, slack, corners, rtl and power, and failed drc::

   FAIL  drc          3 of 7 items passed, 1122 s
     fail rule/M2.S.6: 222 ...   fail rule/M3.S.6: 1126 ...
     fail rule/V1.M2.EN.2: 24955 of 'enclosure of V1 by M2 on one side : 5nm' ...
     fail rule/V1.S.3: 18 ...

The same rules and nearly the same counts as R12, although every wire had been routed again, so the routing-session ECO was not the cause. The DEF of R12's ``5_2_detail_route.odb`` has 144,907 router patches (RECT), and the DEFs of R12's and R14a's ``5_3_eco.odb`` none. What both ECOs have in common is ``extract_parasitics`` before the database is written: it orders each net's wire into paths (the DEF changes from one NEW statement per segment to paths) and drops the patches. R07, which passed DRC, wrote its final database from the routing session without an extraction. The sign-off run was stopped, and 3b7c9d5 writes the ECO's database before its last extraction. The ECO's first extraction, on the routed database, still drops the patches, but every wire is routed again after it.

R14: the release build
----------------------

ECO
~~~

``reports/5_3_eco.rpt`` (the stage's own extraction, ps)::

   routed, extracted parasitics
   func setup WNS   -24.5 TNS    -702.1   hold WNS    -5.5 TNS     -73.4   failing setup 97 hold 37
   slew violations 0, capacitance violations 0
   cells added 3322, resized 185
     added hold*: 3321
   after the ECO, extracted parasitics
   func setup WNS     4.7 TNS       0.0   hold WNS     3.6 TNS       0.0   failing setup 0 hold 0
   slew violations 0, capacitance violations 0

The repair, the route (19,412 violations after the first pass, 0 at the end, 2,144 s) and these figures equal R14a's: the stage repeats from the same routed database. The final DEF now holds 147,118 router patches, and the GDS step found no wire end to rewrite, since the unordered routes keep one segment per statement. The committed views of af56ec4 equal the rebuilt ones, so the sign-off ran at 3b7c9d5.

Sign-off
~~~~~~~~

Verdict, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` at 3b7c9d5 (the sign-off run about 50 minutes, beside the release run below)::

   SIGNOFF PASS rdo_estimator: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed, with the pending list empty. Figures of the run (``report.json``), ps unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +4.7
     - +174.6
     - +255.5
   * - hold WNS, func and shift
     - +21.6
     - +13.1
     - +3.6
   * - setup WNS, shift
     - +4290.5
     - +4494.2
     - +4609.5

Placed cells 86,698 (11,732.6 um2), utilization 49.7%, wire 503.9 mm and 845,893 vias, DRC 0 judged violations (66,917 markers in rules that stock blocks break), power 85.3 mW at TT (SRAMs 64.3, clock 7.0, leakage 1.16), static drop 0.87% (6.09 mV), core_clk latency 402 ps at SS, skew 77.0 ps, port skew 29.2 ps, clock-pin slew 35.5 ps. The flow's own extraction gave setup +4.7 and hold +3.6 ps, within 0.1 ps of these.

``runs/signoff.csv`` holds this run's figures for the record check.

Our own checks, run by the same ``make signoff`` after the sign-off run (``runs/excerpts/r14_signoff.txt``): scan-sim-final, xcheck, vt-share (SLVT 269 of 86,698 standard cells, 0.31%), check-final, clock-final, check_overflow, views-check and views-check-fault all passed. ``make signoff`` ended with status 0 after 3,616 s.

Release run
~~~~~~~~~~~

``signoff run signoff/rdo_estimator.toml --release -j 7 --out build/signoff_release`` on the same build, started beside the run above (3,028 s)::

   SIGNOFF PASS rdo_estimator: 31 passed; not applicable: frozen, antenna, levels

Its record check compared the figures with the ``runs/signoff.csv`` that the first run had just written.

