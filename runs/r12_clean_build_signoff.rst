R12 clean build with the routing-session ECO, and its sign-off
==============================================================

Run: a fresh clone of commit 5530c4c with an empty build folder on a new machine (R10's build folder was lost with the old one), ``make gds`` from synthesis at the default thread counts (``PNR_THREADS`` 8, detailed routing 12), then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at af17c8b, which changed only records. CI ran beside it for the first 25 minutes.

Stage times (s): synthesis about 300, floorplan to power grid 36, global placement 983, detailed placement 219, scan stitch 10, clock tree 471, clock tree repair 479, global route 736, detailed route and ECO 4,638 (detailed route 38 minutes, the ECO 2,270 s of which its route 1,719 s), fill 604, views 347.

Flow figures
------------

Global route gave the figures of R10 to the tenth of a picosecond (setup -6.9, hold -26.2 ps before repair, 299 hold endpoints; overflow 0 on every layer), except hold TNS (-2,376.7 against -2,376.9 ps), the trace of the clock tree repair's mirroring (R11). Detailed routing counted 18,899 violations after its first pass (R10: 18,991) and 0 at the end.

The ECO in the routing session (``reports/5_3_eco.rpt``, the session's own extraction, ps)::

   routed, extracted parasitics
   func setup WNS   -24.5 TNS    -702.1   hold WNS    -5.5 TNS     -73.4   failing setup 97 hold 37
   slew violations 0, capacitance violations 0
   cells added 539, resized 185
     added hold*: 539
   after the ECO, extracted parasitics
   func setup WNS     7.9 TNS       0.0   hold WNS     2.6 TNS       0.0   failing setup 0 hold 0
   slew violations 30, capacitance violations 0

Setup repair swapped 164 cells to SLVT and upsized 26 (``RSZ-0051``), and hold repair reported ``Inserted 400 hold buffers`` (``RSZ-0032``) for 539 new cells, the same kind of gap as in R08.

Sign-off
--------

Verdict SIGNOFF FAIL. The checks that failed, and their causes:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - what it found
     - cause
   * - electrical
     - slew over 0.32 ns on 30 pins at FF (0.343 ns worst), 11 at TT, 8 at SS, in both modes, all SE pins of ``u_result_queue`` registers
     - The ECO's route rerouted the scan-enable net ``net8487`` (BUFx24, 109 loads), which its repair had not touched. Its wire capacitance stayed at 12.3 fF, but the slew at its far pins went from 242 to 343 ps at FF, so the new route is more resistive. The flow's repair ran before that route and did not see it.
   * - slack
     - the pending row for hold matches nothing
     - Hold now passes at every corner in both modes; the row is stale.
   * - lvs
     - 1,047 shorts between routed nets and decap cells, and 10 database wires missing from the GDS
     - Decaps: the fill stage names every decap that a checker marker touches and replaces it by filler, but the checker keeps at most 10,000 markers of each type. On the whole block its "Short" type reached exactly 10,000, most of them between nets and at cell shapes that sign-off does not report, so the decap shorts went unnamed. Wires: see drc.
   * - drc
     - the same 10 missing wires; V1.M2.EN.2 24,610 times, M3.S.6 1,126, M2.S.6 214, V1.S.3 19, M1.W.1 16, M4.S.2 2, M2.S.2 1, in 76 of 378 windows
     - The routing session's second ``detailed_route`` wrote every net back without the router's M2 patches. The DEF of ``5_2_detail_route.odb`` has them (``NEW M2 ( 44253 43389 ) RECT ( -23 -9 0 9 )``); the final DEF has no RECT in its nets and 76,739 stacked VIA12-VIA23 pairs whose M2 is only the vias' own 28 x 18 nm, which V1.M2.EN.2 rejects. The 10 missing wires are ends like ``( 190380 * ) ( 190377 * 0 )``: KLayout draws a run of points as one path with the last point's extension of 0, so the half-width end of the segment before it (6 nm here) is lost, while OpenROAD draws each segment with its own ends.
   * - rebuilt
     - both Liberty models differ from the committed ones in 18 and 26 entries
     - The committed models came from R10's database, and this build's ECO differs.

Every other check passed, among them setup at every corner, IR drop, power, clocks, equivalence, gate-level simulation and the bench.

Fixes (R13 tried them on this build's databases, R14 is the build with them):

- ECO in a stage of its own (``flow/eco.tcl``, ``5_3_eco``), which reads the routed database, repairs, gives the changed nets new guides by incremental global route, destroys every signal wire and routes the block again from the guides. Routing only the changed nets in that fresh session did not serve (R13).
- Fill (``flow/finish.tcl``): the checker runs on 50 tiles of about 27 x 27 um, and a tile whose markers reach the cap in any type is split into four; passes repeat until no decap is named.
- GDS (``flow/def2gds.py``): a route's last segment with an explicit extension is started anew with NEW before KLayout reads the DEF, so that the segment before it keeps its end (411 such ends in this DEF).
