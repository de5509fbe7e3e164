R22 release check of 1.1: a clean build of 3a8625b
===================================================

Run: a fresh clone of 3a8625b, whose build inputs equal those of 5b51c84 (the build commit of release 1.1), with an empty build folder, on another machine of the project's kind, then ``make signoff``. It took 1 h 40 min (5,992 s) and ended in SIGNOFF PASS::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdo_estimator: 31 passed; not applicable: frozen, antenna, levels

The rebuilt LEF and Liberty models equal the committed ones, which is where the clean build of 1.0 failed (R15), and the ``record`` check passed against R20's figures in ``runs/signoff.csv``. Every one of our own checks passed: scan-sim-final, xcheck, vt-share, check-final, check-spares, clock-final, check_overflow, views-check and views-check-fault.

.. list-table::
   :header-rows: 1

   * - figure
     - R20 (release build)
     - R22 (clean build, second machine)
   * - setup slack at SS (ps)
     - +2.711
     - +2.711
   * - hold slack at FF (ps)
     - +6.019
     - +6.019
   * - power at TT (mW)
     - 86.04
     - 86.04
   * - synthesized cells
     - 76,117
     - 76,117
   * - wire length (um)
     - 514,632
     - 514,632
   * - ECO cells added, resized
     - 3,321, 170
     - 3,321, 170

The ECO report is the same as R20's.

Stage digests
-------------

``make digests digests-check`` on the same build folder compared the digest of every stage with ``runs/release_digests.txt``::

   DIGESTS PASS every stage equals the released base

The base of 1.1 therefore repeats on a second machine, stage by stage. This run is the release check of 1.1. It shows that the base which release 1.2 changes in metal is the one that ``make`` rebuilds from the 1.1 build inputs.

Not done or not checked
-----------------------

- No other OpenROAD version was compared.
- Both machines are of the project's kind.
