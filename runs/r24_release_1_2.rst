R24 release 1.2 signed off
==========================

The release build ran in a fresh clone with a build folder of its own. At 3a8625b, whose build inputs equal those of 5b51c84, ``make gds views`` built the 1.1 base from an empty folder in 5,056 s. The clone was then moved to 61c98f8 and later to 643e123. Neither changed an input of a 1.1 stage, so no 1.1 stage ran again. The base is the one that R22 signed off on another machine, and ``make digests digests-check`` printed ``DIGESTS PASS every stage equals the released base`` before the ECO started. The ECO, its views and the patched RTL's synthesis were built at 61c98f8 by the first ``make signoff``.

First run, 61c98f8
------------------

``make signoff SIGNOFF_FLAGS=--record`` took 3,208 s. The ECO ran in one round, since the script carries the pin that stopped R23's first round, and routed 58 nets with 0 violations in 721 s (``eco1 755 s``). Its database has the same content digest as the development build's (``runs/release_1_2_digests.txt``), so the stage repeats at 8 threads. Header, components, pins and special nets have the digests of the 1.1 ``6_final`` stage, and only the nets and guides differ. The verdicts::

   SIGNOFF PASS rdo_estimator: 30 passed; not applicable: frozen, antenna, levels, record
   FAIL  faults       6 of 7 items passed, 201 s
           fail model_view_of_1_1: the command exited with 2 and did not print 'FAIL  C model view'
   SIGNOFF FAIL rdo_estimator_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The fault copies the 1.1 C model into the 1.2 views, and the 1.2 model check must reject it. The fault copied only ``rdo_model.c``, which does not compile against the 1.2 header (a field of the stream state was renamed), and the check stopped at the compiler without its FAIL line. Commit 643e123 makes the check print ``FAIL  C model view`` when the view does not compile, and plants both files of the 1.1 model, which compile and give other results for the errored candidates of the ``errors`` case. Neither is an input of a stage. Every own check of both releases passed in this run.

Second run, 643e123
-------------------

``make signoff SIGNOFF_FLAGS=--record`` found every stage up to date and ran the two sign-off configurations side by side at 7 cores each, then the own checks::

   PASS  faults       6 of 6 items passed, 188 s
   SIGNOFF PASS rdo_estimator: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  frozen       11 of 11 items passed
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 58, with no bound
   PASS  faults       7 of 7 items passed, 187 s
   SIGNOFF PASS rdo_estimator_eco1: 31 passed; not applicable: antenna, levels, record

The run took 1,835 s and ended with exit code 0. Every own check of both releases passed::

   PASS  scan-sim-final        PASS  eco1-scan-sim-final
   PASS  xcheck                PASS  eco1-xcheck
   PASS  vt-share              PASS  eco1-vt-share
   PASS  check-final           PASS  eco1-check-final
   PASS  check-spares          PASS  eco1-check-spares
   PASS  clock-final           PASS  eco1-clock-final
   PASS  check_overflow        PASS  eco1-check-overflow
   PASS  views-check           PASS  eco1-views-check
   PASS  views-check-fault     PASS  eco1-views-check-model
                               PASS  eco1-views-check-fault

The 1.2 spare check found the 17 listed spares in use and every other spare placed, tied and unused. ``eco1-views-check-fault`` runs the base's faults of the views against the 1.2 views. Its entry for the C model compares with the 1.1 cases, which the 1.2 model does not give, so that entry alone proves nothing for 1.2. The 1.2 model check has its own fault in the sign-off configuration (``model_view_of_1_1``).

``runs/signoff.csv`` now holds the figures of both configurations. ``signoff run --release`` of ``rdo_estimator_eco1`` then ran on the same build, with its own output folder, in 1,057 s::

   PASS  faults       7 of 7 items passed, 177 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdo_estimator_eco1: 32 passed; not applicable: antenna, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``rdo_estimator``)
     - 1.2 (``rdo_estimator_eco1``)
   * - setup slack at SS, TT, FF
     - +2.711, +190.5, +268.4 ps
     - +2.711, +190.0, +268.2 ps
   * - hold slack at FF, TT, SS
     - +6.019, +12.8, +23.4 ps
     - +6.019, +12.8, +23.4 ps
   * - port register skew at SS
     - 33.06 ps
     - 33.13 ps
   * - power, drop on VDD
     - 86.04 mW, 0.87%
     - 86.04 mW, 0.87%
   * - wire
     - 514,632 um
     - 515,258 um
   * - synthesized cells
     - 76,117
     - 76,783 (the patched RTL)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 58
   * - bench, gate-level runs
     - 11 runs pass
     - 12 runs pass, on the RTL, the patched synthesis and the ECO's netlist
   * - mutants, coverage
     - 100%, 100%; 99.7%, 99.5%
     - 100%, 100%; 99.65%, 99.55%

The worst setup and hold paths of 1.2 are those of 1.1, which the ECO did not touch. The paths that it changed keep the slack that R23 gives at the flow's extraction. Sign-off's DRC judged no violation in either (67,551 markers in stock rules for 1.1 and 67,549 for 1.2, not judged).

Not done
--------

- The release build was not one ``make signoff`` from an empty folder at 643e123. Its 1.1 stages came from the same clone's build at 3a8625b, its ECO stages from the first run at 61c98f8, and the commits in between changed no input of them.
- The clone had the locked limits beside it through a link, so that its ``lock`` check compared them as in the project's checkout.
- The ECO's repeatability rests on two runs on one machine: the development build and this one.
