R23 the metal-only ECO of release 1.2
=====================================

The ECO of release 1.2 (``make eco1``, ``flow/eco1.tcl``) ran on the final database of the 1.1 base, in the development build at 1e91092 and 42698b1. That base was built from an empty folder at 3a8625b in a fresh clone (5,056 s for ``make gds views``) and copied into the development build, and ``make digests digests-check`` printed ``DIGESTS PASS every stage equals the released base`` before each ECO run. The ECO ran at 8 threads.

Cut points and spares
---------------------

The script found the points by query on the 1.1 netlist (``reports/eco1_points.txt``). The ranking signal is the output of ``_078941_`` (AO21x1), whose tree has five nets. Synthesis spread the best term of the minimum's enable over 35 gates where the valid bit of the last stage meets that tree: AND2, AND3 and NAND2 gates and the A1 inputs of 25 AO21 gates, plus one OR3 on the valid bit's complement. One NAND2 of them (``_078968_``) also makes the load of the best-tag registers, so the patched RTL loads ``best_tag`` with the minimum. 32 of the gates hang on one buffer (``place7945``) together with the stage's clock gate, so the clock gate's enable moved up to the buffer's input net and the buffer took the qualified valid bit. The tag muxes of result bits 15:8 are OA21 gates whose A1 input is ``tag_3``. Every qualified gate reaches only the minimum and the best-tag registers, and every mux only its result bit.

