--- a/tb/rdo_estimator_tb.sv
+++ b/tb/rdo_estimator_tb.sv
@@ -6,6 +6,8 @@
   localparam int MAX_CANDIDATES = 16384;
   localparam int MAX_WRITES     = 1024;
 
+  localparam string CASE_DIRECTORY = "build/eco1/src/tests/cases/";
+
   localparam logic [11:0] STATUS_ADDRESS  = 12'h000;
   localparam logic [11:0] COMMAND_ADDRESS = 12'h004;
 
@@ -101,6 +103,7 @@
   logic [43:0]  write_memory  [MAX_WRITES + 1];      // {address, data}
   logic [43:0]  write2_memory [MAX_WRITES + 1];
   logic [31:0]  split_memory  [4];
+  logic [31:0]  reset_memory  [2];
 
   int beat_count;
   int write_count;
@@ -109,6 +112,7 @@
   int block_count;
   int split_beat = -1;
   int split_slot = -1;
+  int reset_beat = -1;       // first beat after a core reset in mid-stream
 
   int candidate_first       [MAX_CANDIDATES];
   int candidate_beats       [MAX_CANDIDATES];
@@ -150,6 +154,15 @@
   bit           full_rate_check = 1'b0;
   int           full_rate_misses = 0;
 
+  // ranking model
+  typedef struct packed {
+    bit          ranked;   // an error-free result of the open block was seen
+    logic [39:0] cost;
+    logic [7:0]  tag;
+  } ranking_t;
+
+  ranking_t    received_ranking = '0;
+
   // status model
   int          inflight [4] = '{0, 0, 0, 0};
   int          inflight_total = 0;
@@ -253,6 +266,43 @@
     return text;
   endfunction
 
