Matlockite-RDO plan
===================

``rdo_estimator`` prices transform-coefficient candidates for mode decision in an HEVC/VVC encoder pipe. Each candidate is one transform unit of 4x4 to 32x32 signed 16-bit coefficients. We quantize every coefficient with a deadzone quantizer, add up the squared remainders (distortion) and the rate-table entries of the level magnitudes (rate), find the last nonzero scan position, form cost = distortion x norm + lambda x rate, and return one 128-bit result per candidate, flagging the cheapest candidate of each block. The block is one flat level on ASAP7 with eight ``fakeram_256x64`` macros, about 84,000 placed cells at ``LANES`` = 8 (corrected from the 50,000 first planned, see Sizing), and a 1.0625 GHz core clock. Ports, registers, the result word and the arithmetic are given in the interface document beside this one, and the C model under ``model/`` is the reference for every bit.

Data flow
---------

Coefficients enter on the south edge, are written into one of two SRAM sets, read back group by group in scan order, quantized by ``LANES`` parallel lanes, reduced to one set of sums per candidate, priced, and leave on the south edge through a result queue.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - unit
     - module
     - clock
     - job
   * - ingest
     - ``rdo_ingest``
     - core
     - input register at the pins, descriptor checks, sticky error, busy counters, set bookkeeping, descriptor queue, bank writes
   * - banks
     - ``rdo_sram_bank`` x8
     - core
     - one ``fakeram_256x64`` each. Set 0 is banks 0 to 3 and set 1 banks 4 to 7. Bank b holds group row b mod 4
   * - read sequencer
     - ``rdo_read_sequencer``
     - core
     - drives the enable and address of every bank, passing the ingest's writes through, reads a closed set candidate by candidate in group scan order, masks rows never written, issues a candidate only against a result-queue credit
   * - scan network
     - ``rdo_scan_network``
     - core
     - set mux, group register, permutation into scan order, window of ``LANES`` consecutive scan positions
   * - lane parameters
     - ``rdo_lane_params``
     - core
     - carries the lane-cycle control down the lane pipeline and registers each stage's parameters one stage ahead of use
   * - lanes
     - ``rdo_lane`` x ``LANES``
     - core
     - abs, multiply, offset, shift and saturate, remainder, square, magnitude class, rate lookup
   * - reduction
     - ``rdo_reduction``
     - core
     - adder trees over the lanes, last nonzero position, per-candidate accumulators
   * - cost
     - ``rdo_cost``
     - core
     - norm and lambda products, saturation, block minimum, result word
   * - result queue
     - ``rdo_result_queue``
     - core
     - 15-entry FIFO and the output register at the pins (16 results), credits, busy release
   * - configuration
     - ``rdo_config``
     - cfg
     - AXI4-Lite slave, parameter registers, rate table, status read path, clear command
   * - clock gate
     - ``rdo_clock_gate``
     - both
     - wrapper of the kit's ICG, test enable from ``scan_en``

Every lane cycle and every accumulator carries its candidate's control (QP slot, component, size, tag, first and last flags, block last and error). No unit keeps "the current candidate's" parameters in one register, because about ten candidates can be between the read sequencer and the result port at once (DR1).

Memory use
----------

A set holds 256 groups of 4x4 coefficients, one group row per bank at the same address, so a set holds four 32x32 candidates. Candidates are packed into a set at consecutive group addresses in arrival order. Groups are written in raster order over the TU, and group r of a candidate lands at the candidate's base address plus r.

