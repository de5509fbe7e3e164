R13 trials on R12's databases: ECO route, fill check and GDS
===========================================================

Run: OpenROAD and KLayout sessions on copies of R12's ``5_2_detail_route.odb``, ``5_3_eco.odb`` and ``6_final.def``, with the flow scripts of the commits named below. Nothing here was streamed or passed through sign-off; the build with the fixes is R14.

ECO route in a fresh session
----------------------------

``flow/eco.tcl`` of commit dfd6075, run on R12's routed database in a session of its own at 8 threads: the repair as in R12 (537 hold buffers, 185 cells resized; the resizer had already taken the wires off the 1,642 nets on those cells), an incremental global route, then ``detailed_route``. Its first pass counted::

   Completing 20% with 0 violations.
   Completing 30% with 826456 violations.

as R05's trial in R09's time had (832,865): the router routes every net again from its guides over the wires that are there. The trial was stopped. Commit 4282e70 destroys every signal wire after the repair and routes the block again from the guides, which keeps the global route of the nets that the repair did not touch. That code ran on the same database up to its route, with the router replaced by a stub: ``repair_design`` at a 10% margin buffered one net, setup repair resized 190 cells (164 Vt swaps, 26 upsized) to +10.1 ps, hold repair at a 10 ps margin found 3,352 endpoints and reported 3,321 buffers (+1.4% area), and the wires of 80,256 nets were destroyed.

Slew repair over the extraction
-------------------------------

``repair_design -slew_margin 5 -cap_margin 5`` on R12's ECO database, with its extraction read for both corners, found the net that sign-off failed and buffered it::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

so the resizer reads the extracted parasitics despite ``EST-0027``.

GDS of a wire end with an extension of 0
----------------------------------------

``flow/def2gds.py`` of commit a3e7608 on R12's final DEF rewrote 411 wire ends. At the first site that sign-off named, M2 at (190.374, 11.727) um on net ``_001439_``, the old GDS has the path 190.377 to 190.926 um and the new one 190.371 to 190.926 um plus the 190.377 to 190.389 um end, which is the database's pair of segments.

Fill check in tiles
-------------------

``flow/finish.tcl`` of commit dfd6075 on R12's ECO database: filler and decap placement, then the router's checker (``drt::check_drc -box``) on 50 tiles of about 27 x 27 um, each split into four while any marker type reached the cap of 10,000. Checked by hand first, one 5 x 4 um box at the result pins held 1,138 markers (235 shorts, 530 "Rect Only"), and an 18 x 18 um box near the origin 229, so the markers are dense where M1 is used. The trial ran the checker more than 200 times, at 15 s and more each since every run sets up the router again, and was stopped by its 50-minute limit before its first pass ended. Commit a2388f7 fills with plain filler only: decaps are left out of this release.
