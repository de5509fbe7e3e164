Integration of rdo_estimator
============================

``rdo_estimator`` is a hard block of 267.30 x 135.00 um (LEF class BLOCK) that prices the transform candidates of one encode pipe, so the SoC places two of them, one per pipe. Each holds eight ``fakeram_256x64`` macros along its north edge and about 87,000 standard cells (86,698 after routing, run R14). Signals use M1 to M7. M8 and M9 carry only the block's power mesh, with the supply pins on M9. The coefficient and result streams leave on the south edge, where the transform block and the mode-decision block abut. Clocks, resets, AXI4-Lite and scan are on the west edge.

The behaviour at the ports is specified in *Interface of rdo_estimator*, and these notes add what the parent needs to place, clock, supply and time the block.

Pin map
-------

Positions are pin centres in um from the lower-left corner of the die, with the block unrotated. They were read from the final database of run R14 with ``scripts/pin_map.tcl``, and are the same as in the R06 build and in release 1.1, whose LEF is unchanged::

   PIN_MAP_DB=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/pin_map.tcl

South edge, M5, pins of 0.024 x 0.192 um at the die edge (y = 0.096), pitch 0.864 um (18 M5 tracks):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - pins, in order from west to east
     - first x
     - last x
   * - ``s_axis_coef_tdata[0]`` to ``[127]``
     - 3.756
     - 113.484
   * - ``s_axis_coef_tuser[0]`` to ``[15]``
     - 114.348
     - 127.308
   * - ``s_axis_coef_tlast``, ``tvalid``, ``tready``
     - 128.172
     - 129.900
   * - ``m_axis_res_tdata[0]`` to ``[127]``
     - 144.300
     - 254.028
   * - ``m_axis_res_tlast``, ``tvalid``, ``tready``
     - 254.892
     - 256.620

Each row runs on at the same pitch, so ``tdata[n]`` of either stream lies at its first x plus 0.864 n. The coefficient pins are centred on the west half of the die and the result pins on the east half, with 14.4 um free between them.

West edge, M4, pins of 0.192 x 0.024 um at the die edge (x = 0.096), pitch 0.384 um, in the order listed from north to south:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - pins
     - y of the first
     - y of the last
   * - ``scan_out[7]`` to ``[0]``
     - 74.748
     - 72.060
   * - ``scan_in[7]`` to ``[0]``
     - 71.676
     - 68.988
   * - ``scan_en``, ``core_rst_n``, ``core_clk``
     - 68.604
     - 67.836
   * - ``cfg_clk``, ``cfg_rst_n``
     - 67.452
     - 67.068
   * - ``s_axil_awaddr[0]`` to ``[11]``, ``awvalid``, ``awready``
     - 66.684
     - 61.692
   * - ``s_axil_wdata[0]`` to ``[31]``, ``wstrb[0]`` to ``[3]``, ``wvalid``, ``wready``
     - 61.308
     - 47.100
   * - ``s_axil_bresp[0]``, ``[1]``, ``bvalid``, ``bready``
     - 46.716
     - 45.564
   * - ``s_axil_araddr[0]`` to ``[11]``, ``arvalid``, ``arready``
     - 45.180
     - 40.188
   * - ``s_axil_rdata[0]`` to ``[31]``, ``rresp[0]``, ``[1]``, ``rvalid``, ``rready``
     - 39.804
     - 26.364

Scan bits count up northward and AXI4-Lite bits count down southward from the clocks. Every west pin lies between 26.4 and 74.8 um, below the SRAM band, which starts at y = 91.92 um.

Port timing
-----------

The functional SDC (the hand-off ``rdo_estimator.sdc``) drives every input from a ``BUFx2_ASAP7_75t_L`` and budgets the logic outside each port:

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - ports
     - clock
     - outside, in and out (ps)
     - output load
   * - ``s_axis_coef_*``, ``m_axis_res_*``
     - ``core_clk``
     - 380
     - 4 fF
   * - ``s_axil_*``
     - ``cfg_clk``
     - 941
     - 10 fF
   * - ``core_rst_n``
     - ``core_clk``
     - 380
     -
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 380
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``, ``cfg_clk`` for bits 7:6 of ``scan_in`` and ``scan_out``
     - 380
     - 10 fF

The block was timed with these drivers and loads, so the neighbours must drive each input at least as strongly as a ``BUFx2_ASAP7_75t_L`` and load each output with no more than the figure above, wire included. The transform block must bring a coefficient beat to the pins within 380 ps of its clock edge, clock-to-output and wire included, and the mode-decision block has 380 ps from the result pins to its register, setup included. The minimum delays are 0 on every port, so the block was timed for hold against outside paths of zero delay.