17 spares in five groups were used, each the nearest free spare of its kind to its loads (distance from the spare's centre to the centroid of the pins it serves)::

   spare_g19_nor_0    NOR2x1   eco1_ranked_valid      12.93 um   valid & ~error
   spare_g08_inv_1    INVx2    eco1_ranked_valid_n    11.07 um   its complement, for the OR3
   spare_g19_nor_1    NOR2x1   eco1_ranked_bit         9.69 um   result bit 27
   spare_g30_oai_0    OAI21x1  eco1_keep_best_n       21.96 um   ~(error & ~none_yet)
   spare_g20_inv_1    INVx2    eco1_keep_best         21.19 um   error & ~none_yet
   spare_g31_nor_0    NOR2x1   eco1_tag_mux_0_term    20.66 um   tag mux 0 (AOI21 form)
   spare_g20_aoi_0    AOI21x1  eco1_tag_mux_0         21.25 um
   spare_g31_nor_1    NOR2x1   eco1_tag_mux_1_term    16.01 um   tag mux 1 (AOI21 form)
   spare_g31_aoi_0    AOI21x1  eco1_tag_mux_1         16.34 um
   spare_g20_oaiw_0   OAI22x1  eco1_tag_mux_2         16.01 um   tag mux 2
   spare_g31_nand_0   NAND2x1  eco1_tag_mux_3_term    15.31 um   tag mux 3 (OAI21 form)
   spare_g31_oai_0    OAI21x1  eco1_tag_mux_3         16.71 um
   spare_g20_aoiw_0   AOI22x1  eco1_tag_mux_4         13.10 um   tag mux 4
   spare_g30_aoiw_0   AOI22x1  eco1_tag_mux_5         15.58 um   tag mux 5
   spare_g30_oaiw_0   OAI22x1  eco1_tag_mux_6         12.99 um   tag mux 6
   spare_g30_nor_0    NOR2x1   eco1_tag_mux_7_term    10.02 um   tag mux 7 (AOI21 form)
   spare_g30_aoi_0    AOI21x1  eco1_tag_mux_7         10.77 um

No spare flop and no hold buffer was needed.

Route
-----

The ECO routes only the nets that gain or lose a pin: 40 nets of the base (among them the valid, error, tag and best-tag flop outputs, bits 57 and 58 of the minimum, two nets of the ranking tree and 12 tie nets of the spares) and 17 new ones. Their wires are destroyed, ``global_route -end_incremental`` gives them new guides, and ``detailed_route`` runs in the same fresh session with every other wire in place. R12 and R13 had failed at this in another setting (a second route in the routing session, and a route over 3,000 new buffers with the wires of the rest in place, which routed every net again).

.. list-table::
   :header-rows: 1

   * - attempt
     - database
     - result
   * - trial
     - a copy of the 1.1 ``5_2_detail_route.odb`` (no fill, no ECO buffers), 3 threads
     - 57 nets rerouted, 0 violations after 1,797 s. Its DEF against the base's: 40 existing nets differ, all of them on the list, and the other 85,049 are unchanged, router patches included
   * - 1
     - the 1.1 ``6_final.odb``, 8 threads
     - stopped in the router's first optimization pass at 70%: ``[ERROR DRT-1231] Pin _137054_/Y does not have access point``. ``_137054_`` is an OA211x2 at (233.9, 17.0) um whose net ``_071940_`` the change does not touch. The fill and the neighbours' wires left its pin no access point when the router reopened that area
   * - 2
     - the same, with ``_071940_`` rerouted too
     - 58 nets rerouted, 0 violations after 707 s (``ECO route: 0 violations after 707 s``), antennas clean, 725 s for the stage

The remedy is the one the sign-off command's notes give for DRT-1231 in an ECO: destroy that net's wire as well and route again. The script now carries that pin, and the make rule runs the stage again with any other pin that a route names (at most four rounds). Against the base's DEF the ECO's differs in 41 existing nets, all of them on the list, and the other 88,369 nets are unchanged text for text. Sign-off's ``frozen`` check (development run, ``--only frozen``) passed all 11 items and measured::

   cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 58

Its first run held the layers M1 to M7 by mistake, since ``layers`` names the layers that must not change, and failed on the ECO's own wires. The configuration now holds V7, M8, V8 and M9. Total wire grew from 514,632 um to 515,258 um.

Timing of the changed paths
---------------------------

``make eco1-paths-before`` and ``make eco1-paths-after`` read the same paths on the base and on the ECO, with the flow's SDC (``scan_en`` low), the flow's extraction (OpenROAD's RC patterns) and both corners, so the figures are the flow's and not sign-off's. Worst slack of each group, in ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup at SS before
     - after
     - hold at FF before
     - after
   * - block minimum (59)
     - +8.4
     - +13.0
     - +33.4
     - +33.2
   * - best tag (8)
     - +41.0
     - +44.3
     - +23.0
     - +28.8
   * - result bit 27
     - +177.0
     - +78.3
     - +59.2
     - +60.2
   * - result bits 15:8
     - +60.4
     - +53.4
     - +25.1
     - +33.6

Every path through the ranking signal keeps positive slack. Bit 27 lost 98.7 ps to the NOR2 and its wire, out of the 177 ps that it had, and the tag bits lost 7 ps to the muxes. The minimum gained 4.6 ps. The likely cause, not traced path by path, is that the ranking tree's net ``_019091_``, which fed bit 27 and lies on the minimum's paths, lost that load and its far wire. The ``core_clk`` paths of the rest of the block keep their wires, so their timing moves only through coupling to the rerouted nets. The committed Liberty models of 1.2 differ from 1.1's by up to 2.8 ps at SS and 1.3 ps at FF, on ``m_axis_res_tdata[21]``, which we take to be that coupling. Sign-off's timing of the ECO is in R24.

Not done here
-------------

- No hold buffer was placed, since no path lost hold.
- The trial and the two rounds ran in the development build; the release build ran the stage once more from its own copy of the base (R24).
- The flow's extraction is not sign-off's, and the figures above are the flow's.
- A sign-off run of the development build (``--out`` of its own, not recorded) failed ``equiv`` on the eight best-tag registers, because its synthesis of the patched RTL was older than the change that loads ``best_tag`` with the minimum. ``make signoff`` makes that synthesis first, and the release build's run passed ``equiv`` (R24). The same run failed the fault ``model_view_of_1_1`` as R24's first run did, and ``record``, since ``runs/signoff.csv`` had no figures of 1.2 yet. Its other 29 checks passed.
