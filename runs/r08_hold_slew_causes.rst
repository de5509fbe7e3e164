R08 hold and slew misses of R07, by cause
=========================================

We read every failing path of R07 (commit edaa9cb) before changing the flow. The paths were timed in OpenSTA on the sign-off database and SPEF with the FF libraries and one mode at a time, as sign-off does, and the same endpoints were timed again on R07's global route database with the flow's estimate. The study scripts are not part of the flow. The fixes below went into commits 3704675 and b5c77fe, and their effect is in the record of the next clean run.

Hold at the chain heads
-----------------------

The worst path in both modes starts at a scan input::

   scan_in[0] (input external delay)      235.1 ps   func, core_clk mean arrival at FF
   hold14611/Y, scan_in_buffer_0/Y, wire  +25.6 ps
   u_ingest.g_store[58].word[11]_reg/SI   260.7 ps   data arrival
   capture clock (behind an entry gate)   276.9 ps   + 8.0 uncertainty + 5.7 hold time
   slack                                  -18.2 ps (func), -29.9 ps (shift)

A chain head sees the port's 0 ps minimum delay against the mean clock arrival, and a head flop behind a clock gate clocks about 42 ps after the mean at FF, so the path is a hold path by construction. In shift the miss was 12 ps deeper because the shift SDC budgeted every ``scan_in`` against both clocks, so the core chains were also held against ``cfg_clk``'s mean arrival (223.4 ps at FF). Chains 0 to 5 hold only ``core_clk`` flops and chains 6 and 7 only ``cfg_clk`` flops.

Fix, at the stitching and in the constraints:

- each scan port is budgeted against the clock of its own chain in both SDCs, and the stitch stops with FLW-608 if the split of chains between the clocks ever changes;
- four BUFx2 follow each scan input buffer at the chain head, about 40 ps at FF and 90 ps at SS against the 380 ps left of the functional input budget.

The new shift SDC alone, timed on the R07 database, moves the worst shift hold from -29.9 to -18.2 ps (``scan_in[0]``, as in func). The heads of the two ``cfg_clk`` chains stay at -13.7 ps (``scan_in[7]``) and -9.0 ps (``scan_in[6]``) in shift, and func now holds them against ``cfg_clk`` too, so the head delay is needed on every chain.

Hold at the SRAM write pins and the stream registers
----------------------------------------------------

Of the 80 func misses, 37 end on the write pins of bank 0 (up to -12.1 ps) and bank 1 (up to -4.2 ps) and 26 on the D pins of their write-data registers fed from ``s_axis_coef_tdata`` (up to -6.2 ps). Another 15 are SI pins and 2 are D pins of lane control registers, all under 5 ps. The other banks have 20 ps or more. The cause is the SRAM clock arrival:

.. list-table::
   :header-rows: 1

   * - bank
     - SRAM clock at FF, CTS estimate (ps)
     - write-pin hold at CTS, before repair (ps)
     - write-pin setup at CTS (ps)
   * - 0
     - 294.5
     - -76.4
     - +75.2
   * - 1
     - 259.9
     - -48.5
     - +33.3
   * - 2, 3
     - 231.3, 225.5
     - +21.6, +20.0
     - +73.5, +72.9

Banks 0 and 1 sit in the north-west corner, far from the clock root. The tap search of the tree stage moved their SRAM buffers up to the root branch, and from there the clock runs through 14 repeaters (one every 20 um) to bank 0, so it arrives 74 ps later than at bank 2 (310.8 against 236.6 ps after routing). Their write-data registers clock at about 224 ps, close by, and the SRAM asks for 50 ps of hold. An earlier tap is not available, and an earlier clock would cost the address setup, which is only 33 ps at bank 1. So these pins depend on hold buffers, which repair placed at global route with 5 ps of margin. Routing then took about 10 ps back (next section). The stream registers of banks 0 and 1 are port registers clocked up to 22 ps after the mean arrival, inside the 47 ps window that the port rule allows, with 27 ps from pin to D, and they lost their margin in the same way.