The budgets are measured from the mean clock arrival of the block's own tree. Once the tree is built, each port delay refers to the register clock pin whose arrival is nearest the mean of its clock, so the port budgets follow the built tree. The neighbour registers must be clocked at that instant, which is the clock at the block's pin plus the insertion delay given below. A neighbour clocked earlier gains that time on paths into the block and loses it on paths out of it. The registers at the ports themselves clock close to the mean, as the next section gives.

The functional SDC of the flow computes each reference arrival with a helper of the sign-off command. The hand-off ``rdo_estimator.sdc`` has those values resolved to numbers from the final database at SS, so it reads alone.

The timing models give 1.26 fF on each clock pin at SS (1.49 fF at FF), 5.3 fF on ``core_rst_n``, which reaches the reset copies beside both stream ports, and at most 5.4 fF on every other input (SS model of R20).

Clocks and resets
-----------------

``core_clk`` has a period of 941 ps. ``cfg_clk`` has 1,882 ps and is divided 2:1 outside the block from the ``core_clk`` source, in phase, so that at the pins each ``cfg_clk`` rise falls on every second ``core_clk`` rise. The block has no synchronizer between the two. Crossings are timed as synchronous paths of one core period with both clocks aligned at the pins, and the two trees inside are balanced to each other at the crossing registers. The parent must keep the clocks aligned at the pins, because any offset between them comes straight off the crossing paths. Each clock pin feeds a ``BUFx12_ASAP7_75t_L`` placed at the pin.

Clock arrival at the sinks, extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - figure
     - corner
     - value
     - run
   * - ``core_clk`` insertion, mean over the registers, and skew
     - SS
     - 399.1 ps, 92.1 ps
     - R20
   * - ``cfg_clk`` insertion, mean, and skew
     - SS
     - 397.9 ps, 67.5 ps
     - R20
   * - ``core_clk`` insertion, mean, and skew
     - FF
     - 245.2 ps, 58.4 ps
     - R20
   * - ``cfg_clk`` insertion, mean, and skew
     - FF
     - 234.2 ps, 54.7 ps
     - R20
   * - SRAM clocks against the mean of the registers
     - SS
     - +39.7 ps
     - R20
   * - port registers against the mean (window 47 ps)
     - TT, SS
     - 24.3 ps, 33.1 ps
     - R20
   * - worst clock-pin slew (limit 60 ps at TT)
     - TT
     - 41.4 ps
     - R20
   * - worst clock-pin slew (own script, either corner), registers and SRAMs
     - SS, FF
     - 45.3 ps, 48.7 ps
     - R20

Both resets are synchronous and active low, and each is registered once at its pin, with no synchronizer. The parent must drive ``core_rst_n`` from a ``core_clk`` register and ``cfg_rst_n`` from a ``cfg_clk`` register, within the budgets above, with the clock running. As *Interface of rdo_estimator* (section Resets) specifies, the logic behind a pin is in reset in every cycle that follows an edge at which the pin was sampled low, and every handshake output of its ports is low in those cycles. In the first cycle after the pin is sampled high again, the ports accept transfers. The testbench holds both resets for eight core cycles and releases them together.

Either domain can be reset alone, with the outcome that the same section of the interface document gives for each reset.

Power
-----

The block's mesh is M8 (horizontal, 1.6 um straps at 5.4 um for each net) under M9 (vertical, 1.6 um at 10.8 um for each net), and the supply pins are the M9 straps themselves:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 14 14 16

   * - net
     - pins
     - first x
     - last x
     - pitch
     - width
     - y
   * - VDD
     - 24
     - 10.480
     - 258.880
     - 10.8
     - 1.6
     - 1.341 to 133.929
   * - VSS
     - 25
     - 5.080
     - 264.280
     - 10.8
     - 1.6
     - 1.341 to 133.929

VDD and VSS alternate 5.4 um apart, which leaves 3.8 um between neighbouring straps. Nothing of the block lies above M9, so the parent can connect with horizontal straps on the Pad layer and V9 cuts onto these pins, or run its own M9 straps on the same x positions into the pin ends. An M9 grid of the parent lines up only if it repeats every 10.8 um with VSS 5.08 um and VDD 10.48 um east of the block's origin. Neither has been built or checked.

Sign-off figures of the block alone, with ideal supplies at each of its M9 pin shapes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure
     - value
     - run
   * - power, workload run on the final netlist, TT
     - 86.0 mW
     - R20
   * - of which the SRAMs (5 mW each included)
     - 64.3 mW
     - R20
   * - of which the clock network
     - 7.5 mW
     - R20
   * - static drop, worst rail
     - 0.87% (6.1 mV)
     - R20

