--- a/model/rdo_model.h
+++ b/model/rdo_model.h
@@ -102,7 +102,7 @@
     int candidate_open;
     uint16_t first_user;
     struct rdo_candidate candidate;
-    int block_open;
+    int best_valid; /* an error-free candidate of the open block has ranked */
     uint64_t best_cost;
     unsigned best_tag;
 };
--- a/model/rdo_model.c
+++ b/model/rdo_model.c
@@ -274,17 +274,19 @@
 
     rdo_price(config, candidate, &totals);
 
-    /* Block ranking on the full-width cost */
+    /* Block ranking on the full-width cost, errored candidates left out */
     memset(result, 0, sizeof *result);
-    if (!stream->block_open || totals.cost < stream->best_cost) {
+    if (!candidate->error && (!stream->best_valid || totals.cost < stream->best_cost)) {
+        stream->best_valid = 1;
         stream->best_cost = totals.cost;
         stream->best_tag = candidate->tag;
         result->best_so_far = 1;
     }
-    stream->block_open = !candidate->block_last;
+    result->best_tag = stream->best_valid ? stream->best_tag : candidate->tag;
+    if (candidate->block_last)
+        stream->best_valid = 0;
 
     result->tag = candidate->tag;
-    result->best_tag = stream->best_tag;
     result->last_position = totals.last_position;
     result->no_nonzero = !totals.nonzero;
     result->block_last = candidate->block_last;
--- a/model/rdo_check.c
+++ b/model/rdo_check.c
@@ -158,6 +158,83 @@
     expect("cut candidate error", (unsigned long long)result.error, 1);
     expect("cut candidate block last", (unsigned long long)result.block_last, 1);
     expect("cut candidate no nonzero", (unsigned long long)result.no_nonzero, 1);
+    expect("cut candidate best so far", (unsigned long long)result.best_so_far, 0);
+    expect("cut candidate best tag", result.best_tag, 2);
+}
+
+/* ERRORED CANDIDATES IN THE RANKING */
+
+/* A 4x4 of constant magnitude v costs 16 (v >> 3)^2 on slot 0 below, and component 3 makes it an error. */
+static void send_small(struct rdo_stream *stream, const struct rdo_config *config, unsigned tag,
+                       int errored, int value, int last, struct rdo_result *result)
+{
+    send_constant(stream, config, RDO_USER(0, errored ? 3 : 0, 0, 0, tag), 2, value, last, result);
+}
+
+static void expect_rank(const char *what, const struct rdo_result *result, unsigned best_tag,
+                        int best_so_far)
+{
+    char name[96];
+
+    snprintf(name, sizeof name, "%s best tag", what);
+    expect(name, result->best_tag, best_tag);
+    snprintf(name, sizeof name, "%s best so far", what);
+    expect(name, (unsigned long long)result->best_so_far, (unsigned long long)best_so_far);
+}
+
+static void check_errored_ranking(void)
+{
+    struct rdo_config config;
+    struct rdo_stream stream;
+    struct rdo_result result;
+
+    rdo_config_reset(&config);
+    rdo_config_write(&config, RDO_REG_SCALE(0), 1);
+    rdo_config_write(&config, RDO_REG_SHIFT(0), 31);
+    rdo_config_write(&config, RDO_REG_NORM(0, RDO_SIZE_4X4), 1);
+    rdo_stream_reset(&stream);
+
+    /* Alone in its block */
+    send_small(&stream, &config, 0x30, 1, 40, 1, &result);
+    expect("errored alone cost", result.cost, 16 * 5 * 5);
+    expect("errored alone error", (unsigned long long)result.error, 1);
+    expect_rank("errored alone", &result, 0x30, 0);
+
+    /* Cheaper and equal errored candidates leave the best alone */
+    send_small(&stream, &config, 0x31, 0, 100, 0, &result);
+    expect_rank("clean first", &result, 0x31, 1);
+    send_small(&stream, &config, 0x32, 1, 10, 0, &result);
+    expect_rank("errored cheaper", &result, 0x31, 0);
+    send_small(&stream, &config, 0x33, 0, 50, 0, &result);
+    expect_rank("clean after errored cheaper", &result, 0x33, 1);
+    send_small(&stream, &config, 0x34, 1, 50, 1, &result);
+    expect_rank("errored equal with tlast", &result, 0x33, 0);
+
+    /* Every candidate errs, then the next block */
+    send_small(&stream, &config, 0x41, 1, 10, 0, &result);
+    expect_rank("all errored first", &result, 0x41, 0);
+    send_small(&stream, &config, 0x42, 1, 5, 1, &result);
+    expect_rank("all errored last", &result, 0x42, 0);
+    send_small(&stream, &config, 0x43, 0, 200, 0, &result);
+    expect_rank("clean after all errored", &result, 0x43, 1);
+
+    /* Ties with errored candidates */
+    send_small(&stream, &config, 0x44, 1, 200, 1, &result);
+    expect_rank("errored equal last", &result, 0x43, 0);
+    send_small(&stream, &config, 0x51, 1, 30, 0, &result);
+    expect_rank("errored first of block", &result, 0x51, 0);
+    send_small(&stream, &config, 0x52, 0, 30, 1, &result);
+    expect_rank("clean equal after errored", &result, 0x52, 1);
+
+    /* Core reset inside a block */
+    send_small(&stream, &config, 0x61, 0, 10, 0, &result);
+    send_small(&stream, &config, 0x62, 1, 5, 0, &result);
+    expect_rank("errored before reset", &result, 0x61, 0);
+    rdo_stream_reset(&stream);
+    send_small(&stream, &config, 0x63, 1, 5, 0, &result);
+    expect_rank("errored after reset", &result, 0x63, 0);
+    send_small(&stream, &config, 0x64, 0, 500, 1, &result);
+    expect_rank("clean after reset", &result, 0x64, 1);
 }
 
 /* TIES AND THE RESULT WORD */
@@ -216,6 +293,7 @@
     check_quantizer();
     check_scans();
     check_early_last();
+    check_errored_ranking();
     check_word();
 
     if (failures != 0) {
