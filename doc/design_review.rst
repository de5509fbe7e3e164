Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. A second reading of the plan against the requirements found four more cases (DR11 to DR14). The plan for release 1.1 (decaps, spare cells and a repeatable build) was reviewed the same way before work began, which gave DR15 to DR19. The plan for release 1.2, a metal-only change on the 1.1 layout that takes candidates with a stream error out of the ranking of their block, was reviewed the same way before work began, which gave DR20 to DR24. Findings carry DR numbers so that they cannot be read as run numbers. Each finding below has the case that fails, its severity, the fix taken and the test or run that covers it. A run named by a word is a run of the testbench (``+test=NAME``) described in the verification plan, and a run named by number (R01 and on) is a flow run with its record in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A single parameter register for "the current candidate" is reloaded by the next candidate while the previous one is still in the lanes, reduction and cost, so neighbours that differ in slot, component or size are priced with the wrong scale, rate row, lambda or norm.
     - high
     - Every lane cycle and accumulator carries its candidate's control. Lane parameters are selected one stage ahead of each stage that uses them, and the cost stage selects lambda and norm from the carried slot and size.
     - run ``neighbours``
   * - DR2
     - One set per candidate and a set closed on ``tlast`` leave the ingest stalled for half the time on a 32x32 followed by four 8x8 candidates.
     - high
     - A set packs candidates at consecutive group addresses and is handed over at a candidate boundary once the read set is empty. ``tlast`` does not close a set.
     - run ``mixed``
   * - DR3
     - A registered ``tready`` or ``tvalid`` still high at the first edge of a reset completes a transfer that the reset then discards.
     - high
     - Each reset is registered at its pin, and every handshake output is gated by a registered copy of its reset at the port.
     - runs ``core_reset``, ``cfg_reset``
   * - DR4
     - Rewriting a QP slot takes about ten AXI4-Lite writes, so candidates on that slot see a mix of old and new values that the model cannot reproduce.
     - medium
     - A busy bit per slot. Software rewrites a slot only while its bit is clear, and the specification states the outcome when it does not.
     - run ``reprogram``
   * - DR5
     - A 36-bit distortion sum saturates at one eighth of full scale, so two poor candidates tie and the worse one is kept.
     - medium
     - Sums and products keep full width. Only the reported fields and the cost field saturate, and the ranking uses the full-width cost.
     - run ``extremes``
   * - DR6
     - The latency budget left out the extra lane windows of the last group, which brings some lane counts to exactly 20 cycles.
     - medium
     - The budget counts every window. At 8 lanes it plans 17 cycles from the last group's read.
     - run ``latency`` (``FIGURE result_latency``)
   * - DR7
     - A ``cfg_clk`` strobe is seen at two ``core_clk`` edges, so an error set between them is cleared unseen.
     - medium
     - Commands act on the rising edge of the configuration pulse, at exactly one core edge, and a set in that edge wins over the clear.
     - run ``clear``
   * - DR8
     - A 32x32 cut short by ``tlast`` reads SRAM rows that it never wrote, whose contents differ between RTL and gate-level starts.
     - medium
     - The candidate keeps its beat count, and every row it did not write reads as zero. Its result carries the error flag.
     - run ``errors``, gate-level runs from random and all-ones starts
   * - DR9
     - The cell and area estimate left out hold and scan buffers, so the planned outline runs above 46%.
     - medium
     - SRAM clocks are hung late on the register tree to cover their hold, and the outline is set from the scanned netlist's measured area.
     - first placement run record
   * - DR10
     - The sizing rule can select 9 lanes, which the 8-coefficient ingest cannot keep busy.
     - medium
     - None to the range, which the requirements set. We keep 8 where two counts lie about equally near.
     - first synthesis run record
   * - DR11
     - One quantizer shift and offset per slot misprices a TU against its splits. With QP 28 at 8 bits, a 4x4 coefficient that should give level 1 gives level 8 under a shift programmed for 32x32.
     - high
     - Quantizer shift, remainder shift and offset are adjusted by TU size (one bit of shift and a doubled offset per halving of the width), in the RTL and the C model.
     - run ``extremes`` (a 4x4 and a 32x32 on one slot), run ``neighbours``
   * - DR12
     - Distortion scales with the square of the slot's scale, yet the norm was selected by size alone. Two candidates on slots of scale 26214 and 16384 with the same error differ by 2.56 times in distortion.
     - medium
     - Norm and norm shift are held per slot and size (16 entries) and protected by the slot's busy bit.
     - run ``extremes`` (two slots with compensating norms), run ``reprogram``
   * - DR13
     - Sixteen descriptors per set stall the ingest for 96 cycles when a 32x32 is followed by its 64 4x4 splits, so the block's main use runs at 0.73 beats per cycle.
     - high
     - One 66-entry descriptor queue shared by both sets, sized from that sequence.
     - run ``mixed`` (32x32 followed by 64 4x4, repeated)
   * - DR14
     - With a toggle command, ``cfg_rst_n`` alone after an odd number of clears returns the toggle to 0, and the core performs a clear that software never issued.
     - medium
     - A command is a one-cycle pulse that resets to 0, and the core acts on its rising edge only.
     - run ``cfg_reset`` (reset after an odd number of clears)
   * - DR15
     - The ECO after routing locks every cell that it did not add or resize before it legalizes. Decaps placed before global route would then be locked where its 3,000 or so hold buffers must go, beside the scan and data inputs of the lanes and the reduction tree, so the buffers land far from their pins or legalization stops.
     - high
     - The ECO removes every decap before it legalizes and fills the gaps that are left with decaps again before its route, so the router sees every decap (``flow/decaps.tcl``, ``flow/eco.tcl``). The global route stage does the same around its own repair.
     - ECO report of the release build (run R18): hold buffers added, cells moved by legalization and the distance of each new buffer from its loads
   * - DR16
     - A spare scan flop with SE tied low captures D during shift and breaks its chain, and the floorplan check rejects a scan flop whose SE is not ``scan_en``. A spare left off the chains becomes a register outside full scan once a metal-only change uses it.
     - high
     - Spare flops take SE from the ``scan_en`` tree and CLK from their clock's port net before the tree is built, are stitched into a chain of their own clock, and have only D tied.
     - scan shift simulation of the final netlist with the new chain lengths, and the spare check (``make check-spares``), in run R18
   * - DR17
     - Six fresh sessions agreed in R11 while one allocator setting flipped five cells, so three agreeing runs prove little. The stamps of detailed route and the ECO omit ``ROUTE_THREADS``, the count those stages run at, and the next metal-only release compares its layout with a rebuilt 1.1 base.
     - high
     - ``optimize_mirroring`` is left out of both stages, each stage's stamp hashes its own thread count, and a content digest of every stage's database is committed with the release (``runs/release_digests.txt``, ``make digests-check``).
     - run R16: three runs of each stage and three under another allocator setting, and the release build compared stage by stage with the development build
   * - DR18
     - The ECO's full reroute moves paths that nobody changed (+2.1 to -2.5 ps setup in R09, 242 to 343 ps slew in R12, -5.5 ps hold at FF in R14), and a metal-only change cannot buffer, resize or swap Vt to win that back.
     - medium
     - The ECO keeps its 10 ps hold margin, and ``HB`` hold-buffer cells join the spare mix.
     - run R19: one reroute of the final 1.1 database without repair, with the setup, hold and slew that it moves
   * - DR19
     - A plan that raises the aim for CI above 20 minutes relaxes a requirement.
     - medium
     - The aim stays at 20 minutes. Faster settings for the flow's own timing-driven placement were tried (run R17), and CI's time is listed as a miss where it still exceeds the aim.
     - CI time of the release commit in the README
   * - DR20
     - ``best_tag`` has no reset, and in release 1.1 the first candidate of every block loads it. Once an errored candidate does not rank, a block that starts with one reports the best tag as X in RTL and as the power-up value in the netlist runs, and after a clean block it reports the previous block's tag. The early-``tlast`` candidate, first after reset and alone in its block, is such a case.
     - medium
     - The specification gives the field while no error-free candidate has been returned (the candidate's own tag). For a ranked candidate the data input of the best-tag mux is ``error & ~none_yet ? best_tag : tag``.
     - runs ``ranking`` and ``errors`` of the 1.2 bench (verification plan, section Release 1.2 ranking): an errored first candidate after reset, after a clean block and after a mid-block ``core_rst_n``, also in the gate-level runs from random and all-ones starts
   * - DR21
     - The ranking signal (``best_so_far``) ends a 61-bit carry chain and drives about 62 loads through a buffer tree, and its worst path had +2.9 ps at SS in run R18. A spare ``NAND2x1`` in LVT adds about 15 to 23 ps before any wire to its group. Metal cannot resize, buffer or swap Vt to win that back, so the path would end at about -13 to -25 ps.
     - high
     - The error flag qualifies the early inputs instead, which are the valid bit of the minimum enable's best term and the data of the best-tag mux. The late net is gated only at result bit 27, once its slack has been read on the 1.1 final database.
     - run R23 (the ECO's record): timing at SS and FF of every path through ``best_so_far`` before and after the change, and the change's sign-off
   * - DR22
     - A new block-state flop made from a spare and driven by one gate has neither ``core_rst_n`` nor the clear at the block's last result. After a mid-block reset or a scan shift it keeps a stale "best seen" bit, the next block that starts with an errored candidate reports a tag from another block, and equivalence fails against an RTL register with a reset.
     - medium
     - No new flop. The block minimum already holds the state. It restarts at all ones on reset and at every block end, and bits 58 and 57 are both set only at that value, since every cost lies below 2^58 + 2^38.
     - the mid-block reset case of the 1.2 bench, and sign-off's ``equiv`` of the ECO netlist against the synthesis of the patched RTL
   * - DR23
     - Routing only the changed nets failed twice in the closure of release 1.0. In run R12 a second route dropped every M2 patch, and in run R13 a fresh session routed every net over the old wires. The route that works destroys every signal wire, and in run R21 it moved setup by -3.7 ps and hold by -5.3 ps. The 1.1 ECO script also adds hold buffers, resizes cells and moves decaps, and each of these is a change to the base layers, which a metal-only change must not make.
     - medium
     - A script of its own, with no repair and no decap handling. Only the changed nets are routed, with new guides from incremental global route and the old wires of those nets alone destroyed. After three failures whose cause is understood, the change falls back to the full reroute, with the spare hold buffers as the only hold fix.
     - run R23 (the ECO's record): nets rerouted and timing at SS and FF before and after, and sign-off's ``frozen`` figures
   * - DR24
     - ``make check-spares`` requires every spare to be tied and unloaded, so it fails on the spares that the change uses, and 1.2 cannot pass. The synthesized netlist of the 1.1 sign-off configuration is the 1.1 netlist, so ``equiv`` would fail on every register that the change touches.
     - medium
     - The spare check takes the ECO's list of used spares and holds the rest to the 1.1 rules, and its bad input is still an unused spare left untied. The 1.2 sign-off configuration (``signoff/rdo_estimator_eco1.toml``) takes its synthesized netlist from the synthesis of the patched RTL, and it freezes placement, base layers, clock tree, pins, pin order and outline, not logic.
     - ``make check-spares``, and sign-off's ``faults``, ``equiv`` and ``frozen`` on the 1.2 configuration

Known limits
------------

- A mix whose candidate boundaries do not fall on the set hand-over can leave the reader idle until the filling set reaches a candidate boundary. At 8 lanes the reader and the ingest run at the same rate, so those cycles are lost, and the ingest stalls once a set fills or the descriptor queue runs out. Such mixes include blocks of 128 beats whose TUs are not sent in z order. Blocks that each hold the TUs of a quad-tree partition of a 32x32 area in z order, with or without the 32x32 TU in front, are exact, and so is the main use (a 32x32 TU and its splits).