Power and drop both rest on the SRAM's Liberty, which has typical values only, and on 5 mW added for each SRAM, so they are estimates. The specification limits the static drop to 3% per rail, and the drops of the parent grid and of the block add at the block's cells. With the block's own share, the parent may drop at most 2.13% (about 14.9 mV at 0.7 V) on either rail at the block's M9 pins. These shares should be checked again when the SRAM has real power views.

Test
----

The eight scan chains are stitched after placement, and no chain mixes clocks. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - clock
     - flops
   * - 0, 1, 3, 4
     - ``core_clk``
     - 1,495 each
   * - 2, 5
     - ``core_clk``
     - 1,496 each
   * - 6
     - ``cfg_clk``
     - 842
   * - 7
     - ``cfg_clk``
     - 843

The lengths are those of the stitching stage's chain report of release 1.1, and they include the 174 spare flops (below). Each flop takes its scan input from the inverted output (QN) of the one before, so the chains of odd length (0, 1, 3, 4 and 7) return their pattern inverted, and the others return it unchanged.

In shift mode ``scan_en`` is high and both clocks run at 10 ns (100 MHz) and in phase. ``scan_en`` opens every clock gate, selects the scan inputs and holds the SRAM chip enables off. A full load or unload takes 1,496 cycles (15.0 us). The shift SDC budgets every port at 5,000 ps, each scan port against the clock of its chain, with 10 fF on every output. In functional mode ``scan_en`` must be held low. After shift, both resets must be applied before functional traffic.

Our own shift simulation on the final netlist passed 256 random bits through every chain (R20). No capture patterns or fault coverage exist for the block.

Spare cells and decaps
----------------------

The base layers hold 58 groups of spare cells for metal-only changes, on a grid of 24.1 x 22.1 um over the core (design plan, section Spare cells). Each group has two each of ``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``AO22x1``, the hold buffers ``HB2xp67`` and ``HB4xp67``, two scan flops on ``core_clk``, one on ``cfg_clk``, and five ``TIELOx1`` that tie every spare input. Instance names give the group and the cell (``spare_g23_aoi_0``). ``make check-spares`` prints each group's centre and cells from the final database.

A change that uses a spare must clear its ``dont_touch`` first, move the input from the tie to the new net and give the output its net. A spare flop is already in its clock's tree and in a scan chain: its D comes off the tie, while CLK, SE and SI stay as they are, so it stays in full scan and the chain lengths above do not change. Its QN already drives the next flop's SI and may drive new logic as well. A hold buffer spare can lengthen a short path after the change. Two spare flops sit on scan port paths: ``spare_g00_flop_cfg_clk_0`` heads chain 6 behind ``scan_in[6]``, and ``spare_g51_flop_cfg_clk_0`` ends chain 7 and drives ``scan_out[7]``. A change that uses either of them must keep those paths within the scan port budgets. No other spare sits on a port path.

Decap cells fill about three quarters of the free sites between the logic. They hold the block's own supply noise and are not counted on to decouple anything outside. ``make decap-droop`` gives the figures by region.

Views and timing model
----------------------

``make views`` writes the hand-off set into ``build/flow/views/`` from the final database:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``rdo_estimator.lef``
     - abstract, 267.3 x 135 um, pins and obstructions on every layer the block uses
   * - ``rdo_estimator_ss.lib``
     - timing model at SS (0.63 V, 100 C), for setup
   * - ``rdo_estimator_ff.lib``
     - timing model at FF (0.77 V, 0 C), for hold
   * - ``rdo_estimator.v``
     - netlist without fill, decap and tap cells
   * - ``rdo_estimator_pwr.v``
     - netlist with every cell and its supply connections, for LVS
   * - ``rdo_estimator.spef``
     - parasitics of the final database, one RC corner for both timing corners
   * - ``rdo_estimator.sdc``
     - the functional SDC with every value resolved, driving cells included, read without any other file
   * - ``rdo_estimator.gds``
     - layout, with the SRAMs as empty black boxes; decap cells placed before routing, and plain filler in the rest

Each Liberty model is written in an OpenROAD session with only its corner loaded, from the SPEF and the hand-off SDC without ``set_driving_cell``. With both corners loaded, the fast model took the slow clock-to-output and hid hold misses, and with driving cells the BUFx2 was counted into every arc from an input. ``scan_in`` and ``scan_out`` of each chain are related to that chain's clock, and ``scan_en`` is left free with arcs to both clocks, so that the parent can time it in shift mode. The port arcs include the clock insertion of the built tree, so the parent times the models with its clocks at the block's pins. There is no TT model. ``make views-check`` reads every view back, and the notes beside the committed views (``views/README.md``) give the checks and their figures.

