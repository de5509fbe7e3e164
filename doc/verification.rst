Verification plan
=================

The C model under ``model/`` is the reference. It prices a stream of candidates under a configuration and writes the stimulus and the expected results of every case into ``tests/cases/``. The self-checking testbench ``tb/rdo_estimator_tb.sv`` drives the block at its ports from those files and compares every result word bit for bit. The bench knows nothing of the block's inside beyond the interface document.

Case files
----------

Every case NAME has three files, the reprogramming case two more and the release 1.2 ranking case one more, each written by the model's generator and read by the bench with ``$readmemh``. Each file starts with a comment line saying that it is generated, then one word per line. The first word is the number of entries that follow.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - file
     - hex digits
     - word
   * - ``NAME.cfg.hex``
     - 11
     - {address[11:0], data[31:0]}, configuration writes in order, all bytes strobed
   * - ``NAME.beats.hex``
     - 37
     - {3'b0, tlast, tuser[15:0], tdata[127:0]}, one beat each
   * - ``NAME.results.hex``
     - 33
     - {3'b0, tlast, tdata[127:0]}, one result each, in order
   * - ``NAME.cfg2.hex``
     - 11
     - a second configuration (reprogramming case only)
   * - ``NAME.split.hex``
     - 8
     - reprogramming case only: the index (from 0) of the first beat priced under the second configuration, then the QP slot that it rewrites
   * - ``NAME.reset.hex``
     - 8
     - release 1.2 ranking case only: the index of the first beat after a ``core_rst_n`` inside a block. The model starts a new block there, and the bench resets the core before sending that beat

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - case
     - content
   * - ``workload``
     - 48 32x32 candidates, every scan, all four QP slots and components, blocks of four, random coefficients of realistic spread
   * - ``mixed``
     - blocks of 128 beats in different splits: one 32x32, four 16x16, sixteen 8x8, sixty-four 4x4, and mixtures, including a 32x32 followed by its 64 4x4 splits several times in a row
   * - ``neighbours``
     - 200 candidates in which every candidate differs from the one before in QP slot, component and size, 4x4 next to 32x32 included, with differently programmed slots
   * - ``latency``
     - one candidate of every size and scan, each its own block, then a 32x32 on a slot without quantizer or remainder shift, built so that its distortion sum does not saturate and shows every bit
   * - ``errors``
     - a 32x32 cut by ``tlast`` at beat index 10 (the first beat of group 5) as the first candidate after reset, reserved component, reserved scan, a ``tuser`` change on a middle beat, ``tlast`` on the first beat of a group, ``tlast`` on the first beat of a 4x4, clean candidates after each, and a ranked block with errors in it (a cheap candidate with a ``tuser`` change, an exact copy of it without the error, and an 8x8 cut on its first beat that is cheaper still). In release 1.1 the errored copy becomes best and the clean copy must not. Release 1.2 reverses both (see Release 1.2 ranking)
   * - ``ranking``
     - release 1.2 only: 36 candidates in 12 blocks with errors placed first, in the middle and last, a block in which every candidate errs, an errored candidate after a best of the largest possible cost, and a ``core_rst_n`` inside a block (see Release 1.2 ranking). Slots 0 to 2 are programmed as in the other cases, and slot 3 as slot 3 of ``extremes``
   * - ``extremes``
     - coefficient -32768 everywhere, largest scale and offset, quantizer shift 0 and 31, remainder shift 0 and 31, every coefficient at full scale, a 4x4 and a 32x32 with one slot (size adjustment), two slots of different scale with per-slot norms, the two-candidate ranking case (all levels zero, remainders 16384 and 8192, the second must be best), costs above the 40-bit field that must still rank, and configuration writes with every undefined bit set, low address bits set and unmapped addresses, none of which may change a result
   * - ``reprogram``
     - traffic on slots 0 to 2 while slot 3 is rewritten, then traffic on slot 3 with its new values

Runs
----

The bench takes ``+test=NAME``, and ``+period_ns`` and ``+seed`` where needed. It runs ``cfg_clk`` at half the core rate, rising with every second ``core_clk`` rise, drives inputs a fifth of a period after each edge and samples a tenth of a period before it. Each run has a watchdog of 6,000 to 30,000 core cycles and ends with ``BENCH PASS`` or ``BENCH FAIL``. ``make sim`` builds the bench in Verilator with the project's SRAM and clock-gate models and runs every run at 0.941 ns. The table names the case that a run replays where it differs from the run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it shows
   * - ``workload``
     - sustained 32x32 traffic, source never idle, sink always ready. Prints ``FIGURE candidate_cycles N``, the largest interval between consecutive results after the first four, and gives the activity for power
   * - ``mixed``
     - sustained mixed sizes with one beat accepted every cycle after the first 128 accepted beats (DR2), including the TU-and-splits pattern
   * - ``neighbours``
     - bit-exact results when neighbours differ in slot, component and size (DR1)
   * - ``latency``
     - every size and scan on an idle block. Prints ``FIGURE result_latency N``, the largest value over the cases, from the read schedule in the interface document (DR6)
   * - ``backpressure``
     - case ``neighbours``: long stalls of ``m_axis_res_tready`` and an irregular source, with no result lost, reordered or changed
   * - ``errors``
     - every stream error, with the error flag, the sticky bit and realignment (DR8). The cut 32x32 is then sent again over the stale banks, with ``STATUS`` read while it is partial (``IDLE`` low, its ``BUSY`` bit high)
   * - ``core_reset``
     - case ``mixed``: ``core_rst_n`` alone in mid-traffic, with a candidate cut and results held back: no handshake while in reset, a beat accepted in the first cycle after it, configuration kept, and a write address held across the reset completed afterwards (DR3)
   * - ``cfg_reset``
     - case ``errors``: ``cfg_rst_n`` alone in mid-traffic after three clears, with a response, read data and an address pending: no false clear, registers back to 0, an access in the first cycle after it (DR3, DR14). Then the concurrent AXI4-Lite requests of the interface: byte strobes, low address bits, unmapped and write-only addresses, data before address and address before data, a write held behind an untaken response, and a read at the edge that performs a write
   * - ``reprogram``
     - an idle slot rewritten while traffic runs on the others, and the busy bits (DR4)
   * - ``clear``
     - case ``errors``: a stream error set at the core edge of a clear or at the edge after it leaves the bit set, and one set at the edge before is cleared (DR7). Writes to ``COMMAND`` without byte 0 or with bit 0 low do not clear
   * - ``ranking``
     - release 1.2 only: the ranking of errored candidates, with an irregular source and result stalls, and a mid-block ``core_rst_n`` while one candidate is being priced and the next is partly received
   * - ``extremes``
     - saturation extremes and the ranking case (DR5), size adjustment and per-slot norms

Release 1.2 ranking
-------------------

Release 1.2 takes candidates with a stream error out of the ranking of their block (interface document, section Ranking). The 1.1 model, bench and cases stay frozen. Their 1.2 versions are patches under ``eco/`` that ``make eco1-src`` applies to a copy in ``build/eco1/src/``, and the 1.2 bench reads its cases from ``build/eco1/src/tests/cases/``. ``make eco1-model-check``, ``make eco1-cases-check`` and ``make eco1-sim`` do for 1.2 what ``make model-check``, ``make cases-check`` and ``make sim`` do for 1.1. The model and the bench were written from the interface document, not from the RTL change, so that they check it independently.

We check the rule in three places:

- Every result is compared bit for bit with the 1.2 model, as in 1.1.
- The bench also applies the rule to each result word as it arrives, in every run. An errored result must have bit 27 clear and carry the tag of the block's best error-free result so far, or its own tag while there is none. A clean result must have bit 27 set exactly when its cost is below that best. The block ends at the result with ``tlast`` and at every ``core_rst_n``. This also covers the results of ``cfg_reset`` that are compared only on tag, ``tlast`` and error. When both cost fields are saturated the order cannot be seen in the words, so the result's own bit 27 is taken there and only its best tag is checked.
- The same rule is applied to the expected results when a case is loaded, so a case written by the 1.1 model fails to load.

The cases are placed as follows. Result indices count from 0 within the case.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - case
     - run and results
     - release 1.2 expectation
   * - errored candidate first after reset, alone in its block
     - ``errors`` 0 (32x32 cut by ``tlast``), also in ``clear`` and ``cfg_reset``; ``ranking`` 0 (4x4 with reserved scan)
     - bit 27 clear and its own tag as best tag. Release 1.1 sets bit 27
   * - error on the first candidate, the cheapest of its block
     - ``ranking`` 1 to 4
     - the first clean candidate after it is best although it is dearer, and later results carry its tag
   * - error in the middle, cheaper than the best, and an errored copy of the best at equal cost
     - ``ranking`` 5 to 10
     - both carry the best's tag with bit 27 clear. A later clean candidate whose cost lies between the errored one and the best becomes best, which shows that the errored cost did not become the block minimum
   * - error on the last candidate, with ``tlast``
     - ``ranking`` 11 to 13 (``tuser`` change on the final beat), then 14 and 15; ``errors`` 24 (8x8 cut on its first beat)
     - the errored result carries the best's tag, and the next block starts with no best. Its first candidate errs, is cheaper than that best and carries its own tag, and its clean candidate is best although it is dearer than that best
   * - every candidate of a block errs, and the block after it
     - ``ranking`` 21 to 23, then 24 and 25
     - each carries its own tag with bit 27 clear, although each is cheaper than the one before, and ``tlast`` cuts the last one. The first candidate of the next block is dearer than all of them and is best
   * - errored first candidate after a clean block
     - ``ranking`` 18 to 20; ``errors`` 4 and 17
     - its own tag, not the previous block's best. In ``ranking`` a clean copy at equal cost follows and is best (release 1.1 keeps the errored one at a tie)
   * - errored candidate after a best of the largest cost
     - ``ranking`` 26 to 28
     - a full-scale 32x32 on slot 3 costs just under 2^58 and is best. The cheaper errored 4x4 after it carries its tag with bit 27 clear
   * - ``core_rst_n`` inside a block after an errored candidate, and an errored first candidate after it
     - ``ranking`` 29 to 33
     - a clean best, then a cheaper errored candidate that carries its tag. The bench drains the results and sends the next candidate and part of the one after it. It holds ``core_rst_n`` low for one cycle, sampled 9 cycles after the read of that candidate's last group (t0 of the interface document), so one candidate is dropped while it is being priced and the other while it is partly received. STATUS must then read ``0x100``, and both candidates are sent again in full. The first errs, is cheaper than the best before the reset and carries its own tag, and the clean candidate after it is best although dearer than that earlier best
   * - the ranked block of the ``errors`` case
     - ``errors`` 20 to 24
     - the cheap candidate with the ``tuser`` change and the 8x8 cut on its first beat carry the best's tag with bit 27 clear, and the clean copy at the errored one's cost becomes best
   * - sustained traffic and latency
     - ``workload``, ``latency``
     - no errors in either case, so the results and the figures are those of 1.1: ``FIGURE candidate_cycles 128`` and ``FIGURE result_latency 17``

The ``ranking`` run sends the blocks before the reset with gaps on the source and stalls on the result port, and the rest with source gaps only. In every run of the 1.2 bench the source drives random ``tdata``, ``tuser`` and ``tlast`` during its gaps, while ``tvalid`` is low, and the block must ignore them. The 1.1 bench held the last beat's values there. The generator checks every cost relation above when it writes the case and stops if one does not hold.

The ``ranking`` run is the twelfth, which is the most that the sign-off command accepts, so further cases must go into existing runs. All twelve runs take under 2 s of Verilator time together, against the budget of 40 s. Every run also runs at gate level from random and all-ones starts. The ranking checks start with the first result after reset, and no result depends on a register's power-up value, since a block that starts with an errored candidate must report its own tag.

Further checks
--------------

- ``make model-check`` runs the model's self-test, and ``make cases-check`` regenerates the cases and compares them with the committed files.
- The sign-off command runs every run of the bench on the RTL, collects coverage (at least 90% of lines and branches) and mutants (at least 26 of 30 over all modules and 14 of 20 in control logic), and runs the bench again on the synthesized and the final netlist, from three random starts and from all ones.
- A short four-state simulation in Icarus (``make xcheck``) holds both resets for eight core cycles and fails if any control output (every handshake output, ``m_axis_res_tlast`` and ``scan_out``) is unknown in the 64 cycles afterwards.
- A shift simulation of the final netlist in Verilator passes 256 random bits through every scan chain, with the chain lengths from the stitching report and ``scan_en`` high. It must reject a copy of the netlist in which one scan input is tied to ``scan_en``. The spare flops are in the chains and shift like every other flop.
- ``make check-spares`` checks on the final database that every spare cell is placed, tied and unused, and that every spare flop is on its clock, ``scan_en`` and a chain. It must reject a copy in which one spare input is off its tie.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - check
     - result
     - run
   * - bench runs on the RTL
     - 11 of 11 pass
     - R18
   * - ``FIGURE candidate_cycles`` (limit 128)
     - 128
     - R18
   * - ``FIGURE result_latency`` (limit 20)
     - 17
     - R18
   * - coverage
     - 99.7% lines, 99.5% branches
     - R18
   * - mutants
     - pass, none survived
     - R18
   * - gate-level runs
     - pass
     - R18
   * - four-state check, shift simulation and its fault
     - pass
     - R18

Equivalence of the final netlist with the synthesized one and with the RTL is judged under sign-off and is not part of this plan.
