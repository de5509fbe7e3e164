R11 repeatability of the flow, and CI time
==========================================

Repeatability
-------------

R05 and R07 were built from the same committed flow and gave slightly different results (hold -18.5 against -18.2 ps, 24 against 22 slew pins). We compared the two builds stage by stage, by the stage stamps (a hash of each stage's inputs) and by a content dump of each database (instances, masters, locations, orientations, connections), not by file bytes.

- The stamps of stages 2_1 to 4_2 are equal. The databases of 2_1 to 4_1 and the netlist written by 4_2 are identical.
- ``4_2_cts_repair.odb`` is the first database that differs, in three cell orientations only: ``sram_clock_repeater_6`` and ``_7`` swap between R0 and MY, and ``hold8699`` is MY in R05 and R0 in R07. The logs differ only in the mirroring step (27,973 against 27,972 cells mirrored).
- The 5_1 stamps differ only through that input. Global route run again at 4 threads on R07's 4_2 reproduced R07's 5_1 byte for byte, so global route repeats for a given input.
- A third run of 4_2 on the same input and thread count gave a third mirroring result (27,973 mirrored, a different HPWL).

The cause is ``optimize_mirroring`` at the end of ``flow/cts_repair.tcl``. It visits nets in an order that follows their addresses in memory, and it breaks ties by that order. In the stage the heap layout depends on the repair that ran before it at 4 threads, so it changes from run to run. On one database, a different allocator setting (``GLIBC_TUNABLES`` mmap threshold) alone flipped the same three cells and two more, while six fresh sessions with the default allocator agreed. Thread count, seeds and file order are not the cause. ``flow/detail_place.tcl`` runs the same command after its repair and has the same exposure, although its results agreed between R05 and R07.

The pin is to run ``optimize_mirroring`` in a session of its own that only reads the legalized database, or to drop it (it saves 1.2 to 1.7% of wire length). It is not made here. It changes the clock tree repair stage, and every stage after it would have to be rebuilt within this session's closure run. It stays open in the README.

Detailed routing repeats at a fixed thread count. In R10 the detailed route stage ran twice on the same global route database at 12 threads (the first run's ECO stopped, R10), and the two ``5_2_detail_route.odb`` files are identical byte for byte (MD5 6696b4fa8165860fa81162765d007698), with 18,991 violations after the first pass both times. R09 routed R05's global route again at 10 threads and got R05's 19,115 after the first pass, but its final routes were not compared with R05's. The differences between R05 and R07 therefore come from the clock tree repair stage above and nothing later.

Global placement at 12 threads gave a database byte-identical to the one at 4 threads.

CI time
-------

``.ci/run`` in a fresh clone with an empty build and an empty HOME, on this machine while a detailed route of about 8 threads ran beside it (1-minute load median 14 to 15, about 22% CPU steal):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - synthesis
     - global placement
   * - before
     - bfa27c5, make -j 3, placement at 4 threads
     - 35:27, passed
     -
     - 22:35
   * - after
     - b5c77fe with the CI changes, make -j 4, placement at 12 threads
     - 31:57, passed
     - 8:23
     - 19:57

Global placement stays most of the time because its timing-driven passes run on about one core, so more threads barely help. The same placement without ``-timing_driven`` took 128 seconds at 4 threads, and the floorplan check and ``signoff run --early`` passed on it. A CI-only switch for timing-driven placement would change ``flow/global_place.tcl``, an input of every stage's stamp, and was not made in this session for the same reason as the pin above. CI still misses its 20-minute aim. Before these changes it took about 24 minutes on a quieter machine (the clean clone of bfa27c5). The time after them on an idle machine was not measured.
