Interface of rdo_estimator
==========================

The block has two AXI4-Stream ports on ``core_clk`` (coefficients in, results out), an AXI4-Lite configuration port on ``cfg_clk`` and the scan ports. Every port is sampled or driven at the rising edge of its clock. Both resets are synchronous and active low. Everything that software or a neighbour can observe is given here, and the C model under ``model/`` computes the same results bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - 1.0625 GHz core clock (941 ps)
   * - ``cfg_clk``
     - in
     -
     - 531.25 MHz configuration clock, divided outside from the same source, rising with every second ``core_clk`` rise
   * - ``core_rst_n``
     - in
     - core
     - core-domain reset, active low, synchronous
   * - ``cfg_rst_n``
     - in
     - cfg
     - configuration reset, active low, synchronous
   * - ``s_axis_coef_tdata[127:0]``
     - in
     - core
     - eight signed 16-bit coefficients, lane k in bits 16k+15:16k
   * - ``s_axis_coef_tuser[15:0]``
     - in
     - core
     - candidate descriptor, sampled on a candidate's first beat
   * - ``s_axis_coef_tlast``
     - in
     - core
     - last beat of the last candidate of a block
   * - ``s_axis_coef_tvalid``
     - in
     - core
     - beat valid
   * - ``s_axis_coef_tready``
     - out
     - core
     - beat accepted when high together with ``tvalid``
   * - ``m_axis_res_tdata[127:0]``
     - out
     - core
     - result word of one candidate
   * - ``m_axis_res_tlast``
     - out
     - core
     - result of the last candidate of a block
   * - ``m_axis_res_tvalid``
     - out
     - core
     - result valid
   * - ``m_axis_res_tready``
     - in
     - core
     - result taken when high together with ``tvalid``
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - cfg
     - write address channel
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - cfg
     - write data channel
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - cfg
     - write response channel, ``bresp`` is always OKAY (0)
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - cfg
     - read address channel
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - cfg
     - read data channel, ``rresp`` is always OKAY (0)
   * - ``scan_en``
     - in
     - both
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - both
     - scan chain inputs, bits 5:0 to ``core_clk`` chains and bits 7:6 to ``cfg_clk`` chains
   * - ``scan_out[7:0]``
     - out
     - both
     - scan chain outputs, clocked as ``scan_in``. The RTL drives them low, and the chains are stitched in the layout

The AXI4-Lite ``awprot`` and ``arprot`` signals are not present. Addresses are byte addresses of 32-bit registers, and the two low address bits are ignored.

Coefficient stream
------------------

A candidate is one transform unit (TU) of signed 16-bit coefficients. Its first beat carries the descriptor on ``tuser``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - codes
   * - 1:0
     - size
     - 0 = 4x4, 1 = 8x8, 2 = 16x16, 3 = 32x32
   * - 3:2
     - component
     - 0 = Y, 1 = Cb, 2 = Cr, 3 reserved
   * - 5:4
     - scan
     - 0 = up-right diagonal, 1 = horizontal, 2 = vertical, 3 reserved
   * - 7:6
     - QP slot
     - 0 to 3, selects the quantizer, rate row, lambda and norms
   * - 15:8
     - tag
     - returned in the result

The TU is sent as 4x4 coefficient groups in raster order over the TU (group row by group row). A group takes two beats: the first holds group rows 0 and 1, the second rows 2 and 3, and each row is four coefficients in x order. Beat lane k therefore holds coefficient (x = k mod 4, y = 2b + k div 4) of the group, where b is the beat's index within the group. A candidate takes 2, 8, 32 or 128 beats for sizes 0 to 3. ``tlast`` marks the last beat of the last candidate of a block, where a block is the set of candidates that compete for "best".

Candidates follow each other with no gap required, and ``tvalid`` may drop at any beat. All 16 bits of ``tuser`` are compared on every later beat of a candidate with its first beat, including a beat that ends the candidate early.

Stream errors
~~~~~~~~~~~~~