The SRAM has a typical-only timing view, which both models use with a 10% derate. Every arc through an SRAM, the SRAM input hold, and the power and drop figures rest on that view and are estimates. The SRAMs stay abstract in the GDS, under their LEF pins, so the parent's layout and LVS must treat them as black boxes in the same way. The block's own LVS passed on that basis, tracing metal and vias to the cell pins, because the kit has no LVS deck (R14, R18).

The views of release 1.1 were written from the final database of run R20, and ``views/`` holds its LEF and Liberty models. The LEF is the same as release 1.0's. The Liberty models changed with the layout, as their arcs include the new clock trees and port paths, and they keep the same pins and arcs.

C model
-------

The C model under ``model/`` (C99, gcc) is the bit-exact reference for every result word. ``make model`` builds the case generator ``rdo_gen`` and the self-test ``rdo_check`` into ``build/model/``, ``make model-check`` runs the self-test, and ``make cases`` writes the stimulus and expected results that the testbench replays. A program includes ``rdo_model.h``, mirrors each AXI4-Lite write with ``rdo_config_write`` and feeds beats to ``rdo_stream_beat``, which returns 1 with the packed result word when a candidate closes. It can predict the result stream in an SoC testbench or in a model of the mode-decision block.

Release 1.2
-----------

Release 1.2 changes one rule: a candidate whose result carries the error flag (bit 29) no longer ranks. Its bit 27 is clear, it moves neither the block's minimum nor the best tag of later results, and while no error-free candidate of the block has been returned, a result's best tag is its own tag (*Interface of rdo_estimator*, section Ranking). Nothing else at the ports changes. Mode decision that takes the best tag of a block's last result no longer gets a malformed candidate, and bit 27 of an error-free candidate is now set even when an earlier errored one was cheaper.

The change is made in metal on the 1.1 layout. Every cell keeps its place and size, 17 spare cells are connected, and only the 58 rerouted signal nets differ, on M1 to M6 (run R23). The pin map, the LEF and the supply grid are those of 1.1. The views of 1.2 are made by ``make eco1-views`` into ``build/eco1/flow/views/`` and follow the table above. ``views/eco1/`` holds their LEF and Liberty models, and the C model in the views is the patched one, which the integrator must use with 1.2 (it gives different results from 1.1's for errored candidates). The Liberty models of 1.2 differ from 1.1's by at most 2.8 ps at SS and 1.3 ps at FF, on ``m_axis_res_tdata[21]``, since the rerouted nets couple to the wires around them. No port arc changes otherwise, and the port budgets are unchanged.

The build of each release stays available. Release 1.1 is built by ``make gds views`` and signed off by ``signoff/rdo_estimator.toml``. Release 1.2 is built on top of it by ``make eco1-views`` and signed off by ``signoff/rdo_estimator_eco1.toml``. The README names the commit of each.

Open items
----------

State of release 1.2 at run R24: **signed off**. Both configurations gave SIGNOFF PASS on the release build, and ``signoff run --release`` of 1.2 passed too. Its worst setup (+2.7 ps at SS) and hold (+6.0 ps at FF) paths are those of 1.1, and everything below holds for 1.2 as for 1.1.

State of release 1.1 at run R20: **signed off**. ``make signoff`` of the release build gave SIGNOFF PASS, with setup +2.7 ps at SS, hold +6.0 ps at FF, no slew or capacitance miss, DRC and LVS clean, and every port register within its window (the farthest, ``u_result_queue.g_entry[1].word[107]_reg``, which drives ``scan_out[0]``, 33.1 ps after the ``core_clk`` mean at SS against 47 ps). A clean build on another machine (R22) gave the same figures and the same database at every stage. What remains open for the parent:

- The decaps hold the block's own supply noise. Our estimate of the droop in one cycle, with no charge from the grid, is 72 mV for the block and 155 mV over the lanes and the reduction tree (R20). No dynamic drop analysis has been run.
- The comparison of the final netlist with the RTL leaves 669 of 32,779 points to random cycles instead of a proof.
- Power, drop and every arc through an SRAM stay estimates until the SRAM has views beyond typical.
- Nothing has been analysed at the parent level: grid, clock alignment and hold at the pins. The sign-off command's notes *closing: tool traps between a stock flow and sign-off* (section asap7, at 20,000 cells and more) report hold 4 to 6 ps worse in flat timing than in a block alone; this block's worst hold slack at FF is +6.0 ps.
- A metal-only change reroutes the block as the ECO does, and that reroute alone moves the timing of paths that it does not change. Once on the released final database (R21), with no repair, it moved setup by -3.7 to +6.0 ps and hold by -5.3 to +2.3 ps at the registers and SRAM inputs, and left setup WNS at +2.8 ps and hold WNS at +6.0 ps.
