Runs
====

Each row is one flow run. Timing is at SS with the func SDC. Area is the standard-cell area after the stage named, macros excluded. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cell area (um2)
     - record
   * - R01a
     - 2b7013e
     - synthesis, scan flops
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,610
     - r01_first_synthesis
   * - R01b
     - 98e1199
     - synthesis, scan flops
     - +24 (ideal clocks, no wires)
     - 0
     - -8.7 (input ports, before repair)
     - not run
     - not run
     - 10,566
     - r01_first_synthesis
   * - R02a
     - 98e1199
     - detailed placement
     - -46.8
     - -1,808
     - +10.7
     - not run
     - not run
     - 10,665
     - r02_first_placement
   * - R02b
     - 7b38ff6
     - detailed placement
     - -17.3
     - -61
     - +10.6
     - not run
     - not run
     - 10,546
     - r02_first_placement
   * - R03
     - 1e30737
     - clock trees, repair (placement parasitics)
     - +0.6
     - 0
     - +1.1 (FF)
     - not run
     - not run
     - 11,422
     - r03_scan_and_clock_tree
   * - R04
     - 17a35d5
     - global route, repair
     - -12.3
     - -249
     - -0.2 (FF)
     - 0
     - not run
     - 11,483
     - r04_global_route
   * - R05
     - 78638f9
     - detailed route
     - -22.2 (global route, after repair)
     - -346
     - -3.7 (FF)
     - 0
     - 0 (router)
     - 11,622
     - r05_route_rebuild
   * - R06
     - edaa9cb
     - sign-off (full run)
     - +2.1 (sign-off, extracted)
     - 0
     - -18.5 (FF), -29.5 (shift FF)
     - 0
     - 0 judged
     - 11,502
     - r06_first_signoff
   * - R07
     - edaa9cb (clean checkout)
     - sign-off (full run)
     - +2.1 (sign-off, extracted)
     - 0
     - -18.2 (FF), -29.9 (shift FF)
     - 0
     - 0 judged
     - 11,502
     - r07_clean_signoff
   * - R08
     - edaa9cb (R07's databases)
     - study of R07's failing paths, no flow run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r08_hold_slew_causes
   * - R09
     - 3704675 (on R05's global route)
     - detailed route and ECO
     - -2.5 (ECO, extracted)
     - -5
     - +3.8 (FF)
     - 0
     - 0 (router)
     - not measured
     - r09_eco_trial
   * - R10a
     - b5c77fe (clean checkout)
     - detailed route; ECO stopped with RSZ-0074
     - -29.2 (routed, extracted)
     - -712
     - -5.2 (FF)
     - 0
     - 0 (router)
     - not measured
     - r10_closure_signoff
   * - R10
     - c0c5b92 (clean checkout, staged)
     - detailed route and ECO to GDS and views; sign-off cut off by the machine's replacement
     - +3.6 (ECO, extracted)
     - 0
     - +2.2 (FF)
     - 0
     - 0 (router)
     - not measured
     - r10_closure_signoff
   * - R11
     - bfa27c5, b5c77fe
     - repeatability study and CI time
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r11_repeatability_and_ci
   * - R12
     - 5530c4c, sign-off at af17c8b (clean checkout)
     - sign-off (full run), SIGNOFF FAIL
     - +7.9 (sign-off, extracted)
     - 0
     - +2.5 (FF)
     - 0
     - 25,988 judged
     - 11,529
     - r12_clean_build_signoff
   * - R13
     - dfd6075, 4282e70 (on R12's databases)
     - trials of the ECO route, fill check and GDS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r13_eco_fill_gds_trials
   * - R14a
     - 4282e70, sign-off at af56ec4 (clean checkout, staged)
     - ECO with a full route; sign-off stopped at its DRC failure
     - +4.7 (ECO, extracted)
     - 0
     - +3.6 (FF, ECO)
     - 0
     - 24,955 V1.M2.EN.2 and more
     - not measured
     - r14_release_signoff
   * - R14
     - 3b7c9d5, sign-off at 3b7c9d5 (clean checkout, staged)
     - sign-off (full run), SIGNOFF PASS
     - +4.7 (sign-off, extracted)
     - 0
     - +3.6 (FF)
     - 0
     - 0 judged
     - 11,733
     - r14_release_signoff
   * - R15
     - f5b0a4e (clean checkout, empty build folder)
     - sign-off (full run), SIGNOFF FAIL on rebuilt views
     - +3.4 (ECO, extracted)
     - 0
     - +5.2 (FF, ECO)
     - 0
     - 0 judged
     - not recorded
     - r15_release_1_0_check
   * - R16
     - 473453a (stages 3_2 and 4_2, three runs each and three under another allocator setting)
     - clock tree repair
     - +0.1 (placement parasitics)
     - 0
     - +4.4 (FF, placement parasitics)
     - not run
     - not run
     - not measured
     - r16_repeatability
   * - R17
     - 473453a with trial settings of global placement
     - detailed placement
     - -19.5 as it stands; -126.9, -41.9, -46.3 in the trials
     - -87.6 as it stands
     - +10.6
     - not run
     - not run
     - not measured
     - r17_placement_speed
   * - R18
     - 473453a (release build from an empty folder, and the development build beside it), sign-off at eb4f0b2
     - sign-off (full run) and the release bars
     - +2.9 (sign-off, extracted)
     - 0
     - +5.7 (FF)
     - 0
     - 0 judged
     - 12,003
     - r18_release_1_1
   * - R19
     - eb4f0b2, final database of R18
     - the ECO's full reroute with no repair
     - +6.5 after the reroute (+2.9 before)
     - 0
     - +5.4 (FF; +5.7 before)
     - not run
     - 0 router violations
     - 12,003
     - r19_reroute_probe
   * - R20
     - 5b51c84 (release build from an empty folder, and the development build beside it), sign-off at 5510a44
     - sign-off (full run) and the release bars
     - +2.7 (sign-off, extracted)
     - 0
     - +6.0 (FF)
     - 0
     - 0 judged
     - 11,951
     - r20_release_1_1_port_registers
   * - R21
     - 5510a44, final database of R20
     - the ECO's full reroute with no repair
     - +2.8 after the reroute (+2.7 before)
     - 0
     - +6.0 (FF; +6.0 before)
     - not run
     - 0 router violations
     - 11,951
     - r21_reroute_probe
   * - R22
     - 3a8625b (clean checkout, empty build folder, another machine; build inputs of 5b51c84)
     - sign-off (full run), SIGNOFF PASS
     - +2.7 (sign-off, extracted)
     - 0
     - +6.0 (FF)
     - 0
     - 0 judged
     - 11,951
     - r22_release_1_1_check
   * - R23
     - 1e91092 and 42698b1, final database of the 1.1 base (built at 3a8625b)
     - the metal-only ECO of 1.2: 58 nets rerouted, no cell added, moved or resized
     - +13.0 on the minimum, +78.3 on bit 27 (flow extraction, the changed paths only)
     - not run
     - +28.8 (FF, the changed paths only)
     - not run
     - 0 router violations
     - 11,951
     - r23_eco1_metal_only
   * - R24
     - 643e123 (fresh clone; 1.1 base built at 3a8625b from an empty folder, ECO and views at 61c98f8)
     - release 1.2: make signoff of both configurations, SIGNOFF PASS for each, and --release of 1.2, SIGNOFF PASS
     - +2.7 (sign-off, extracted, both)
     - 0
     - +6.0 (FF, both)
     - 0
     - 0 judged
     - 11,951
     - r24_release_1_2