Every error sets the sticky ``ERROR`` bit of ``STATUS`` and the error flag of the candidate's result. The candidate is still priced and returned with its cost, rate and distortion. From release 1.2 it takes no part in the ranking of its block (see Ranking). In release 1.1 it is ranked like any other candidate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - component code 3
     - priced as luma (offset of component 0)
   * - scan code 3
     - priced in diagonal order
   * - ``tuser`` on a later beat differs from the first beat
     - the first beat's descriptor stays in force
   * - ``tlast`` on a beat that does not end its candidate
     - the candidate ends at that beat, which also ends the block. Coefficients that were never received are priced as zeros (a group row that arrived is used, one that did not reads as zero). The next beat starts a new candidate.

The sticky bit is set at the ``core_clk`` edge that follows the edge at which the offending beat is accepted.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` = 8, a sustained stream of 32x32 candidates with ``m_axis_res_tready`` held high is accepted at one beat per cycle, and results follow at one every 128 cycles. A stream of blocks that each hold the TUs of a quad-tree partition of a 32x32 area in z order, with or without the 32x32 TU in front, is also accepted at one beat per cycle. The same TUs in another order, and other mixes, can lose cycles at a set hand-over (see the plan, memory use).

A candidate's groups are read only after its SRAM set is handed to the read sequencer, and a set is handed over only while the beats written into it end on a candidate boundary. A candidate left partly sent therefore holds back the results of the complete candidates written before it in the same set. For example, after a 32x32 W, a 4x4 X and the first two beats of an 8x8 Y, with ``tvalid`` then low, X's result comes only after Y's last beat is accepted, however long the pause.

On an idle block (every earlier result taken by the edge at which the candidate's first beat is accepted), the candidate whose last beat is accepted at edge A has its groups read from the banks at edges A + 3 + 2k, k = 0 .. G - 1, in group scan order, where G is its number of groups (1, 4, 16 or 64). Its result's ``tvalid`` is high from edge t0 + 17, where t0 = A + 1 + 2G is the read of its last group. The latency figure is that 17, and it must never exceed 20.

Result word
-----------

One result per candidate, in candidate order, with ``tlast`` on the block's last one. As on every AXI4-Stream and AXI4-Lite output, ``tvalid`` and the word stay unchanged until the transfer completes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - meaning
   * - 7:0
     - tag
     - the candidate's tag
   * - 15:8
     - best tag
     - tag of the block's best error-free candidate among those returned so far, this one included, or the candidate's own tag while none of them is error-free (release 1.2, see Ranking)
   * - 25:16
     - last position
     - largest scan position (0 to 1023) whose level is not zero, 0 when none is
   * - 26
     - no nonzero
     - every level of the candidate is zero
   * - 27
     - best so far
     - the candidate is error-free and its cost is below that of every earlier error-free candidate of the block (release 1.2, see Ranking)
   * - 28
     - block last
     - copy of ``m_axis_res_tlast``
   * - 29
     - error
     - a stream error hit this candidate
   * - 51:30
     - rate
     - sum of the rate-table entries of all coefficients (exact, 22 bits)
   * - 87:52
     - distortion
     - sum of the squared remainders, saturated to 2^36 - 1
   * - 127:88
     - cost
     - (distortion x norm >> norm shift) + lambda x rate, from the full-width sums, saturated to 2^40 - 1

Ranking
~~~~~~~

Candidates compete within their block, which ends with the result that carries ``tlast``. The ranking compares the full-width cost (59 bits), not the saturated field, so saturation never decides it. In release 1.2:

- A candidate whose result has the error flag (bit 29) does not rank. Its bit 27 is clear, and it changes neither the block's minimum cost nor the best tag of later results.
- An error-free candidate has bit 27 set when its cost is below that of every earlier error-free candidate of the block. The block's first error-free candidate always has it, and equal costs keep the earlier candidate.
- Best tag (bits 15:8) is the tag of the block's best error-free candidate among those returned so far, this one included. While no candidate of the block returned so far is error-free, it is the candidate's own tag.
- The result with ``tlast`` ends the block, errored or not, and the next block starts with no best. A ``core_rst_n`` also starts a new block.

Release 1.1 ranks every candidate, errored or not. Its bit 27 is set when the cost is below that of every earlier candidate of the block (always on the first), and its best tag is the tag of the block's best candidate among those returned so far, this one included. The views of both releases stay buildable, and *Integration of rdo_estimator* names the commit of each.

Arithmetic
----------

For a coefficient c of a candidate of size code z with QP slot s and component m, with size adjustment j = 3 - z:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - value
     - rule
     - width
   * - a
     - abs(c), so -32768 gives 32768
     - 16 bits unsigned
   * - p
     - a x SCALE[s]
     - 31 bits
   * - q
     - p + (OFFSET[s][m] << j)
     - 32 bits
   * - level
     - min(q >> (QSHIFT[s] + j), 32767)
     - 15 bits
   * - e
     - abs(p - (level << (QSHIFT[s] + j)))
     - 32 bits
   * - remainder
     - min(e >> (RSHIFT[s] + j), 65535)
     - 16 bits
   * - distortion term
     - remainder x remainder
     - 32 bits
   * - class
     - bit length of level (0 for level 0, 15 for 16384 to 32767)
     - 4 bits
   * - rate term
     - RATE[s][class]
     - 12 bits

The size adjustment follows the size-dependent gain of the transform. SCALE, QSHIFT, OFFSET and RSHIFT are programmed for a 32x32 TU, and a TU of half the width uses one more bit of shift on level and remainder and twice the offset. ``level << shift`` never exceeds q, so e is at most 2^32 - 1.

Per candidate, with N = 16G coefficients: distortion D is the sum of the distortion terms (42 bits, cannot overflow), rate R the sum of rate terms (22 bits, cannot overflow), and the full-width cost is ((D x NORM[s][z]) >> NSHIFT[s][z]) + LAMBDA[s] x R (59 bits). Shifts truncate, the offset is the only rounding, and no intermediate value wraps.

Scan orders
~~~~~~~~~~~

Scan position n = 16g + i, where g is the group's index in the TU's group scan order and i the coefficient's index in the group's scan order. Both use the candidate's scan on a square grid (4x4 coefficients in a group, W/4 x W/4 groups in the TU):

- up-right diagonal: by diagonals x + y = 0, 1, 2, ..., and on each diagonal from the largest y down to the smallest (x rising), as in HEVC
- horizontal: row by row, x rising within a row
- vertical: column by column, y rising within a column

Configuration registers
-----------------------

All registers reset to 0 on ``cfg_rst_n``, except ``STATUS``, which follows the core domain. Unused bits read as 0. A write to an unmapped address is ignored and a read of one returns 0, both with an OKAY response. ``wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - address
     - register
     - access
     - fields
   * - 0x000
     - ``STATUS``
     - RO
     - bit 0 ``ERROR`` (sticky stream error), bits 7:4 ``BUSY[3:0]`` (one per QP slot), bit 8 ``IDLE``, set exactly when no ``BUSY`` bit is set
   * - 0x004
     - ``COMMAND``
     - WO
     - writing 1 to bit 0 clears ``ERROR``, reads return 0
   * - 0x100 + 0x40 s
     - ``SCALE[s]``
     - RW
     - bits 15:0 quantizer scale
   * - 0x104 + 0x40 s
     - ``SHIFT[s]``
     - RW
     - bits 4:0 ``QSHIFT``, bits 12:8 ``RSHIFT``
   * - 0x108 + 0x40 s + 4m
     - ``OFFSET[s][m]``
     - RW
     - bits 23:0 rounding offset of component m (0 Y, 1 Cb, 2 Cr)
   * - 0x114 + 0x40 s
     - ``LAMBDA[s]``
     - RW
     - bits 15:0 rate multiplier
   * - 0x120 + 0x40 s + 4z
     - ``NORM[s][z]``
     - RW
     - bits 15:0 ``NORM``, bits 20:16 ``NSHIFT`` for size code z
   * - 0x400 + 0x40 s + 4k
     - ``RATE[s][k]``
     - RW
     - bits 11:0 rate of magnitude class k (0 to 15)

The slot s runs from 0 to 3. Every RW register reads back what was written in its defined bits.

Busy bits and the configuration rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``BUSY[s]`` is set from the edge after the first beat of a candidate naming slot s is accepted until the edge after that candidate's result is taken on the result port, counting every such candidate. Software rewrites ``SCALE``, ``SHIFT``, ``OFFSET``, ``LAMBDA``, ``NORM`` and ``RATE`` of slot s only while ``BUSY[s]`` is clear. Four slots let software program one while the others carry traffic. If the rule is broken, each coefficient and each candidate uses the value present when it passes the pipeline stage that reads it, so the result can mix old and new values.

Clearing ERROR
~~~~~~~~~~~~~~

A write of 1 to ``COMMAND`` bit 0 that is performed at ``cfg_clk`` edge W clears ``ERROR`` at the ``core_clk`` edge W + 1 (one core cycle after W), and at no other edge. An error whose sticky bit is set at that same edge wins, so the bit stays set, and so does one set at any later edge.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AW before W, W before AW, or both together
     - each is accepted as soon as its holding register is empty. The write is performed at the first ``cfg_clk`` edge at which both are already held (so one edge after the later of the two handshakes at the earliest) and no write response is pending (a response taken at that edge still counts), and ``bvalid`` rises at that edge. ``awready`` and ``wready`` stay low while their word is held.
   * - read and write of one address in one cycle
     - a read returns the register's value in the cycle before the edge at which AR is accepted (``STATUS`` included). A write performed at that same edge is not seen by it, and the read returns the old value.
   * - several reads or writes outstanding
     - one read and one write at a time. ``rvalid`` rises at the edge that accepts AR, and ``arready`` is high whenever no read response is outstanding. A held write waits for ``bvalid`` to be taken.
   * - write to ``STATUS``
     - ignored, with an OKAY response
   * - write to a slot whose ``BUSY`` bit is set
     - performed (OKAY). The configuration rule above gives the outcome for the traffic.
   * - clear meeting a stream error
     - the error wins (see clearing ERROR)
   * - stalled result port
     - results wait in a 16-entry queue. The read sequencer stops when the queue has no free entry for another candidate. The ingest then stops at the first beat of a candidate that does not fit in the filling set or finds the 66-entry descriptor queue full, so ``s_axis_coef_tready`` falls. No result is lost or reordered.
   * - two candidates, equal cost
     - the earlier one stays best
   * - an errored candidate cheaper than the block's best
     - release 1.2: the best stays, and the errored result has bit 27 clear and carries the best's tag

Resets
------

Each reset pin is registered once, and the logic behind it is in reset in every cycle that follows an edge at which the pin was sampled low. Every handshake output (``s_axis_coef_tready``, ``m_axis_res_tvalid``, ``s_axil_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``) is low in those cycles, so no transfer completes while the logic behind its port is in reset. An input transfer that completed at the edge that first sampled the pin low is dropped with the rest of the state. An output transfer (a result, a B or R response) that completed at that edge has been delivered.

- ``core_rst_n`` alone: partly received and in-flight candidates are dropped without a result, both sets become empty, ``ERROR`` and the busy bits clear and a new block starts. The configuration is kept. ``STATUS`` keeps its value in the first cycle of the reset and reads 0x100 from the next edge until the reset ends. The first beat accepted afterwards starts a new candidate.
- ``cfg_rst_n`` alone: every configuration register returns to 0, and an AXI4-Lite transfer in progress (held address or data, pending response) is dropped. The core keeps running. Candidates in flight use the reset values from the cycle the reset acts, by the configuration rule. A write performed at the edge that first samples ``cfg_rst_n`` low takes effect, a clear of ``ERROR`` included, and its response is dropped. No other clear of ``ERROR`` results from the reset.

In the first cycle after the pin is sampled high again, the ports are ready: a beat offered on ``s_axis_coef`` and an address offered on ``s_axil_aw`` or ``s_axil_ar`` in that cycle are accepted at the next edge.

Test mode
---------

With ``scan_en`` high, the clock gates pass the clock, the SRAM chip enables are held off and the scan chains shift from ``scan_in`` to ``scan_out``. Both clocks run at 10 ns in shift, in phase. Leaving shift needs both resets before functional traffic. The chain lengths and the polarity at ``scan_out`` follow from the layout and are given in *Integration of rdo_estimator*, section Test.