+  // RANKING RULE
+  // Release 1.2 rule on the result words alone, so that it also holds where a run compares only
+  // some fields. With both cost fields saturated the full-width order is unknown, so the word's own
+  // bit 27 is taken and its best tag still checked.
+  function automatic string ranking_fault(inout ranking_t state, input logic [127:0] word, input logic last);
+    logic [39:0] cost = word[127:88];
+    logic [7:0]  best_tag;
+    bit          below;
+    string       fault = "";
+
+    if (word[29]) begin
+      best_tag = state.ranked ? state.tag : word[7:0];
+      if (word[27] !== 1'b0)
+        fault = "errored result has best_so_far set";
+    end else begin
+      below = !state.ranked || cost < state.cost;
+      if (state.ranked && cost == '1 && state.cost == '1)
+        below = word[27];
+      if (word[27] !== below && !state.ranked)
+        fault = "best_so_far clear on the first error-free result of the block";
+      else if (word[27] !== below)
+        fault = $sformatf("best_so_far %0d with cost %0d, block best %0d (tag %02h)",
+                          word[27], cost, state.cost, state.tag);
+      if (below) begin
+        state.ranked = 1'b1;
+        state.cost = cost;
+        state.tag = word[7:0];
+      end
+      best_tag = state.tag;
+    end
+    if (fault == "" && word[15:8] !== best_tag)
+      fault = $sformatf("best_tag %02h, expected %02h", word[15:8], best_tag);
+    if (last)
+      state.ranked = 1'b0;
+    return fault;
+  endfunction
+
   // CASE LOADING
   function automatic int beat_length(input logic [15:0] tuser);
     return 2 << (2 * int'(tuser[1:0]));
@@ -266,11 +316,12 @@
     return beat_memory[index + 1][144];
   endfunction
 
-  task automatic load_case(input string name);
-    string base = {"tests/cases/", name};
-    int    index;
-    int    candidate;
-    bit    block_open;
+  task automatic load_case(input string name, input bit with_reset);
+    string    base = {CASE_DIRECTORY, name};
+    int       index;
+    int       candidate;
+    bit       block_open;
+    ranking_t expected_ranking = '0;
 
     beat_memory[0] = '1;
     result_memory[0] = '1;
@@ -348,6 +399,20 @@
     end
     candidate_count = candidate;
 
+    // core reset point
+    reset_beat = -1;
+    if (with_reset) begin
+      reset_memory[0] = '1;
+      $readmemh({base, ".reset.hex"}, reset_memory);
+      if (reset_memory[0] != 32'd1 || int'(reset_memory[1]) <= 0 || int'(reset_memory[1]) >= beat_count
+          || candidate_first[beat_candidate[int'(reset_memory[1])]] != int'(reset_memory[1])) begin
+        fail($sformatf("case %s has no core reset at a candidate boundary", name));
+        finish_run();
+        return;
+      end
+      reset_beat = int'(reset_memory[1]);
+    end
+
     // expected results against the stream
     if (int'(result_memory[0]) != candidate_count)
       fail($sformatf("case %s: %0d results for %0d candidates", name, int'(result_memory[0]), candidate_count));
@@ -359,12 +424,21 @@
         fail($sformatf("case %s: expected result %0d disagrees with its stream (tag %02h, tlast %0d, error %0d)",
                        name, c, word[7:0], word[128], word[29]));
     end
+    for (int c = 0; c < candidate_count && c < int'(result_memory[0]); c++) begin
+      logic [131:0] word = result_memory[c + 1];
+      string        fault;
+      if (candidate_first[c] == reset_beat)
+        expected_ranking.ranked = 1'b0;
+      fault = ranking_fault(expected_ranking, word[127:0], word[128]);
+      if (fault != "")
+        fail($sformatf("case %s: expected result %0d breaks the release 1.2 ranking: %s", name, c, fault));
+    end
     $display("case %s: %0d beats, %0d candidates, %0d blocks, %0d configuration writes",
              name, beat_count, candidate_count, block_count, write_count);
   endtask
 
   task automatic load_second_configuration(input string name);
-    string base = {"tests/cases/", name};
+    string base = {CASE_DIRECTORY, name};
     write2_memory[0] = '1;
     split_memory[0] = '1;
     $readmemh({base, ".cfg2.hex"}, write2_memory);
@@ -481,6 +555,7 @@
       result_fire = 1'b0;
       reset_status_model(edge_number - 1);
       expect_queue.delete();
+      received_ranking = '0;
     end
 
     // results hold until taken
@@ -520,6 +595,7 @@
   task automatic check_result(input longint edge_number, input logic [127:0] data, input logic last);
     expect_t      entry;
     logic [131:0] expected;
+    string        fault;
 
     results_received++;
     if (expect_queue.size() == 0) begin
@@ -528,6 +604,10 @@
     end
     entry = expect_queue.pop_front();
     expected = result_memory[entry.candidate + 1];
+    fault = ranking_fault(received_ranking, data, last);
+    if (fault != "")
+      fail($sformatf("result of candidate %0d at edge %0d breaks the release 1.2 ranking: %s",
+                     entry.candidate, edge_number, fault));
     if (entry.loose) begin
       if (data[7:0] !== expected[7:0] || last !== expected[128] || data[28] !== expected[28]
           || data[29] !== expected[29])
@@ -849,6 +929,13 @@
     expect_queue.push_back('{candidate, block_loose});
   endtask
 
+  // No beat is offered while tvalid is low, so the other pins carry junk that the block must ignore.
+  task automatic scramble_idle_pins();
+    s_axis_coef_tdata = {$urandom, $urandom, $urandom, $urandom};
+    s_axis_coef_tuser = 16'($urandom);
+    s_axis_coef_tlast = 1'($urandom);
+  endtask
+
   // Called at a drive instant. Presents the beat at once and returns at the drive instant after
   // the edge that accepted it, with tvalid still high.
   task automatic offer_beat(input int index);
@@ -873,7 +960,10 @@
         if (pause_per_mille > 0 && $urandom_range(999, 0) < pause_per_mille)
           gap = $urandom_range(200, 50);
         s_axis_coef_tvalid = 1'b0;
-        repeat (gap) @(core_drive);
+        repeat (gap) begin
+          scramble_idle_pins();
+          @(core_drive);
+        end
       end
       offer_beat(index);
     end
@@ -996,8 +1086,8 @@
     @(cfg_drive);
   endtask
 
-  task automatic start_case(input string name);
-    load_case(name);
+  task automatic start_case(input string name, input bit with_reset = 1'b0);
+    load_case(name, with_reset);
     reset_both();
     sink_mode = SINK_READY;
     s_axil_bready = 1'b1;
@@ -1127,6 +1217,52 @@
     axil_read(12'hffc, status);
   endtask
 
+  // Blocks with errored candidates, then a core reset in mid-block while the next candidate is being
+  // priced and the one after it is partly received. Both are sent again in full afterwards.
+  task automatic run_ranking();
+    int     next;
+    int     cut;
+    longint read_edge;
+
+    start_case("ranking", 1'b1);
+    sink_mode = SINK_STALLS;
+    send_range(0, reset_beat, 25, 4);
+    sink_mode = SINK_READY;
+    drain();
+    expect_error_bit(1'b1, "before the core reset");
+
+    // A reset of one cycle about halfway between the read of the next candidate's last group (t0)
+    // and its result, while the candidate after it is partly received.
+    next = beat_candidate[reset_beat];
+    if (next + 1 >= candidate_count) begin
+      fail("ranking case needs two candidates after its core reset");
+      return;
+    end
+    send_range(reset_beat, candidate_first[next + 1]);
+    read_edge = source_last_edge + 1 + candidate_beats[next];
+    cut = candidate_first[next + 1];
+    while (core_cycle < read_edge + 8 && cut + 1 < candidate_first[next + 1] + candidate_beats[next + 1]) begin
+      offer_beat(cut);
+      cut++;
+    end
+    s_axis_coef_tvalid = 1'b0;
+    while (core_cycle < read_edge + 8)
+      @(core_drive);
+    $display("core_rst_n low for one cycle after edge %0d (t0 of candidate %0d at %0d), candidate %0d cut after %0d of %0d beats",
+             core_cycle, next, read_edge, next + 1, cut - candidate_first[next + 1], candidate_beats[next + 1]);
+    core_rst_n = 1'b0;
+    @(core_drive);
+    core_rst_n = 1'b1;
+    @(core_drive);
+    if (expect_queue.size() != 0)
+      fail("bench: results still expected across the core reset");
+    expect_status(32'h100, "after the core reset");
+
+    send_range(reset_beat, beat_count, 25, 4);
+    drain();
+    expect_status(32'h101, "after the ranking stream");
+  endtask
+
   task automatic run_extremes();
     start_case("extremes");
     read_back_writes(1'b0);
@@ -1585,6 +1721,7 @@
       "cfg_reset":    watchdog_cycles = 10000;
       "reprogram":    watchdog_cycles = 10000;
       "clear":        watchdog_cycles = 6000;
+      "ranking":      watchdog_cycles = 10000;
       "extremes":     watchdog_cycles = 8000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
@@ -1604,6 +1741,7 @@
       "cfg_reset":    run_cfg_reset();
       "reprogram":    run_reprogram();
       "clear":        run_clear();
+      "ranking":      run_ranking();
       "extremes":     run_extremes();
       default: ;
     endcase
