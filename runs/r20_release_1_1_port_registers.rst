R20 release 1.1: port registers on the clock tree
=================================================

Cause
-----

R18 failed sign-off on one port register, ``u_result_queue.g_entry[1].word[107]_reg``, the last flop of scan chain 0, which clocked 77.6 ps after the core_clk mean at SS. The tree stage's log of R18 shows how it got there. The port-register step came first and moved the register onto its queue entry's root net::

   port register u_result_queue.g_entry[1].word[107]_reg: 30.2 ps off the mean, 14.5 ps on clknet_0_u_result_queue.g_entry\[1\].entry_clk

That net then reached registers far from its buffer, and the long-leaf step that followed split them off onto four new buffers, each placed out at its registers and fed from the buffer's input net, which is the output of the entry's clock gate::

   clknet_0_u_result_queue.g_entry\[1\].entry_clk: 7 far registers moved to clock_leaf_57
   clknet_0_u_result_queue.g_entry\[1\].entry_clk: 4 far registers moved to clock_leaf_58
   ...

The weak ``ICGx1`` then drove four long wires, and the whole entry clocked about 150 ps after the mean.

Fix
---

``flow/cts.tcl`` at 5b51c84, three changes:

- the long-leaf split runs before the port-register step, so that a register that the step places is not moved again;
- the port-register step moves a register only to a leaf net of its own branch, one that already clocks registers and has a pin within 20 um of it;
- below a clock gate, a split buffer stands beside the leaf buffer and drives the long wire itself, so that the gate's output stays short. In this build no slow leaf below a gate was split, so that branch of the step did not run.

The scan stitching is as in R18, so chain 0 still ends on ``word[107]_reg``.

The tree stage's log of the release build::

   56 buffers added on split leaf nets
   port register u_result_queue.g_entry[1].word[107]_reg: 29.8 ps off the mean, 27.2 ps on clknet_4_12_0_u_result_queue.g_entry\[1\].entry_clk
   port register s_axil_rdata[3]_reg: 62.7 ps off the mean, 17.7 ps on clknet_4_3__leaf_cfg_clk_regs
   port register s_axil_rdata[4]_reg: 62.7 ps off the mean, 16.1 ps on clknet_4_1__leaf_cfg_clk_regs
   3 port registers moved to another clock net
   core_clk slow: port registers within +32.0 ps of the mean (u_result_queue.g_entry[1].word[107]_reg)
   core_clk fast: port registers within -18.3 ps of the mean (m_axis_res_tdata[28]_reg)
   cfg_clk slow: port registers within +36.4 ps of the mean (spare_g51_flop_cfg_clk_0)
   cfg_clk fast: port registers within +39.7 ps of the mean (spare_g51_flop_cfg_clk_0)

The last four lines are a report added to the stage, at placement parasitics after legalization.

Trials at the tree stage
------------------------

R18's record proposed to end each chain on an ungated flop near its ``scan_out`` pin. That was tried first, on the same placed database, and dropped. Stitching took the six core_clk spare flops nearest the west edge and two configuration registers as the chain ends, 14 to 47 um from the pins. At the tree stage those spare flops clocked 37 to 46 ps after the mean (R18's sign-off had them 35 to 45 ps after it at SS): the ungated register tree runs later than the mean, which the gated branches pull early. The port-register step then had to make them earlier:

