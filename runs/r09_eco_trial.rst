R09 ECO on the routed database, trial on R05's global route
===========================================================

Run: ``flow/detail_route.tcl`` with ``flow/eco.tcl`` as of commit 3704675, at 10 threads, on a copy of R05's global route database (build of commit 78638f9 with the R05 route settings). The machine ran the clean build of R10 and other jobs at the same time, so the times below are long. The trial checks that the ECO works in the routing session; it does not carry the fixes of R08 upstream of routing.

The first detailed route repeated R05: 19,115 violations after the first pass and 0 after the fifth, in 58 minutes.

What the ECO found and did (``reports/5_3_eco.rpt``, setup at SS and hold at FF from the session's own extraction)::

   routed, extracted parasitics
   func setup WNS     2.1 TNS       0.0   hold WNS   -15.5 TNS    -201.9   failing setup 0 hold 63
   slew violations 24, capacitance violations 0
   cells added 498, resized 0
     added hold*: 497

   after the ECO, extracted parasitics
   func setup WNS    -2.5 TNS      -5.0   hold WNS     3.8 TNS       0.0   failing setup 2 hold 0
   slew violations 0, capacitance violations 0

- repair_design found one slew miss at its corner and buffered that net (the 100-load leaf of R08), which also cleared the 23 pins over the limit at FF.
- Hold repair added 497 buffers. Only they and the slew buffer moved in legalization (498 cells, 1.6 um at most), since every other cell was locked.
- The second ``detailed_route`` in the same session did not read the design again. It redid pin access (9 minutes here), and its first pass counted 4,143 violations against 19,115 in the full route. It ended at 0 after four passes, in 28 minutes. We did not count how many nets it rerouted.
- The route moved the worst setup path (``u_reduction.window_first_reg`` to ``total_distortion[40]_reg``) from +2.1 to -2.5 ps, although no cell on it changed. Its wires or their neighbours were rerouted.

Fix that followed (commit 4d83bf5): the ECO repairs setup to 10 ps before its route, as well as hold to 5 ps.

Not checked: the ECO database of this trial was not filled, streamed or passed through sign-off. The sign-off figures of the ECO are those of R10.