Each beat writes two bank rows. The registered beat is broadcast to the banks of the filling set: ``tdata[63:0]`` to the even bank and ``tdata[127:64]`` to the odd bank of the pair that holds its rows (banks 0 and 1 on a group's first beat, 2 and 3 on its second).

The ingest fills one set while the read sequencer empties the other. The sets are handed over at candidate boundaries:

- The filling set is closed and handed to the read sequencer at every edge at which the read set is empty (or becomes empty at that edge), the filling set holds at least one complete candidate and the beats written so far end on a candidate boundary. This is a state, not an event at a last beat, so a lone candidate never waits for company and the last candidates of a stream do not wait for the next burst. While a candidate is partly written the filling set stays open, so the complete candidates before it wait until its last beat arrives.
- When a candidate's first beat arrives and its groups do not fit in the rest of the filling set, the filling set is closed and the ingest waits, with ``tready`` low, until the other set is empty. Because ``tready`` comes from a register, one more beat could arrive behind such a first beat. Instead of a skid buffer, ``tready`` is low for the cycle after each offered beat while the next beat can open a candidate and either the filling set has fewer than 64 free groups or the descriptor queue is full. This costs one cycle per candidate only while a set is nearly full, which 32x32 traffic and blocks of a quad-tree partition of a 32x32 area sent in z order never meet.
- ``tlast`` does not close a set.

Descriptors of every accepted candidate (tag, size, component, scan, slot, beat count, error, block last, 25 bits) go into one descriptor queue that both sets share. The sets are always read in turn, so a descriptor needs no set field. An entry is reserved at a candidate's first beat, written at its last and freed when the read sequencer starts the candidate. The queue has 66 entries, sized for a 32x32 candidate followed by its 64 4x4 splits: while the 32x32 is read (128 cycles), the other set accepts all 64 splits. That is 64 descriptors, plus the one being read and the one being written. A set that would take more descriptors than the queue has free is closed like a full set.

With ``LANES`` = 8 the read sequencer reads one group every two cycles, which equals the ingest's rate of one group every two beats. With 32x32 traffic the reader empties a set in exactly the 128 cycles that the ingest takes to fill the other, so the hand-over is exact and results come every 128 cycles. A stream of blocks that each hold the TUs of a quad-tree partition of a 32x32 area in z order, with or without the 32x32 TU in front, is also exact. The same TUs in another order, and other mixes, can leave the reader idle until the next candidate boundary of the filling set. A hand-over that misses the edge at which the read set empties can also put many small candidates into one read set, and while they are read the descriptor queue can fill, which closes the filling set like a full one. Because both rates are equal, idle cycles of the reader are never won back, and the ingest loses them once a set fills or the queue runs out. Lanes above 8 read faster and recover them, which is the only gain of a wider block (DR10).

A candidate that ``tlast`` cuts short records its beat count. The read sequencer reads its full group count and replaces each group row that was never written in this candidate by zeros, so stale SRAM contents are never used (DR8).

Pipeline and latency
--------------------

Counted from t0, the edge at which the banks latch the address of a candidate's last group, at ``LANES`` = 8 on an idle block:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - stages
     - ready at edge
   * - SRAM read, group register
     - 1
     - t0 + 1
   * - scan network to lane input register (first window)
     - 1
     - t0 + 2
   * - second window of the last group
     - 1
     - t0 + 3
   * - lanes
     - 7
     - t0 + 10
   * - reduction and accumulate
     - 2
     - t0 + 12
   * - cost
     - 4
     - t0 + 16
   * - output register (result queue bypass)
     - 1
     - t0 + 17

The lanes use seven stages: abs (each lane also takes its own copy of the slot's scale here), two for the 16 x 16 multiply (four 8 x 8 partial products, then their sum), quantize (offset, shift, saturate, reconstruct), remainder (difference, shift, saturate, class), and two for the square with the rate lookup beside the first. The reduction adds the lanes in carry-save form and resolves the carries inside the accumulator add. The cost stage multiplies in carry-save form, adds, shifts by the norm shift, and in its last stage ranks by the sign of the full-width difference to the block minimum while it saturates and assembles the word. Lambda and norm are registered from the accumulator's slot and size one cycle before the products, which holds because every candidate spans at least two lane cycles. At other lane counts the last group can take up to three windows, which adds one stage and still meets the limit of 20.

The idle-block read schedule is exact: the candidate whose last beat is accepted at edge A is written at A + 1, its set closes at A + 1, and group k is read at A + 3 + 2k.

Arithmetic
----------

The arithmetic is in the interface document. The rules are the baseline decoder's, carried over: magnitude classes are bit lengths of the level, as the size categories of the JPEG entropy coder (the thesis on a hardware JPEG decoder, section on Huffman coding); division is a multiply by a programmed scale followed by a shift; every sum keeps its full width, and only the reported fields and the final cost saturate (DR5). The quantizer shift, offset and remainder shift are adjusted by TU size, and the norm is held per QP slot and size, because the transform gain differs between sizes and the remainder is measured in units of the slot's scale.

Configuration
-------------

``rdo_config`` holds the parameters in ``cfg_clk`` flops, and the core reads them over plain synchronous paths of one core cycle. Software rewrites a QP slot's parameters, norms included, only while the slot's busy bit is clear (DR4). Commands from the configuration side cross as a pulse of one ``cfg_clk`` cycle that resets to 0. The core acts on its rising edge, in exactly one core cycle, so neither the second core edge of the pulse nor a ``cfg_rst_n`` repeats a command. A stream error set in that same core cycle wins over the clear (DR7).

Clocks, resets and modes
------------------------

- ``cfg_clk`` is divided outside from the same source, synchronous 2:1 and in phase, and enters as a port. Crossings between the clocks are plain synchronous paths timed at 941 ps, and the two trees are balanced to each other at the crossing registers.
- A one-cycle ``core_clk`` event cannot be seen by ``cfg_clk``, so every event that software reads is held in a core-domain register (``ERROR``, the busy counters).
- Each reset is registered once at its pin, replicated beside each port, and gates every handshake output of that port (DR3).
- ``shift`` mode: ``scan_en`` high, both clocks at 10 ns, SRAM chip enables held off. Eight chains, none mixing ``core_clk`` and ``cfg_clk`` flops, are stitched after detailed placement in placement order, chains 0 to 5 on ``core_clk`` and chains 6 and 7 on ``cfg_clk``. Their lengths are in the integration notes (section Test).
- Clock gating: the ingest's pin register (by ``tready``) and descriptor-queue entries, the group and window registers, lane stages and the lane-parameter registers by lane-cycle valid, the reduction's window and accumulator registers, the cost stages, the result-queue entries and output register, and the configuration register groups. Every gate is an ``rdo_clock_gate``.

Unit interfaces
---------------

All core units take ``clk`` (``core_clk``), ``rst_n`` (the registered core reset, active low) and, where they gate clocks, ``scan_en``. The lanes are the exception: they take the seven gated stage clocks (``stage_clk``) from ``rdo_lane_params`` and have no reset. The ingest and the result queue also take the core reset pin itself (``rst_pin_n``) for the reset copies beside their ports. Buses of per-lane or per-slot values are packed with element 0 in the low bits.

Lane cycle, from ``rdo_scan_network`` to ``rdo_lane_params`` and the lanes:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - width
     - meaning
   * - ``lane_valid``
     - 1
     - a lane cycle is present
   * - ``lane_coef``
     - 16 LANES
     - coefficient of each lane (signed)
   * - ``lane_active``
     - LANES
     - lane carries a scan position of the candidate (low on the unused tail of a candidate's last window)
   * - ``lane_position``
     - 10
     - scan position of lane 0, lane i holds position + i
   * - ``lane_slot``, ``lane_component``, ``lane_size``
     - 2, 2, 2
     - descriptor fields (reserved codes already mapped to 0)
   * - ``lane_tag``
     - 8
     - candidate tag
   * - ``lane_first``, ``lane_last``
     - 1, 1
     - first and last lane cycle of the candidate
   * - ``lane_block_last``, ``lane_error``
     - 1, 1
     - candidate ends its block, a stream error hit it

Configuration buses, from ``rdo_config`` (``cfg_clk`` registers) to the core units: ``cfg_scale`` (4 x 16), ``cfg_qshift`` (4 x 5), ``cfg_rshift`` (4 x 5), ``cfg_offset`` (12 x 24, index 3s + m), ``cfg_lambda`` (4 x 16), ``cfg_norm`` (16 x 16, index 4s + z), ``cfg_nshift`` (16 x 5, index 4s + z), ``cfg_rate`` (64 x 12, index 16s + k), and ``cfg_clear_pulse`` (1). Back to ``rdo_config``: ``status_error``, ``status_busy`` (4) and ``status_idle``, all core-domain registers.

Candidate totals, from ``rdo_reduction`` to ``rdo_cost``: ``total_valid``, ``total_distortion`` (42), ``total_rate`` (22), ``total_last_position`` (10), ``total_nonzero`` (1), and the control ``total_slot``, ``total_size``, ``total_tag``, ``total_block_last``, ``total_error``.

Results, from ``rdo_cost`` to ``rdo_result_queue``: ``result_valid``, ``result_data`` (128), ``result_last``, ``result_slot`` (2, for the busy counters). The queue returns ``credit_return`` (one pulse per result taken at the port) to the read sequencer and ``taken_valid`` with ``taken_slot`` to the ingest's busy counters.

Floorplan
---------

The outline is a rectangle at 2:1 with the long edge south, sized from the measured cell area of the first scanned netlist at 46% utilization, and frozen at RTL freeze (DR9), which holds it at a die of 267.30 x 135.00 um. Eight macros of 16.72 x 42.0 um are 5,618 um2. The first estimate of 7,300 um2 of cells gave a core of about 28,000 um2. The scanned netlist measured 10,566 um2 of cells (76,494 cells, 10,371 scan flops, run R01), so the core at 46% is about 35,180 um2. Whole rows and sites at 2:1 round it to 265.14 x 132.57 um (35,150 um2), in a die of 267.30 x 135.00 um with 1.08 um margins (1.35 um on the south side, so that the north core edge falls on the M4 track grid of the SRAM pins).

- Macros sit flush with the north core edge, unrotated or mirrored about the y axis so that their M4 pins face a shared channel of at least 15 um (15.03 um on the site grid), kept free of placed logic by a soft blockage. Pairs {0, 2} and {1, 3} of set 0 sit in the north-west and {4, 6} and {5, 7} of set 1 in the north-east. A pair shares write data and address in its channel.
- South edge, on M5 at a pitch of 0.864 um: ``s_axis_coef_*`` centred on the west half and ``m_axis_res_*`` on the east half, each with ``tdata`` in ascending bit order from west to east, then ``tuser`` (coefficients only), ``tlast``, ``tvalid``, ``tready``. This is the pin order of the transform and mode-decision neighbours. The positions are tabled in the integration notes (*Integration of rdo_estimator*, section Pin map).
- West edge, on M4 at a pitch of 0.384 um and below the SRAMs: the clocks at mid-height with their resets beside them, ``scan_en``, ``scan_in`` and ``scan_out`` above, ``s_axil_*`` below.
- Logic follows the data: ingest behind its pins in the south-west, the 128-bit write bus north to both sets, the 512 read bits south out of the channels into the scan network at the centre, the lanes around it with the lane parameters between them, reduction below the centre, cost and the result queue behind the result pins in the south-east, configuration in the west.
- Signals route on M2 to M7, with M1 opened to the detailed router for pin access, and clocks on M4 to M7. M8 and M9 carry power only. Power: rails on M1 and M2, straps on M5 and M6 (5.4 um pitch for each net) and M7 (10.8 um) that carry the rails up, the block mesh on M8 (5.4 um) and M9 (10.8 um), supply pins on M9. The via stacks from M2 to M5 set most of the drop. M5 once had twice as many straps for that reason, but its stacks cut the M3 and M4 tracks so often that detailed routing took four times as long (run R05). The drop that sign-off measured on this grid is given under Power.
- Vt: LVT for flops, clock tree and default logic, SLVT only where repair needs it, at most 35% of cells.

Spare cells
-----------

The base layers carry spare cells, so that a later logic change can be made in metal alone. They sit in groups on a grid of 11 columns by 6 rows, 24.1 x 22.1 um apart, over the whole core. A grid point that falls on an SRAM moves along its row to the middle of the nearest channel or to the gap between the two sets, which gives 58 groups. Every standard-cell site then lies within 20 um of a group's centre, so a patch wire to a spare is at most about 20 um plus the spread of the group.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - per group
     - use
   * - ``INVx2``, ``BUFx2``
     - 2 + 2
     - inversion, repowering a load
   * - ``NAND2x1``, ``NOR2x1``
     - 2 + 2
     - any small function in two levels
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 4
     - complex gates for a gating term or a priority select
   * - ``XOR2x1``
     - 1
     - compare and parity bits
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one of the group's inverters, since the library has no mux cell
   * - ``HB2xp67``, ``HB4xp67``
     - 2
     - a hold fix after a metal change, which can neither size nor add cells
   * - ``SDFHx1`` on ``core_clk``, on ``cfg_clk``
     - 2 + 1
     - a state bit or a pipeline stage in either domain
   * - ``TIELOx1``
     - 5
     - ties, eight inputs each

That is 24 cells a group and 1,392 in all, 1.6% of the cell count, inside the usual 1 to 2%. Every input of a spare is tied low through a tie cell of its group and every output is open. The combinational spares and the ties are ``dont_touch``, so repair leaves them alone. The spare flops are scan flops like all others: D is tied, SE comes from the ``scan_en`` tree and CLK from the clock port's net before the tree is built, so the tree balances them, and the stitching stage puts them into the chains of their own clock (116 on ``core_clk``, 58 on ``cfg_clk``). A flop with SE tied would capture D during shift and break its chain, and one left off the chains would be a register outside full scan once a change used it (design review DR16). The names say what each cell is (``spare_g07_nand_1``, ``spare_g07_flop_cfg_clk_0``). ``make check-spares`` lists every group with its place and cells, and checks on the final database that every spare is placed, tied and unused, that the spare flops are on their clock, ``scan_en`` and a chain, and the reach of the grid.

Metal-only change of release 1.2
--------------------------------

Release 1.2 takes candidates with a stream error out of the ranking of their block (*Interface of rdo_estimator*, section Ranking). It is made on the released 1.1 layout with spare cells and signal wires alone. The 1.1 RTL, bench and model stay frozen, and the change to them is a patch under ``eco/`` that make applies to a copy in ``build/eco1/src/``.

In the cost stage the ranking signal (``best_so_far``) is the carry-out of the compare against the block minimum, and the late net of the stage. The change leaves it alone wherever it can and qualifies the early inputs instead, which are flop outputs (design review DR21 and DR22):

- The best term of the minimum's enable takes the valid bit qualified by the error flag (``valid & ~error``, one spare NOR2 on the valid and error flops). Synthesis spread that term over 35 gates of the minimum's input logic and over the best-tag register's load, so the qualified bit replaces the valid bit at every gate where it meets the ranking signal. A buffer of the valid tree that feeds such gates alone takes the qualified bit at its input and keeps its loads. The restart after the block's last result keeps the plain valid bit.
- The best-tag register loads with the minimum. While no error-free candidate has ranked, every candidate ranks best and reports its own tag, so the register is never read before it loads. The patched RTL says the same (``best_tag`` loads ``tag_3`` when ``valid & ~error & best_so_far``).
- The reported best tag (result bits 15:8) takes ``error & ~none_yet ? best_tag : tag_3`` in place of ``tag_3`` at the data input of its mux, one spare mux a bit. ``none_yet`` is bits 58 and 57 of the minimum both set, which happens only at its restart value, since every reachable cost lies below 2^58 + 2^38. So the change needs no new state.
- Result bit 27 is the only load of the ranking signal that changes: a spare NOR2 takes its complement and the error flag.

The stage script (``flow/eco1.tcl``) finds each of these points by query on the 1.1 final database: the ranking signal's buffer tree from bit 27 back to the compare, the valid bit's tree from its register, the gates where the two meet, and the tag muxes where ``tag_3`` meets the ranking signal. It checks that each qualified gate reaches no register but the minimum and the best tag, and each mux no register but its result bit. It takes the nearest unused spare of each kind, moves its inputs off the tie cells and lifts ``dont_touch`` only for the edit. A mux is built from whichever spare form lies nearest its data pin: ``AOI22`` or ``OAI22`` alone, or ``OAI21``, ``AOI21`` or ``AO22`` with a second gate.

Only the nets that gain or lose a pin are rerouted, the spares' tie nets among them. Their wires are destroyed, an incremental global route gives them new guides, and the detailed router routes them with every other wire in place. Where it stops on a pin of an untouched net that has no access point left (DRT-1231), the stage runs again with that net rerouted too. The layers from M1 to M7 and their vias may change, and no cell is added, removed, resized or moved.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - path
     - budget
   * - coefficient pins to ingest register
     - 941 - 380 - 28 = 533 ps, register at the pins
   * - result register to pins
     - 533 ps, register at the pins
   * - registered reset to a gated handshake output
     - 533 ps, reset register replicated beside each port
   * - AXI4-Lite pins to cfg registers
     - 1882 - 941 - 28 = 913 ps
   * - ingest register to SRAM pins (up to about 240 um)
     - 941 ps less 28 ps uncertainty and the SRAM setup, with a 10% derate on the typical-only macro view
   * - SRAM clock to read data to group register
     - one cycle
   * - group register through the scan network to the lane input register
     - exactly one cycle
   * - 16 x 16 multiply in a lane
     - two stages
   * - cfg register through slot select to a lane parameter register
     - 941 ps (a ``cfg_clk`` launch is seen by a ``core_clk`` capture one core period later)

Port registers must clock within the sign-off window of 5% of the period around the mean clock arrival (47 ps for ``core_clk``), and the port budgets refer to that mean arrival, so they follow the built tree. Sign-off measured 29.2 ps at TT (run R14). The tree stage first splits long leaf nets, giving their far registers a buffer of their own, and then moves each port register outside 60% of the window to the leaf net of its own branch, within 20 um, whose arrival is nearest the mean. A split below a clock gate puts its buffer beside the leaf buffer, because the gate is a weak driver. In run R18 a split buffer placed out at its registers loaded a queue entry's ``ICGx1`` with a long wire, and the entry's flops, one of them the end of scan chain 0, clocked 77.6 ps after the mean at SS. The SRAM inputs need 50 ps of hold at every corner. The SRAM clock pins are taken off the tree builder's macro tree. Each is hung, through a BUFx12 of its own and a repeater every 20 um, on the register-tree leaf nearest to it, and its buffer is then moved up the branch to an earlier net while the SRAM's input hold is short of 10 ps and its input setup keeps 30 ps, because a later SRAM clock makes its input hold worse. On the final database the SRAM clocks arrive on average 25.9 ps after the registers at SS (run R14). An early SRAM clock costs the write and address paths some setup and gives the read path, which has about 600 ps to spare, more. Where no tap meets both the input hold and setup of a bank (banks 0 and 1 in run R03), hold buffers fix its write data. Every figure that rests on the macro's typical-only timing view is an estimate.

Power
-----

We expected 30 to 50 mW of logic at the typical corner plus 5 mW for each SRAM in the drop analysis. The static drop must stay within 3% on each rail, fed from the M9 supply pins. The SRAMs put at least 40 mW into the north band, so the mesh over them must be dense there.

Sign-off measured 85.3 mW at TT on the workload run (run R14), 64.3 mW of it in the SRAMs (their Liberty power and the 5 mW added for each), which leaves about 21 mW for the logic and its 7.0 mW clock network, below the expectation. The static drop is 0.87% (6.1 mV) on the worse rail, against 3% (run R14). Both figures rest on the SRAM's typical-only view and are estimates.

Decoupling
~~~~~~~~~~

At 1.0625 GHz most of a cycle's charge is drawn within about 100 ps of the clock edge, by the clock buffers and the first logic stages after the registers. The grid reaches the M1 rails from the M9 pins through long via stacks, so that charge must come from capacitance between the rails close to the switching cells. The cells' own capacitance gives some of it. The rest comes from decap cells.

The sign-off power of R14 (per instance, TT, workload activity) puts about 21 mW into the logic, which is 28 pC a cycle at 0.7 V. The lanes and the reduction tree draw 11.0 mW of it in a quarter of the standard-cell area, the rows along the SRAM band and in the channels 5.7 mW (the SRAMs themselves not counted), the rest of the logic 4.2 mW, and the clock network, spread over all three, 7.0 mW. The cells' own capacitance between the rails, counted from the kit's netlist at 0.073 fF a fin (a quiet INVx1 in ngspice, ``scripts/decap_capacitance.txt``), is about 190 pF. Drawn from that alone, one cycle's charge would pull the supply down by about 150 mV, and by about 230 mV over the lanes.

The decaps take the middle of every free run of sites in every row and leave three sites free at each end, beside the logic cells, for pin access. The widest fits first (DECAPx10, x6, x4 and x2; 5.42, 3.28, 2.22 and 1.15 fF at TT). In the release build this gave 50,609 decaps and 207.5 pF on 73% of the free sites, about as much as the cells' own capacitance, which halves the droop estimate of one cycle from about 147 to 72 mV (run R18). The decaps follow the free space. The lanes and the reduction tree are the densest logic and get the least decap for their charge (32 pF, and an estimate of 155 mV there), the SRAM band (81 pF) and the other logic (94 pF) more. A clock buffer has 255 fF of decap within 5 um on average. A clock buffer gets the decaps in the free runs on either side of it. No site beside a cell is taken, and no other rule keeps room for repair after routing: the ECO takes every decap out before it legalizes its hold buffers and puts decaps into the gaps that are left before its route (design review DR15), and the global route stage does the same around its repair.

``make decap-droop`` gives, for each region and for the clock buffers, the decap capacitance and the droop estimate of one cycle from the sign-off power of the final database. It assumes that the grid gives no charge within the cycle and that the whole cycle's charge is drawn at once, so it overstates the droop, and no dynamic drop analysis runs here. The figures of the release build are in its run record.

Sizing
------

The first synthesis counts the cells by unit. ``LANES`` is then set within 6 to 12 to come nearest 50,000 placed cells, keeping 8 where two counts lie about equally near. Below 8 the read side takes longer than 128 cycles per 32x32 candidate. Above 8 the ingest still bounds the steady rate. If the count at 8 is far from 50,000, the planned size is corrected, never padded or cut.

The first synthesis gave 76,494 cells at 8 lanes, of which the lanes are about 56% (run R01). Six lanes would still be about 66,000 cells and would need 171 cycles per 32x32 candidate, so ``LANES`` stays at 8 and the planned size is corrected to the measured one: about 76,000 synthesized and 82,000 placed cells. The release build of run R14 gave 76,117 synthesized cells and 86,698 after routing, taps and fill excluded.