.. list-table::
   :header-rows: 1

   * - trial at the tree stage (placement parasitics)
     - core_clk port registers, worst off the mean at SS
     - worst clock-pin slew
   * - R18 as built
     - +75.6 ps
     - 37.9 ps
   * - ungated chain ends, registers moved to any net of the branch with a pin within 20 um
     - +25.7 ps
     - 144.3 ps (spare flop on a trunk net), 208.6 ps on ``s_axil_rdata[3]_reg``
   * - ungated chain ends, each moved register on a BUFx4 of its own, any net with a pin within 20 um
     - +55.1 ps (6.1 ps expected: the buffer sat at the trunk's far end)
     - 37.9 ps
   * - ungated chain ends, own BUFx4, nets driven from within 30 um, measured again after each move
     - +72.2 ps (no ungated net near the west edge is earlier)
     - 37.9 ps
   * - R18's chain ends, long leaves first, leaf nets within 20 um (taken)
     - +32.0 ps (-18.3 ps at FF)
     - 37.9 ps

The register tree near the west edge offers no earlier net, so an ungated chain end stays late, and the taken fix leaves the stitching alone.

At the tree stage of the taken fix, core_clk's register skew is 86.9 ps at SS (R18: 150.6; R14 at its final database: 77.0), the 56 long-leaf splits are those of R18 less the four of queue entry 1, and cfg_clk's port registers are within +36.4 ps at SS and +39.7 ps at FF of their window of 94.1 ps.

Builds
------

Two builds of 5b51c84 ran side by side on one machine, each with ``make gds views`` at the flow's thread counts (8 for placement and repair, 8 for detailed routing and the ECO):

- the release build: a fresh clone of 5b51c84 with an empty build folder, synthesis included, from 02:32;
- the development build: the project's checkout, whose stages up to the scan stitching were R18's (their inputs had not changed), from the tree stage on, from 02:30.

Stage times (s), on a machine that also ran the other build:

.. list-table::
   :header-rows: 1

   * - stage
     - release build
     - development build
   * - synthesis and scan flops
     - about 240 (Yosys 212)
     - not run (R18's)
   * - global placement, detailed placement with spare cells
     - 850, 235
     - not run (R18's)
   * - clock trees, repair
     - 433, 340
     - 357 (the trial of this commit), 261
   * - global route with decaps
     - 590
     - 581
   * - detailed route (8 threads)
     - 2,786
     - 2,665
   * - ECO
     - 3,291
     - 3,439
   * - fill; views (four stages)
     - 30; 262
     - 24; 209

The release build took 2 h 33 min from an empty folder to the views. The clock tree repair added 5,822 hold buffers (R18: 6,573; R14: 5,413), 90 setup buffers and 42 for slew, and brought hold at FF from -73.9 to +4.4 ps and setup at SS from -119.5 to +0.1 ps at placement parasitics. Global route left no overflow, and after its repair setup at SS was +0.4 ps and hold at FF +3.0 ps. Detailed routing ended with 0 violations in both builds.

Stage by stage
--------------

The two builds gave the same database at every stage, byte for byte, from ``1_scan.odb`` to ``6_final.odb``, and the same LEF, Liberty models, netlist and SDC. The SPEF files differ only in their ``*DATE`` line. The GDS files differ in 804 bytes, and read record by record with the dates of the 134 library and structure headers left out they are the same (SHA-256 7e5639e6...). Up to the scan stitching the databases also equal R18's, as their inputs did not change.

``make digests`` wrote the same file in both builds. It replaces ``runs/release_digests.txt``: the lines of ``1_scan`` to ``3_3_scan_stitch`` are R18's, and those from ``4_1_cts`` on are new. The last stage's lines::

   6_final header            1190 51ead5a1964ae3d9
   6_final components      329221 ece4c4b3e04ad122
   6_final pins              1677 dde785d339f1bb49
   6_final specialnets      93360 9b5965a3a3d83784
   6_final nets           1757766 da04d70be182ae22
   6_final guides          851041 96da4c201f467ba8

ECO
---

The ECO report of the development build (the release build's is the same, ``runs/excerpts/r20_eco.txt``)::

   routed, extracted parasitics
   func setup WNS   -18.7 TNS    -347.9   hold WNS    -2.7 TNS     -27.8   failing setup 75 hold 23
   slew violations 0, capacitance violations 0
   cells added 3321, resized 170
     added hold*: 3319
     added wire*: 1
   cells moved by legalization 3332 of 3491: mean 0.45, median 0.41, max 5.64 um
   new cells to their farthest load: mean 1.21, median 0.92, max 91.18 um; 24 over 10 um
   decaps removed 51806, placed again 50812
   after the ECO, extracted parasitics
   func setup WNS     2.7 TNS       0.0   hold WNS     6.0 TNS       0.0   failing setup 0 hold 0

The hold margin stayed at 10 ps. The farthest new cell, ``wire15137``, is a long-wire repeater 91.2 um from its farthest load. The other 23 over 10 um are hold buffers and one slew buffer, 12.9 to 21.0 um from their loads.

Clock trees on the final database
---------------------------------

``make clock-final`` (extracted parasitics, ``runs/excerpts/r20_clock_tree.txt``)::

   clock     corner sinks      count      min     mean      max     skew  off mean
   core_clk  slow  registers   8972    358.0    399.1    450.1     92.1
   core_clk  slow  SRAMs          8    360.2    438.9    490.9    130.7     +39.7
   core_clk  fast  registers   8972    222.1    245.2    280.5     58.4
   cfg_clk   slow  registers   1685    384.4    397.9    451.9     67.5
   ...
   clock     corner  count   worst ps  window ps  worst register
   core_clk  slow     301      +33.1       47.0  u_result_queue.g_entry[1].word[107]_reg
   core_clk  fast     301      +18.9       47.0  u_result_queue.g_entry[1].word[107]_reg
   cfg_clk   slow      68      +15.7       94.1  spare_g51_flop_cfg_clk_0
   cfg_clk   fast      68      +23.5       94.1  spare_g51_flop_cfg_clk_0

.. list-table::
   :header-rows: 1

   * - final database, extracted, SS
     - R14 (1.0)
     - R18
     - R20
   * - core_clk register skew
     - 77.0 ps
     - 157.4 ps
     - 92.1 ps
   * - cfg_clk register skew
     - 16.5 ps
     - 68.0 ps
     - 67.5 ps
   * - worst core_clk port register off the mean
     - 29.2 ps (sign-off, TT)
     - +77.6 ps
     - +33.1 ps
   * - hold buffers (tree repair and ECO)
     - 9,382
     - 10,464
     - 9,765

core_clk's skew is still 15 ps over R14's. The 58 cfg_clk spare flops, spread over the whole core while the configuration registers sit in the west, keep cfg_clk's skew at 67.5 ps. Neither is a limit of the specification. The end of scan chain 0 is still the core_clk port register farthest from the mean, 33.1 ps after it at SS against the 47.05 ps window.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database (``runs/excerpts/r20_hold_buffers.txt``)::

   hold buffers 9765 in 6024 chains, of 329219 instances
   source -> sink                                    buffers
   flop QN -> flop SI                                   6621
   flop QN -> logic                                     1392
   flop QN -> flop SI, logic                             495
   port -> logic                                         442
   logic -> flop D                                       364
   logic -> SRAM input                                   253
   logic -> logic                                        197
   logic -> flop SI                                        1
   flop to flop chains 4588: capture clock later than launch by median 0.9 ps (10% -3.6, 90% 12.9 ps), at FF

The shorter skew took 699 hold buffers off R18's count, most of them on logic paths (flop QN to logic: 1,545 to 1,392). Two thirds are still on scan shift paths, as in R18.

Decaps and spare cells
----------------------

``make decap-droop`` with the power of the development build's sign-off run (``runs/excerpts/r20_decap_droop.txt``)::

   region                  bins  power mW  charge pC  decaps  decap pF  own pF  droop mV  bin p90 mV
   lanes and reduction       76     11.32      15.22   10215      32.0    66.2     155.0       235.2
   SRAM band                128      5.99       8.05   18398      81.2    40.3      66.3       183.5
   other logic              140      4.34       5.84   22199      95.1    89.0      31.7        76.7
   decaps 50812, 208.2 pF at TT, on 12631 um2: 73.0% of the free sites (17294 um2)
   whole block 29.11 pC a cycle against 403.6 pF: 72.1 mV (10.3% of 0.7 V), estimate

These are estimates, as in R18. ``make check-spares`` passed on the final database, with every spare placed, tied and unused and the farthest site 18.67 um from a group (``runs/excerpts/r20_spares.txt``). The scan shift simulation on the final netlist passed 256 bits through every chain (chains of 1,495 and 1,496 flops on core_clk, 842 and 843 on cfg_clk, ``runs/excerpts/r20_scan_sim.txt``).

Worst paths
-----------

The worst setup path at SS, from the development build's sign-off run (the release build's is the same), in part::

   Startpoint: g_lane[0].u_lane.param_offset[2]_reg (core_clk)
   Endpoint: g_lane[5].u_lane.level[11]_reg (core_clk)
      0.2959 ^ u_lane_params.gen_stage_gate[2].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.4081 ^ g_lane[0].u_lane.param_offset[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
      1.1765 v place4651/Y (BUFx24_ASAP7_75t_SL)       fanout 51
      1.2659 v g_lane[5].u_lane.level[11]_reg/D          data arrival time
      1.1659 ^ u_lane_params.gen_stage_gate[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      1.2962 ^ g_lane[5].u_lane.level[11]_reg/CLK
     -0.0280    clock uncertainty
      0.0208    clock reconvergence pessimism
     -0.0204    library setup time
      0.0027    slack (MET)

It is the quantizer's offset path: a programmed offset register of the lane parameters, through about twenty gates of the add and the deadzone compare and a buffer that fans out to 51 pins, into lane 5's level register. The data path takes 857.8 ps, and the capture clock, behind another stage gate of the lane parameters, arrives 52.9 ps before the launch clock (32.1 ps after the reconvergence credit). That skew between two gated branches is what limits it. The next picoseconds would come from clocking lane 5's capture branch later, or from SLVT on the path's LVT gates (the netlist has only 266 SLVT cells, 0.30%).

The worst hold path at FF::

   Startpoint: u_result_queue.g_entry[8].word[46]_reg (core_clk)
   Endpoint: u_result_queue.g_entry[9].word[46]_reg (core_clk)
      0.2464 ^ u_result_queue.g_entry[8].word[46]_reg/CLK
      0.2783 v u_result_queue.g_entry[9].word[46]_reg/SI   data arrival time
      0.2837 ^ u_result_queue.g_entry[9].word[46]_reg/CLK
      0.0080    clock uncertainty
     -0.0256    clock reconvergence pessimism
      0.0063    library hold time
      0.0060    slack (MET)

It is a scan shift path with no logic, from one result-queue entry to the next, whose clock gates put the capture clock 37.3 ps after the launch clock (11.7 ps after the credit). The path carries no hold buffer, and why the ECO's 10 ps margin left it at 6.0 ps at sign-off was not traced. A hold buffer, or balancing the queue entries' gated branches, would win the next picoseconds.

Sign-off
--------

The development build's ``make signoff SIGNOFF_FLAGS=--record`` came first, from 04:38, to write the figures that a release run compares with. It failed only on the two pending rows, which no longer had a miss under them (``nothing fails under the pending row ...: remove the row``), and every other check and every own check passed. The rows were removed, and its views and ``runs/signoff.csv`` were committed at 5510a44.

In the release build's clone, moved to 5510a44 (the locked limits beside it through a link), ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` and, a minute later, ``signoff run --release -j 6`` with its own ``--out`` ran side by side from 05:15, about 55 minutes each beside the reroute probe below. No stage ran again. ``runs/excerpts/r20_signoff.txt``, in part::

   PASS  rebuilt      3 of 3 items passed, 1 s
   ...
   PASS  clocks       16 of 16 items passed, 1829 s
   ...
   PASS  faults       6 of 6 items passed, 323 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdo_estimator: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  scan-sim-final
   PASS  xcheck
   PASS  vt-share
   PASS  check-final
   PASS  check-spares
   PASS  clock-final
   PASS  check_overflow
   PASS  views-check
   PASS  views-check-fault

The record run wrote the same ``runs/signoff.csv`` as the development build's. The release run (``runs/excerpts/r20_signoff_release.txt``)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdo_estimator: 31 passed; not applicable: frozen, antenna, levels

The clocks items of the release build:

.. list-table::
   :header-rows: 1

   * - item
     - R18
     - R20
     - limit
   * - port_skew/func/SS/core_clk
     - 77.6 ps
     - 33.1 ps
     - 47.05 ps
   * - port_skew/func/TT/core_clk
     - 48.6 ps
     - 24.3 ps
     - 47.05 ps
   * - port_skew/func/FF/core_clk
     - 32.7 ps
     - 18.9 ps
     - 47.05 ps
   * - port_skew/func/SS/cfg_clk
     - 50.0 ps
     - 15.7 ps
     - 94.1 ps
   * - clock-pin slew at TT
     - 41.4 ps
     - 41.4 ps
     - 60 ps

Against R18's ``runs/signoff.csv``, setup slack moved from +2.9 to +2.7 ps, hold slack from +5.7 to +6.0 ps and cell area from 12,003 to 11,951 um2, with 699 fewer hold buffers.

Not done or not checked
-----------------------

- The release build ran at 5b51c84 and was signed off at 5510a44, which only added the development build's views and figures; no stage ran again. A release run needs ``runs/signoff.csv`` from a build before it, so one ``make signoff`` at a single commit from an empty folder could not also carry the release bars.
- Repeatability was shown on one machine, by two builds side by side.
- The long-leaf branch for registers below a clock gate did not run in this build, so it is untried on a real case.
- The end of scan chain 0 stays the core_clk port register farthest from the mean, with 14 ps left in its window at SS.
- The reroute probe on this final database (``make reroute-probe``) ran beside the sign-off runs and is recorded as R21.