Hold lost between global route and sign-off
-------------------------------------------

For the 80 failing endpoints, slack at sign-off against the flow's estimate at global route (means over the 80, ps):

.. list-table::
   :header-rows: 1

   * - change from global route to sign-off
     - mean
     - worst
   * - slack
     - -8.9
     - -26.1 (scan_in[0] to its head flop)
   * - launch clock arrival
     - -10.7
     -
   * - capture clock arrival
     - -10.8
     -
   * - data path delay
     - -8.4
     - -20.5

The clock moves the same way at both ends, so the loss is in the data delay. The estimate was slower than the routed wires. ``scripts/rc_correlate.tcl`` timed all 71,034 routed signal nets of R07 both ways: the platform's layer capacitance gave 1.69 times the extracted wire capacitance (median; mean 2.16). A fit of capacitance per layer to the extraction (``scripts/rc_fit.py``) brings the median to 1.30 and lowers M2 and M3 by 24%:

.. list-table::
   :header-rows: 1

   * - layer
     - platform (fF/um)
     - fitted (fF/um)
   * - M2
     - 0.185
     - 0.140
   * - M3
     - 0.154
     - 0.116
   * - M4
     - 0.189
     - 0.178
   * - M5
     - 0.172
     - 0.157
   * - M6
     - 0.176
     - 0.181
   * - M7
     - 0.147
     - 0.157

Fix: the global route stage, where the last repair before routing is judged, sources the fitted capacitance (``flow/layer_rc.tcl``, generated by ``scripts/rc_fit.py``). The resistance stays the platform's, because the estimate's net resistance could not be read back for the comparison. The rest of the gap (median 1.30) lies in short nets, whose global route length is longer than their routed one, and is left to the ECO below.

We did not widen the hold margin. A hold repair at 20 ps on R05's global route, run again with the added cells counted by name, found 9,753 endpoints inside that margin (475 at 5 ps), most of them SI pins fed straight from the previous flop::

   [INFO RSZ-0046] Found 9753 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 907 hold buffers.
   cells 87604 before, 98669 after; added: hold* BUFx2_ASAP7_75t_L 11065

Every one of the 11,065 new cells is a BUFx2 hold buffer. The tool's figure of 907 is not a count of cells. A margin that buffers 9,753 paths, of which 80 failed at sign-off, would cost 4.7% of cell area, so the margin stays at 5 ps.

Slew
----

All 22 pins over the 0.32 ns limit at FF, and the one at SS, are loads of one net::

   net8077   driver place8078/Y (BUFx10)   fanout 100 (49 OA211x2/A1, 50 NAND2x1/A, 1 BUFx3/A)
             pins within 17 x 11 um         slew 0.334 ns at FF, 0.320 ns at SS

It is a leaf of the buffer tree that repair_design built at detailed placement, where only the SS libraries are loaded. The FF libraries give the same pins about 20% more input capacitance (NAND2xp5 A: 0.574 against 0.477 fF), so the routed slew is larger at FF than at SS. The global route repair saw no slew miss with its estimate. Fix: repair_design keeps slew 10% inside the limit at detailed placement and at global route.

ECO on the routed database
--------------------------

The earlier trial (R07 record) ran ``detailed_route`` in a new session on the repaired routed database and counted 832,865 violations halfway through its first pass. The router keeps a record of changed nets only in the session that routed. A new session reads every wire already in the database as part of its net and routes every net again from the guides, so the old wires are counted against the new ones. The ECO (``flow/eco.tcl``) therefore runs at the end of the detailed route session: extraction, slew and capacitance repair with 5% margin, hold repair with 5 ps margin and setup repair, legalization of the new and resized cells only, incremental global route, and a second ``detailed_route`` that routes the changed nets. It writes ``5_3_eco.odb`` beside ``5_2_detail_route.odb``, and fill starts from it.

Not checked here
----------------

- The fixes were not timed before the next full run. The SRAM clock arrival of banks 0 and 1 is unchanged.
- The shift mode's own head paths were not timed with the new SDC on the R07 database.
