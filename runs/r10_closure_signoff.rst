R10 closure build from a clean checkout (sign-off cut off)
==========================================================

Run: a fresh clone with an empty build folder, ``make gds`` started at commit b5c77fe (06:27), then ``make views`` and ``make signoff SIGNOFF_FLAGS=--record`` at 5530c4c. The commits pulled into the clone while it ran are listed below with the stage each one reached. The stage stamps (a hash of every input of a stage) decided what was rebuilt, and no stage was redone or skipped by hand.

.. list-table::
   :header-rows: 1

   * - commit
     - changes
     - effect on the build
   * - 4d83bf5
     - ECO setup margin
     - pulled at 07:47, as detailed routing had just started; the stage was stopped and started again
   * - 4c0aedb, 0f2115f, 8de0a70
     - views, documents, Makefile, sign-off configuration
     - no flow stage reads them
   * - c0c5b92
     - ECO repair split (below)
     - detailed routing and the ECO run again from the global route database (08:43)
   * - 5530c4c
     - committed views
     - no flow stage reads them

Stage times (s, PNR_THREADS 8, detailed route 12, with other jobs on the machine): floorplan to power grid 47, global placement 1,501, detailed placement 200, scan stitch 12, clock tree 577, clock tree repair 501, global route 727, detailed route and ECO 4,063 (detailed route 36 minutes, the ECO's routing 1,258 s), fill 334, views 173.

Global route
------------

The fitted layer capacitance of R08 changed what repair saw at global route (``reports/5_1_timing.rpt``, ps)::

   func SDC, global route parasitics
   slow setup WNS    -6.9 ps  TNS     -19.1 ps   hold WNS    -9.7 ps
   fast setup WNS   273.8 ps  TNS       0.0 ps   hold WNS   -26.2 ps  TNS   -2376.9 ps
   failing endpoints: setup 5, hold 299
   func SDC after repair
   slow setup WNS    -0.6 ps  TNS      -0.6 ps
   fast                                          hold WNS     3.2 ps  TNS       0.0 ps

Overflow 0 on every layer.

.. list-table::
   :header-rows: 1

   * - from global route (after repair) to the routed database, extracted
     - R07, platform capacitance
     - R10, fitted capacitance
   * - setup WNS at SS (ps)
     - -22.2 to +2.1
     - -0.6 to -29.2
   * - hold WNS at FF (ps)
     - -3.7 to -18.2
     - +3.2 to -5.2
   * - failing hold endpoints after routing
     - 80
     - 32

The fit made the hold estimate better (8.4 ps lost in routing against 14.5) and the setup estimate worse: the routed setup came out 28.6 ps below the estimate, where R07's came out 24.3 ps above. The fit lowered capacitance but kept the platform's resistance, which the comparison of R08 could not read back, and the resistance of the extraction is higher (the fit of R08 put M2 at 80 ohm/um against the platform's 46). Before the fit, too much capacitance made up for too little resistance on long nets. This was not checked further. The setup loss is left to the ECO below, which has the SLVT cells to recover it (0.33% of cells were SLVT in R07, against a limit of 35%).

First ECO, stopped
------------------

The routed database (first detailed route, 34 minutes, 18,991 violations after the first pass and 0 at the end) had 99 setup and 32 hold misses at the session's own extraction::

   routed, extracted parasitics
   func setup WNS   -29.2 TNS    -711.9   hold WNS    -5.2 TNS     -55.3   failing setup 99 hold 32
   slew violations 0, capacitance violations 0

The ECO's combined setup and hold repair then stopped the stage::

   [WARNING RSZ-0075] makeBufferedNet failed for driver g_lane\[0\].u_lane.reconstructed\[6\]_reg/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[5\].u_lane.reconstructed\[22\]_reg/QN'
     and net '_002699_' at grid (137655, 74955): found route to 1 pins, expected 4

Rebuffering builds a buffer tree from the net's global route, and the guides of a detailed-routed net no longer reach all its pins. In R09 no setup path failed, so setup repair never rebuffered. A trial on this routed database in a separate session, with rebuffering, cloning, buffer removal and pin swaps switched off, reached +10.1 ps setup with 165 Vt swaps and 27 upsized cells and no new cell, and the hold pass then +5.0 ps with 396 buffers. Commit c0c5b92 made the ECO repair that way, and the detailed route stage ran again.

ECO
---

The second detailed route gave the same database as the first (R11). The ECO of c0c5b92 then repaired setup by Vt swap and sizing and hold in a pass of its own, on the session's own extraction, and routed what it changed:

- 525 hold buffers inserted and 188 cells swapped or resized, no other cell added;
- after the ECO's routing and a fresh extraction: setup WNS +3.6 ps at SS, hold WNS +2.2 ps at FF, no failing endpoint, no slew or capacitance violation.

These are the flow's own figures (``reports/5_3_eco.rpt``), not sign-off's. ``make views`` then built the hand-off views, whose LEF and Liberty models were committed in 5530c4c.

Sign-off, cut off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` started at 5530c4c and was cut off when the machine was replaced. The build folder went with it, so R10 has no sign-off verdict, and its figures above are the flow's. R12 built the same flow again from an empty build folder.

