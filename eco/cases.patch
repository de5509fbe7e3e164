--- a/model/rdo_gen.c
+++ b/model/rdo_gen.c
@@ -47,6 +47,7 @@
     unsigned beat_count;
     long split_beat;
     unsigned split_slot;
+    long reset_beat; /* first beat after a core reset */
     unsigned next_tag;
     unsigned candidate_count;
 };
@@ -88,6 +89,7 @@
     memset(&current, 0, sizeof current);
     current.name = name;
     current.split_beat = NO_BEAT;
+    current.reset_beat = NO_BEAT;
     current.next_tag = first_tag;
 }
 
@@ -446,6 +448,13 @@
     for (index = 0; index < current.beat_count; index++) {
         int after_split = current.split_beat != NO_BEAT && (long)index >= current.split_beat;
 
+        if ((long)index == current.reset_beat) {
+            if (stream.candidate_open) {
+                fprintf(stderr, "rdo_gen: %s resets the core inside a candidate\n", current.name);
+                exit(1);
+            }
+            rdo_stream_reset(&stream);
+        }
         if (rdo_stream_beat(&stream, after_split ? &second : &first, &current.beats[index],
                             &results[result_count]))
             result_count++;
@@ -489,6 +498,11 @@
         put_hex(file, 8, 0, 0, current.split_slot);
         close_case_file(file);
     }
+    if (current.reset_beat != NO_BEAT) {
+        file = open_case_file(directory, "reset.hex", 8, 1);
+        put_hex(file, 8, 0, 0, (uint64_t)current.reset_beat);
+        close_case_file(file);
+    }
 
     for (index = 0; index < result_count; index++) {
         blocks += results[index].block_last;
@@ -502,6 +516,8 @@
     if (current.split_beat != NO_BEAT)
         printf(" second %u split %ld slot %u", current.second_write_count, current.split_beat,
                current.split_slot);
+    if (current.reset_beat != NO_BEAT)
+        printf(" reset %ld", current.reset_beat);
     printf("\n");
     if (verbose)
         for (index = 0; index < result_count; index++)
@@ -854,9 +870,9 @@
 
     /*
      * Ranking with errors in the block: an expensive clean 16x16, a cheap one with a
-     * tuser change that becomes best, a dearer clean one, an exact copy of the cheap
-     * one without the error (equal cost, so the earlier stays best), and an 8x8
-     * cut on its first beat that is cheaper still.
+     * tuser change that does not rank, a dearer clean one that becomes best, an exact
+     * copy of the cheap one without the error that becomes best at the errored one's
+     * cost, and an 8x8 cut on its first beat that is cheaper still and does not rank.
      */
     clear_spec(&spec);
     spec.size = RDO_SIZE_16X16;
@@ -908,6 +924,199 @@
     finish_case(directory);
 }
 
+/* RANKING */
+
+static void require(int condition, const char *what)
+{
+    if (!condition) {
+        fprintf(stderr, "rdo_gen: %s: %s does not hold\n", current.name, what);
+        exit(1);
+    }
+}
+
+/* Coefficients that a cut candidate never sends are priced as zeros. */
+static void clear_unsent(const struct candidate_spec *spec, int16_t *raster)
+{
+    unsigned width = rdo_width(spec->size);
+    unsigned groups_per_row = width / 4;
+    unsigned beat, lane;
+
+    if (spec->cut_beat == NO_BEAT)
+        return;
+    for (beat = (unsigned)spec->cut_beat + 1; beat < rdo_beats_per_candidate(spec->size); beat++) {
+        unsigned group = beat / 2;
+        unsigned half = beat % 2;
+
+        for (lane = 0; lane < RDO_LANES_PER_BEAT; lane++) {
+            unsigned x = 4 * (group % groups_per_row) + lane % 4;
+            unsigned y = 4 * (group / groups_per_row) + 2 * half + lane / 4;
+
+            raster[y * width + x] = 0;
+        }
+    }
+}
+
+/* The first beat's descriptor prices the candidate, errors included. */
+static uint64_t add_priced(const struct candidate_spec *spec, int16_t *raster)
+{
+    struct rdo_totals totals;
+
+    clear_unsent(spec, raster);
+    price_as(spec, raster, spec->component, spec->scan, &totals);
+    add_candidate(spec, raster);
+    return totals.cost;
+}
+
+static uint64_t add_drawn(struct xorshift *random, const struct candidate_spec *spec,
+                          unsigned amplitude)
+{
+    static int16_t raster[RDO_MAX_COEFFICIENTS];
+    struct spread spread = {amplitude, 150, 0, 0};
+
+    fill_coefficients(random, &spread, spec->size, raster);
+    return add_priced(spec, raster);
+}
+
+static void ranking_spec(struct candidate_spec *spec, unsigned size, unsigned component,
+                         unsigned scan, unsigned slot)
+{
+    clear_spec(spec);
+    spec->size = size;
+    spec->component = component;
+    spec->scan = scan;
+    spec->slot = slot;
+}
+
+static void make_ranking(const char *directory)
+{
+    static const unsigned qp[RDO_SLOTS] = {25, 30, 35, 28};
+    static const int intra[RDO_SLOTS] = {1, 0, 1, 0};
+    static int16_t raster[RDO_MAX_COEFFICIENTS];
+    struct xorshift random = {0x5EED0008u};
+    struct candidate_spec spec;
+    struct spread spread;
+    uint64_t cost[6];
+    uint64_t best_before_reset;
+
+    begin_case("ranking", 0xE0);
+    program_realistic(&random, qp, intra);
+
+    /* Reserved scan on a 4x4 alone in its block, first after reset */
+    ranking_spec(&spec, RDO_SIZE_4X4, 1, 3, 0);
+    spec.last = 1;
+    add_drawn(&random, &spec, 300);
+
+    /* Error on the first candidate, which is also the cheapest */
+    ranking_spec(&spec, RDO_SIZE_8X8, 0, RDO_SCAN_DIAGONAL, 1);
+    spec.changed_beat = 5;
+    spec.changed_user = RDO_USER(RDO_SIZE_8X8, 0, RDO_SCAN_DIAGONAL, 2, 0x99);
+    cost[0] = add_drawn(&random, &spec, 60);
+    ranking_spec(&spec, RDO_SIZE_8X8, 0, RDO_SCAN_DIAGONAL, 1);
+    cost[1] = add_drawn(&random, &spec, 900);
+    cost[2] = add_drawn(&random, &spec, 400);
+    spec.last = 1;
+    cost[3] = add_drawn(&random, &spec, 900);
+    require(cost[0] < cost[1] && cost[2] < cost[1] && cost[2] < cost[3],
+            "errored first candidate cheapest");
+
+    /*
+     * Errors in the middle: a cheaper errored candidate, a copy of the best with the
+     * reserved component (equal cost), then a clean one between the two that must rank.
+     */
+    ranking_spec(&spec, RDO_SIZE_16X16, 0, RDO_SCAN_HORIZONTAL, 2);
+    cost[0] = add_drawn(&random, &spec, 700);
+    random_spread(&random, &spread);
+    spread.amplitude = 300;
+    spread.large_permille = 0;
+    spread.full_scale_permille = 0;
+    fill_coefficients(&random, &spread, spec.size, raster);
+    cost[1] = add_priced(&spec, raster);
+    spec.component = 3;
+    cost[2] = add_drawn(&random, &spec, 40);
+    cost[3] = add_priced(&spec, raster);
+    spec.component = 0;
+    cost[4] = add_drawn(&random, &spec, 150);
+    spec.last = 1;
+    cost[5] = add_drawn(&random, &spec, 700);
+    require(cost[1] < cost[0] && cost[2] < cost[4] && cost[4] < cost[1] && cost[3] == cost[1] &&
+            cost[5] > cost[4], "errors in the middle");
+
+    /* Error on the last candidate, a tuser change on its final beat with tlast */
+    ranking_spec(&spec, RDO_SIZE_4X4, 2, RDO_SCAN_VERTICAL, 3);
+    cost[0] = add_drawn(&random, &spec, 500);
+    cost[1] = add_drawn(&random, &spec, 1000);
+    spec.last = 1;
+    spec.changed_beat = 1;
+    spec.changed_user = RDO_USER(RDO_SIZE_32X32, 2, RDO_SCAN_VERTICAL, 3, 0x5A);
+    cost[2] = add_drawn(&random, &spec, 80);
+    require(cost[2] < cost[0] && cost[0] < cost[1], "errored last candidate cheapest");
+
+    /* A clean block with cheap candidates */
+    ranking_spec(&spec, RDO_SIZE_8X8, 1, RDO_SCAN_VERTICAL, 0);
+    cost[0] = add_drawn(&random, &spec, 50);
+    spec.last = 1;
+    add_drawn(&random, &spec, 70);
+
+    /*
+     * Errored first candidate after the clean block, dearer than its best, then the same
+     * coefficients in diagonal order without the error at equal cost, which ranks.
+     */
+    ranking_spec(&spec, RDO_SIZE_8X8, 1, 3, 0);
+    random_spread(&random, &spread);
+    spread.amplitude = 600;
+    fill_coefficients(&random, &spread, spec.size, raster);
+    cost[1] = add_priced(&spec, raster);
+    spec.scan = RDO_SCAN_DIAGONAL;
+    cost[2] = add_priced(&spec, raster);
+    spec.last = 1;
+    cost[3] = add_drawn(&random, &spec, 900);
+    require(cost[1] > cost[0] && cost[2] == cost[1] && cost[3] > cost[2],
+            "errored first candidate after a clean block");
+
+    /* Every candidate errs, each cheaper than the one before, and tlast cuts the last */
+    ranking_spec(&spec, RDO_SIZE_16X16, 3, RDO_SCAN_DIAGONAL, 1);
+    cost[0] = add_drawn(&random, &spec, 400);
+    ranking_spec(&spec, RDO_SIZE_8X8, 0, RDO_SCAN_HORIZONTAL, 1);
+    spec.changed_beat = 7;
+    spec.changed_user = RDO_USER(RDO_SIZE_8X8, 1, RDO_SCAN_HORIZONTAL, 1, 0x21);
+    cost[1] = add_drawn(&random, &spec, 300);
+    ranking_spec(&spec, RDO_SIZE_8X8, 0, RDO_SCAN_VERTICAL, 1);
+    spec.cut_beat = 2;
+    cost[2] = add_drawn(&random, &spec, 300);
+    require(cost[1] < cost[0] && cost[2] < cost[1], "every candidate errs");
+
+    /* The block after it starts dearer than all of them */
+    ranking_spec(&spec, RDO_SIZE_16X16, 2, RDO_SCAN_DIAGONAL, 1);
+    cost[3] = add_drawn(&random, &spec, 1000);
+    spec.last = 1;
+    cost[4] = add_drawn(&random, &spec, 200);
+    require(cost[3] > cost[0] && cost[4] < cost[3], "block after every candidate erred");
+
+    /*
+     * A block cut by a core reset after a cheap errored candidate. The first candidate
+     * after the reset errs and is cheaper than the best before it, the next is dearer
+     * than both and must rank.
+     */
+    ranking_spec(&spec, RDO_SIZE_8X8, 0, RDO_SCAN_DIAGONAL, 2);
+    best_before_reset = add_drawn(&random, &spec, 900);
+    ranking_spec(&spec, RDO_SIZE_4X4, 0, 3, 2);
+    cost[0] = add_drawn(&random, &spec, 30);
+    current.reset_beat = (long)current.beat_count;
+    ranking_spec(&spec, RDO_SIZE_8X8, 3, RDO_SCAN_HORIZONTAL, 2);
+    cost[1] = add_drawn(&random, &spec, 40);
+    ranking_spec(&spec, RDO_SIZE_16X16, 0, RDO_SCAN_HORIZONTAL, 2);
+    cost[2] = add_drawn(&random, &spec, 500);
+    ranking_spec(&spec, RDO_SIZE_4X4, 1, RDO_SCAN_VERTICAL, 0);
+    spec.last = 1;
+    add_drawn(&random, &spec, 300);
+    require(cost[0] < best_before_reset && cost[1] < best_before_reset &&
+            cost[2] > best_before_reset, "core reset inside a block");
+
+    add_clean_block(&random, 2);
+
+    finish_case(directory);
+}
+
 /* EXTREMES */
 
 static void make_extremes(const char *directory)
@@ -1211,6 +1420,7 @@
     make_neighbours(directory);
     make_latency(directory);
     make_errors(directory);
+    make_ranking(directory);
     make_extremes(directory);
     make_reprogram(directory);
     return 0;
--- a/tests/cases/errors.results.hex
+++ b/tests/cases/errors.results.hex
@@ -1,29 +1,29 @@
 // Generated by model/rdo_gen; do not edit
 00000000000000000000000000000001B
-100002EC45707960C04600AAD3899A0A0
+100002EC45707960C04600AAD3099A0A0
 0000008DDA506D753A0C0007B8820A1A1
 0000005440C0255817BF00042C803A2A2
 1000002BB230106424260002DD804A3A3
-0000006F37C0507E0000001E5A830A4A4
-000001B82AE0D5CF4284003A58048A4A5
-100000863DE016E1FE4E000BA5001A4A6
-000002172A5126ED739D00284E827A7A7
-0000031C09D089221D66004200084A7A8
-1000026213814CAB71E6002E71057A7A9
-000000FFAE3037F22EB200153A824AAAA
-000001F23C517C6900000073D80C1AAAB
-000002729611EEF100000089440D4AAAC
+0000006F37C0507E0000001E5A030A4A4
+000001B82AE0D5CF4284003A58848A5A5
+100000863DE016E1FE4E000BA5801A6A6
+000002172A5126ED739D00284E027A7A7
+0000031C09D089221D66004200884A8A8
+1000026213814CAB71E6002E71857A9A9
+000000FFAE3037F22EB200153A024AAAA
+000001F23C517C6900000073D88C1ABAB
+000002729611EEF100000089440D4ABAC
 1000008EB7204727B3B5000CC1827ADAD
-10000133B3C06B09BD71003483885AEAE
+10000133B3C06B09BD71003483085AEAE
 000000C2CE606D140824000FE080EAFAF
 100000299B0008BC016800075180CB0B0
-100000389DE0170CE50C00034B804B1B1
+100000389DE0170CE50C00034B004B1B1
 000000299C5005467C9E000364801B2B2
 100000A0015027A4D5D2000CED006B2B3
 000003988B822376000001252C8E8B4B4
-00000073AD004A570000002206825B5B5
-000002B71551E632000000B8480E4B5B6
-00000073AD004A570000002204025B5B7
-1000001697C00B24C0000008AF802B8B8
+00000073AD004A570000002206025B4B5
+000002B71551E632000000B8488E4B6B6
+00000073AD004A570000002204825B7B7
+1000001697C00B24C0000008AF002B7B8
 0000004CC790287AD199000694808B9B9
 100000A06150230EFD5A000D51004B9BA
--- a/tests/cases/ranking.beats.hex
+++ b/tests/cases/ranking.beats.hex
@@ -0,0 +1,473 @@
+// Generated by model/rdo_gen; do not edit
+00000000000000000000000000000000001D7
+0E0340063FF05000003A600B6023FFF780000
+1E03400150000000000000000FFA300AA0000
+0E141FFD9FFEFFF92FFD1003F0001FF1DFFDF
+0E141001E00250000FFA9FFFF000000110074
+0E1410001FFF200090024FFE50000FFE60000
+0E1410000FFF70000FFE90007000C0004FFFD
+0E1410000FFF700000000000800140000FFD8
+09981000000000000001A0000000000030000
+0E1410002000400050007000000010000FFF2
+0E14100000002FFFD00010000000100000000
+0E241033F051DFAA10000FD2B06A9F515FA1D
+0E241FFF300C1FFCC0000FDCBFDCB0685002C
+0E2410000FF94FE74000000000000000000AB
+0E2410011FF26FF3100F200000000005C0000
+0E2410060FE8A00CC00AC00DB0000FCF40000
+0E241000000CF0000005A000000000000FE3E
+0E2410000FF9000000000FF98000000D4FF33
+0E24100000003FFE8FFAE001900000000FFFC
+0E3410000FE060000FD44FE82FE2905BB02D3
+0E341FFBE004C000001B50077FECB00000060
+0E341FFA400000000FF25FF85FF5900000154
+0E3410000000D000000000000FFDA0000FFCF
+0E341FFA50017003000FFFFDF0016006F0000
+0E341000000000000FF4BFF9D0000FF7A0000
+0E341FFEC00000000FFD700000007FFE0001D
+0E3410000000400000000000000000000002C
+0E441011900C400F1FF65FF52067909B2FC87
+0E44100000308023E0000FF62023E00000111
+0E44100D501A3000000B00000016F000002B3
+0E4410000FF75FFDF000600000000FFB50033
+0E441FF3C012500000000001BFFF0028D0071
+0E4410000000000CAFE7E0000002100000000
+0E441000000300000000000030000002200D2
+1E441FFF10000FFDA0029002C000000150003
+0E592FFDE0000006EFDFA00000070FE7B0178
+0E592FD5F00750239FC89021B000001C0FE0C
+0E59201410000FD56000001F8FDD4FE1D0273
+0E59200B700000068022B0000000002160000
+0E592FFE9FED400F0FF1C00000000FF61FEE4
+0E592FF9EFFAEFFD6FF23002800000000014F
+0E592000E00500011006800A200000089FF6D
+0E5920007FFCB000000000000FFBF00000000
+0E5920150FD8BFDB401080222009E0000013D
+0E592FF2F0040005A00C90024FF7EFF330000
+0E592FF9C014B002C0000FF3C014BFF220062
+0E59200A40098000000000000FFE4FEBB0000
+0E5920000000A00000050000000330000FF72
+0E59200000050000000000000000000000082
+0E59200000000FFDDFFAA0000FFD0000D0000
+0E592000C00000000000000000005FFF0004D
+0E592FFF9000000CE01570000FF4B006A003C
+0E592006000000023FEAF000000000000FEC6
+0E592FFAD0081FFCF000000940045FF570000
+0E5920000FFCC000000000000004F0000FFD1
+0E5920000002D0031FFA900020000FFE80023
+0E592FFF000110000FFC90000000000000000
+0E59200010000FFF5000F0000FFDCFFF20010
+0E592000000140000000C0000000000290000
+0E5920024FF9D00000001FFD4000000000000
+0E59200220000000000000000FFF00092008A
+0E5920000FFFE003B000100000000FFEF0000
+0E59200000000FFE50000000000250000FFEE
+0E592FFFDFFFA00030000FFD700000000FFFA
+0E5920000000000070000FFEFFFEDFFE70004
+0E592000000000000FFEFFFF60000FFF7FFF6
+0E592FFF70000FFFD0000FFFB000800070009
+0E692FFECFFFD005CFEC6FF45FF35FFED01E6
+0E692FF77FFD500D8FEA200ECFF0000000000
+0E6920056FF71FF4CFFAF0096000000000000
+0E692FF90FF93FF7C0000006E0000FF21FFBD
+0E6920014000000270066FFF5FF6B0000FFB1
+0E692FFF70000FFE50093000000340000FFD4
+0E69200000048FFE700260016FFBFFFB6FFD3
+0E69200000000000000250000FFF00000FFEF
+0E692FF7300000000006C00000000FF6EFFEB
+0E6920000FF9F0000FF830000FFD6FF86FF5F
+0E69200000000FFD50064FFEE0000FFD4FFC0
+0E6920010FFF7FFD30077FFC70000FFAC0009
+0E692002200000013002FFFD20014002C003C
+0E692001A0000000500000017FFF700270024
+0E692FFF30000000000000000FFF5FFFE0000
+0E692FFF2000000000000FFF30001FFE60000
+0E6920041006E0000005E0000FFFCFF860092
+0E692000E0040FFC9FFA3000FFFC300940000
+0E69200000000FFB60000003DFFF2004A0040
+0E69200000000000000000000FFF30015FFB6
+0E6920004000000000000FFF7000B001BFFF5
+0E692000000000000FFF900000000FFF60000
+0E69200000012000000000010FFF000000000
+0E6920000FFF7000000000000FFFE00000005
+0E69200100000FFE6FFBA003D001BFFC20023
+0E692FFE5FFE3000000000022FFFB001AFFC1
+0E692000000000000FFE3FFDFFFDF0000000D
+0E692000000000004000D0000001200000000
+0E692FFFA00000003FFF9000000000000FFF5
+0E69200000005FFFA000000000000000C000D
+0E69200000000000900010000000300000000
+0E69200030000000000060000000000030005
+0E79E0000001C0033FFB7FFBB0000002D0000
+0E79EFFF30019FFD8FFB1FFDAFFFAFFC90000
+0E79E0000FFE4FFDB000D0000000000000003
+0E79E000D0001FFF5FFE70000FFEF00050002
+0E79EFFFAFFFE00000000FFF10009FFFC0000
+0E79E0000000000000000000400050001FFF6
+0E79EFFFD0000FFFD0005FFF70000FFFF0000
+0E79E000000020000FFFE0000000000000006
+0E79E000000130012FFF6001AFFE8001C0001
+0E79EFFF00000FFF900210006FFF0FFE90013
+0E79E0003FFF700000008FFFF0000FFEFFFFB
+0E79E00000006FFFA00000000000A00000000
+0E79E00000000000000000007000700000006
+0E79E0001000000020005FFFFFFFCFFFBFFF6
+0E79EFFFEFFFCFFFD0004FFFE000000030000
+0E79E000000000000000000000000FFFC0000
+0E79E000900000000000500000008FFF50000
+0E79E00000000FFFC00110007000800000014
+0E79E00040000000A00000000FFF600070000
+0E79E0000FFFE000400000000000000010003
+0E79E0001FFFBFFFC00030000FFFD00000004
+0E79E0000FFFEFFFF00030001000100000000
+0E79E00000001FFFF0001000000000001FFFF
+0E79EFFFF0000FFFF0000000000000000FFFE
+0E79EFFFB000400050000000AFFFC0000FFFD
+0E79E0000000200000007000200000000FFFA
+0E79EFFFFFFFB00020000000000040000FFFF
+0E79E0000FFFE0002FFFB0000000000000005
+0E79E0001FFFE000000000000000000000000
+0E79EFFFF0000FFFF00000001FFFF0000FFFE
+0E79E0000FFFF0000000000000000FFFF0001
+0E79E000000000000FFFF000000000000FFFF
+0E89EFFECFFFD005CFEC6FF45FF35FFED01E6
+0E89EFF77FFD500D8FEA200ECFF0000000000
+0E89E0056FF71FF4CFFAF0096000000000000
+0E89EFF90FF93FF7C0000006E0000FF21FFBD
+0E89E0014000000270066FFF5FF6B0000FFB1
+0E89EFFF70000FFE50093000000340000FFD4
+0E89E00000048FFE700260016FFBFFFB6FFD3
+0E89E00000000000000250000FFF00000FFEF
+0E89EFF7300000000006C00000000FF6EFFEB
+0E89E0000FF9F0000FF830000FFD6FF86FF5F
+0E89E00000000FFD50064FFEE0000FFD4FFC0
+0E89E0010FFF7FFD30077FFC70000FFAC0009
+0E89E002200000013002FFFD20014002C003C
+0E89E001A0000000500000017FFF700270024
+0E89EFFF30000000000000000FFF5FFFE0000
+0E89EFFF2000000000000FFF30001FFE60000
+0E89E0041006E0000005E0000FFFCFF860092
+0E89E000E0040FFC9FFA3000FFFC300940000
+0E89E00000000FFB60000003DFFF2004A0040
+0E89E00000000000000000000FFF30015FFB6
+0E89E0004000000000000FFF7000B001BFFF5
+0E89E000000000000FFF900000000FFF60000
+0E89E00000012000000000010FFF000000000
+0E89E0000FFF7000000000000FFFE00000005
+0E89E00100000FFE6FFBA003D001BFFC20023
+0E89EFFE5FFE3000000000022FFFB001AFFC1
+0E89E000000000000FFE3FFDFFFDF0000000D
+0E89E000000000004000D0000001200000000
+0E89EFFFA00000003FFF9000000000000FFF5
+0E89E00000005FFFA000000000000000C000D
+0E89E00000000000900010000000300000000
+0E89E00030000000000060000000000030005
+0E992007BFF73000000010000FF66FFCFFFF0
+0E992FFD50000004CFFDCFF88004A000000F6
+0E992FFF4004DFFAE006E00130000FF6C0000
+0E992FFF80047001F00510000002300000000
+0E992FFFDFFCCFFDAFFDF000E000000000011
+0E992000000000003FFE3FFE50017FFCF0006
+0E992FFFEFFFDFFEAFFE10000001DFFF80000
+0E99200000001FFF4000000000000FFF5FFEE
+0E992FFF100630000FF920022FF860059005F
+0E9920042FFD7FFD9000F0000FFBD002A0000
+0E99200000048004800000014FFF200000030
+0E992000000070019FFE7001EFFF000000000
+0E992000EFFE6001C0000FFED00180000FFFF
+0E99200000000000000000000000E000F0000
+0E99200000000000000000000FFF200000000
+0E992000500000006000000000000FFF60007
+0E992002200000000FFCF0000FFE600000009
+0E992FFF7001A0003FFDF0000FFDC0016FFED
+0E992FFFF0001FFE5000000000000FFE30021
+0E9920000000000000000FFF6000A00180000
+0E99200070000000000100011FFF000000000
+0E992FFF700000009000C0000FFFD00000000
+0E992FFFD0000FFF7000000050000FFFC0008
+0E992000200000000000000000000FFFC0000
+0E992FFF300000000FFF200000011001EFFDE
+0E992000000000000FFDE0000FFFF001D0000
+0E9920000FFFC000E00000000FFFA00000007
+0E9920000FFF90000000AFFFCFFFD0000FFFC
+0E99200000000FFF900000005000000000000
+0E9920000000000000000FFFE00000002FFFF
+0E992000000000000000000000000FFFCFFFF
+0E992FFFE0000000000000000000000000000
+0EA92FF770000FFCD00000139FED400000000
+0EA92026DFEABFEA5FE6FFF95FF9D0000FF4C
+0EA92006BFFE90000FD480000008CFFB3FD54
+0EA920000FF3E0060FFF7FFF3001BFF560000
+0EA92001B0053FED300AB00CE00180016FF5B
+0EA92FF82009A007700000030FF8B00000100
+0EA92FFF9FFC4008FFFD2000000000000FFB7
+0EA920000000000000046004AFFAD00110096
+0EA92FFBA0062FD8AFDC60000FDD60273FE94
+0EA9200EEFFFAFEC10000002B0000FE2600A7
+0EA9200530000013EFFFEFFB9FF89FEA90000
+0EA92004A0000009EFF21FFDB00000000FF5D
+0EA920029008000000000FFC5FFB300000027
+0EA920000FFE5000D00000019FFE000000000
+0EA92FFDF0000FFF700540000FFD30000FFBA
+0EA9200130000FFEFFFC2000000060011FFBF
+0EA92FFCB0095FEF7000000000000FF660000
+0EA92FFD000000088004F006E0000014D0000
+0EA92FFBB0031FF7EFF64FFD2000000800000
+0EA92005000540000007C0000002A007AFF80
+0EA92FFDC00410000FFEE0000FFC70000FFAF
+0EA92FFFA0000001400000000000000000000
+0EA920006FFD9000000010000FFD8FFF40000
+0EA92000000010013FFD60000FFF90000FFE5
+0EA920030FFA0FFB10000FFC6000000000089
+0EA920051FFB6002B00000000FFE900720000
+0EA92FFDC00560000000A0000FFC600000041
+0EA92FFF6000000000000FFF50024FFD6001E
+0EA920000FFE50000FFD800000000000E0000
+0EA92000000030007000000000009FFF80000
+0EA9200000000000000080000FFFD000EFFF4
+1EA920000FFFEFFFE00030000000000000000
+0EBE800F2FFC2FD7200000000015BFD1F0000
+0EBE8000000000055FE7F0000000001080087
+0ECE8FE4B000000000C0AFFAEFF79F666FE03
+0ECE800000000000000000000FE33FD9106AA
+0EDE8000F0046006200000000FFD3FECC0000
+15AEB000000000020000000080012FFB80000
+0EE25FFFC0000FFA40000000A005D003EFF74
+0EE2500080000001B0046001E0000FFCA0029
+0EE2500000000FFFBFFEA00090000FFD4FFDF
+0EE250000000000000000FFFB000000000000
+0EE25000700000000000E0000FFF1002C0000
+0EE250000FFF5FFF8FFFB0000FFF9FFEF0000
+0EE250003000500000006000300000000FFFF
+0EE25000000020000FFFC0000000000000000
+0EF25FFF10076FF9700000000007800000017
+0EF25FFF5FFFE001F0062FFEB00310000FF91
+0EF25000000010000FFD9FFF600070037FFDB
+0EF25FFF8000000000000FFEF0000FFF20000
+0EF2500000004FFE7FFCD0016FFDE0000002B
+0EF25000000030003FFEBFFF3FFF700000021
+0EF25000000000005000000000000FFF0FFF8
+1EF250000FFFF000000000000000400010000
+0F035FFF6019C023403D7FB9100AA02DC089A
+0F035FF79FFB0FFA9FF7A0000007A00000143
+0F0350000005200D7FF33FF67FF8900000000
+0F035000000920090FF40FFC1003F0000FF66
+0F035FF97000000E301000000FF610132004A
+0F035000000000042FEEC005C000AFF9B0000
+0F03500000000FFC100890026FFF2FF760000
+0F03500000000FFE700000000001300000000
+0F105FFF6019C023403D7FB9100AA02DC089A
+0F105FF79FFB0FFA9FF7A0000007A00000143
+0F1050000005200D7FF33FF67FF8900000000
+0F105000000920090FF40FFC1003F0000FF66
+0F105FF97000000E301000000FF610132004A
+0F105000000000042FEEC005C000AFF9B0000
+0F10500000000FFC100890026FFF2FF760000
+0F10500000000FFE700000000001300000000
+0F205FE70FF7EFE7BFF45FCBEFBF000000CAF
+0F2050000FFE4FCFB0000004BFD5E06EFFF0E
+0F205003800B5FFBA02400164000002D4FE54
+0F205000000870000001EFFB6005CFEC7013C
+0F2050000009800000000FFB4018200000225
+0F2050008006CFF8501B30000FF9B0000FFED
+0F2050000000000000000001F00000000FF49
+1F205FFFE0000000000000037000000000000
+0F34E0000FE78031DFE3E0000FD2C0000FF97
+0F34EFEC3003E007B00000000FEB3FE26FD68
+0F34EFF42FEA00096FF63FF3D0102011DFED3
+0F34E00C10000000C0000004A005901300083
+0F34EFFE60000006F009CFFCCFFDCFF960018
+0F34EFFAD0000005AFF5F003B0010FF86FFB7
+0F34EFFFC00600000FFA9005E0000002B0000
+0F34E000B000F000000000029000000000020
+0F34E001E00C60000FE990111FF1100C00000
+0F34E0000007CFF4F0000FF9AFFB9FFBE014E
+0F34EFFAF00B9FF6000000000004A00000000
+0F34EFFBA000000000000FFE3000000000017
+0F34E0000000000000000004DFFDD004E0000
+0F34E0000FFF900230000000E001BFFA6FFFD
+0F34EFFFD000000000000001EFFE80021000C
+0F34E0013FFE9000B0000000F0019FFEC0000
+0F34E000D007000A9FFA1FFB0007300310000
+0F34E00560000FFC1FF97FFDAFFF9FF7C00B8
+0F34EFFF4000000060000FFEFFFDA00000000
+0F34E0000FFF80002FF9C0000001BFFFE0000
+0F34E0000FFED001F000000000000FFE5FFF3
+0F34E00000000FFF00001000000160002FFDA
+0F34E0000FFE900000013FFF9000000000000
+0F34E0000000B000000000000000000000000
+0F34E00240000FFBD000000000002FFE20000
+0F34E00000000FFEAFFF9FFCF00080009FFF2
+0F34E0000FFCF000000120026000F00000000
+0F34E000AFFF20000FFCEFFEAFFF800000000
+0F34E0002FFF2001300020000FFFAFFE70000
+0F34EFFF500050000FFEE000900000000FFEB
+0F34E00000000000A00090000FFFF00000000
+0F34E0000FFFC000000000000000000000000
+0F45100C801A0000D000000D50000049604AE
+0F4510000FF42FFE1001E000000710171FFDD
+0F451FFE9FF89FF9000000000FF8600040015
+0F45100170000003100820000001A00920000
+0F45100000000FFE500760009009400000000
+0F451000000000031FF9D003700000000004F
+0F451000000000000003F000000000033FFBA
+0215500000000000000000006000000000000
+0F5610119FE0AFF930186FE550000FEB0FD0E
+0F56100250089003001F3000000070166FDCC
+1F5610000005CFF8E00000020FFA70000009E
+0F64A03BAFBD4064A017400B302C6FD1BFC95
+0F64AFCD9000003B8F8EAFCE500FB0000030F
+0F64A01460000FFBB00E1FD7101E9FF230205
+0F64A010E0000015F0000FE68FE42FE630000
+0F64A0000000000D00175FEFD0000FE9EFF88
+0F64AFF5DFFC900A4000000000000FFC70000
+0F64A000000B1FF80000000000000002AFFB9
+0F64A00700000000000270068FFA500000000
+0F64AFF3C002A01ABFE8F0000FC75FF8DFE58
+0F64A0090FEF601DAFF2E0052FE68FE9401B5
+0F64A003A01B501C001A7009FFE8FFF00FFAC
+0F64AFFCF0000005101ADFFD6006600410191
+0F64AFFC7FFFF0000008F003F000000000000
+0F64AFFB3FF91FFA700A30000004A00000092
+0F64AFFED0000FFA0003C00000000FFF10000
+0F64A0000000000220016FFEEFFEA00450000
+0F64AFF18018D004A0000FFECFF68FE4D004C
+0F64A000000F50000009FFF510039FF6D0000
+0F64A0000FFCE008D0000005900F500000000
+0F64A0014FFACFF9C00340000FFDEFFF0FF45
+0F64A0027FF9F006000750000FF9700000000
+0F64A00000019001200000034001A00000000
+0F64A00000000000000000000FFF300000000
+0F64A00000000000000270000000000000000
+0F64A000000210000FFDF0095000000400000
+0F64A002A000000760000FFF60000008F0000
+0F64A003D0000FFBF0041000000000033FFBA
+0F64A000000000000000000300000FF99003F
+0F64AFFF40000001D0000000F00000000001F
+0F64A00180000000000390008000000000000
+0F64A00000000000000170000000700000000
+0F64A000C00000004000500000004FFFF0011
+0F74A0000001C0014FF5A016CFEA9FE9DFEE3
+0F74A0000007500530000FFA00000012A006A
+0F74A0055FFA700430087FF43008700C00000
+0F74A0000FFB8FFD30000001D00000000FFA2
+0F74A000100000000000000190000004AFFD7
+0F74A00000015FFD8003A002AFFEB00000000
+0F74A000F0021000000230003000000190000
+0F74AFFFBFFF60000FFF9000000000027FFFC
+0F74A00000067004F00AAFFED0000FFFEFFC1
+0F74A00000000000000210000000000000000
+0F74AFFE40062000000420056FFCF0000FFA3
+0F74A00000013FFE20000000000150000003C
+0F74A000700000000000E00000005FFE60000
+0F74A000F0000000000000000FFF2FFD00000
+0F74A0004FFE9FFFB0002000FFFEA0000FFEA
+0F74A00070000FFFE00000005000000130017
+0F74AFFD3FFBBFFC000000000FFA90000FFD4
+0F74A00000000002900630000FFF1001AFFA7
+0F74A000000320000FFF6002A0000FFED0000
+0F74A00000019FFFB00000019FFECFFEB0028
+0F74A000000000003000000000000FFE80015
+0F74A000000030004FFEF0000000000000000
+0F74A0000FFFF00000000FFFB0005FFF40000
+0F74A000000000000000CFFFF000000000005
+0F74AFFF50001000A000C0018000000240000
+0F74A000D0000FFEF0000FFE7000000000000
+0F74A0009FFFD000F0000FFEC00000010FFF5
+0F74AFFFE00000000000D000000010000FFFE
+0F74AFFFF00040000000100000000FFFAFFFB
+0F74A000400000000FFFEFFFC000000000000
+0F74A0000FFFE0000FFFA0000000000000002
+1F74A0001000000000000000300020000FFFC
+0F881FD38000006D4FFA300000000F649FB59
+0F881009900000000FA8103240000000000B7
+0F881FF7700F0000000100000FF6EFF790000
+0F8810000FF220000006C0055FF3D000000BE
+0F88100000106FEB0FF210000FEB20000FC85
+0F881FFAC00000000014D00C4000000000000
+0F881003300000000006A0000000000000000
+0F881000000000000FFF7001F0000FFEA0000
+0F9B0FFFC000B003600220017FFE3FFBD00DA
+0F9B0FFFF00010001001C000500000000002B
+0FA9DFFE2FFB6003CFF6A000FFFE10003FF8C
+0FA9D00000009FFF2FFB50027001000000034
+0FA9DFFFA00000001001200000009FFEC0027
+0FA9D00010000000A0000FFFEFFFA0001FFF1
+0FA9D00000012FFFF0009FFECFFECFFE90022
+0FA9D0000000AFFFEFFF0FFFA0000FFF4FFEE
+0FA9D000000000000FFF600000000FFFAFFFD
+0FA9DFFFFFFFF00000000FFFFFFFE00000000
+0FB92FF78011FFC75000003E201F20000FEA2
+0FB9200C0FE5800D7FF0A012C018300EFFF0C
+0FB920000FE750098FF7A01D40000FFED019D
+0FB92FF7B000DFFFF0000FF0E00000078FF0A
+0FB920000FF72FF8F0000FFEA0031FFB20000
+0FB92003B007C0000000000000000000F0000
+0FB920000FFBE0032FF920000000EFF9C0000
+0FB92FFD900260000FF9D0000003BFFD70000
+0FB920000014A015E0000FF0D0000FEFFFFDD
+0FB92000D0000000001840025008A0000FE88
+0FB9200000000FF08008900000000FFE6FF69
+0FB9200760074FFCD000000000075FFDDFFD7
+0FB92000C0000FFA1000000050000005A0065
+0FB920020001300000000003AFFF800000000
+0FB9200000026FFE6000000000000000A0000
+0FB92000000000000FFE3000000000000002B
+0FB920028001B00000000FF08001E0000FF38
+0FB92002D000000000000FF96000000CB0000
+0FB920000FFB30000FFE50000FFED00000000
+0FB92FFEC00000000000000000030FFCF0000
+0FB9200000000FFDC003E0000FFCC0037FFCE
+0FB920017FFFE0000FFDE001CFFF1FFDBFFFE
+0FB920000FFE700180009000000130000FFEE
+0FB920000000000000000FFFD0001FFFD0000
+0FB920014FFC7FFD800000000000000000000
+0FB920000FFECFFC4003A00020001FF91001E
+0FB920006FFD20000000000000000FFFBFFC3
+0FB92FFF10000FFEF000000000000000FFFEC
+0FB920000FFEC000D000FFFE8000000000000
+0FB920001000FFFFC00000000000E00000000
+0FB92FFF900000000000A0000000E00000000
+0FB920000000600000000FFFAFFFE00000000
+0FC24FFE1FEF6FF2104230104FDAA0047036A
+1FC24000B000F00000054FFFC0000FED7FFDE
+0FD690080FF0FFDBFFAB4FEA9FFCA02A2FDA2
+0FD69009B00BCFF440000FFAEFF330008FFB8
+0FD690000002D00000046000000000000FFDD
+0FD69FFEF00070000000E0000FFB700000000
+0FD6900000083000000870000008D00000000
+0FD690007FFBF003EFFF80000FFD80025FF60
+0FD69FFFB0022FFDD0000FFDF00000009003A
+0FD6900000000FFFD00000000000000000000
+0FE5AFF0BFCB00000FC91FCFE0000FFA00129
+0FE5AFFA5009C000002DC0070FFC302F30000
+0FE5A00000000FEDAFE09FE7301EDFF5C0000
+0FE5AFFC60000FFFC00000000FFF1FF11FFAF
+0FE5A0000002600000000FF7D0000FF58FF2F
+0FE5A003500500078000000000000FF770000
+0FE5A00000000FFE7000000000000FFE80000
+0FE5A00000000FFFE00150000000000000000
+0FE5A0019016E000000B90000008600360000
+0FE5A0000FF1700A70000FFDAFF33000000C5
+0FE5A00000094FFD200000000000000000000
+0FE5A00000000000000420000003B0000FF8C
+0FE5AFFC00000000000000000000000380000
+0FE5A0000000000000000FFD100000000FFF4
+0FE5A0000001AFFFFFFFB000000000000FFD2
+0FE5A001B00000000FFE20000000000120000
+0FE5A0000FF77000000CB0000008DFF270000
+0FE5A00000000003200CF00000018FF880000
+0FE5A0000000000000000000FFF980000FF82
+0FE5A00000000000000660015000E0021FF9E
+0FE5A000700000000FFE60000000000000000
+0FE5AFFE10000000B00000000000000000000
+0FE5A0000002000000000000000000000000D
+0FE5A00000000000000000000000000000000
+0FE5A00000000FFD900110056003900000000
+0FE5A00000000003400450000000000710000
+0FE5AFFFA0000FFDD00090000000000250000
+0FE5A000000000011000000000000FFE60000
+0FE5A0000000000000000FFE5000000000003
+0FE5A00000000000000000000000000000000
+0FE5A0000000000000000FFF1000000000007
+1FE5A000000000000FFF50000000000000000
--- a/tests/cases/ranking.cfg.hex
+++ b/tests/cases/ranking.cfg.hex
@@ -0,0 +1,106 @@
+// Generated by model/rdo_gen; do not edit
+00000000068
+10000005B06
+10400000614
+10800055555
+10C00040000
+1100002AAAA
+114000000C4
+1200019342B
+124001A38B9
+128001A3920
+12C001A47BB
+4000000000A
+40400000034
+40800000050
+40C00000070
+41000000099
+414000000CE
+418000000FE
+41C00000138
+42000000178
+424000001C5
+42800000210
+42C00000262
+430000002BB
+4340000031A
+4380000037D
+43C000003EC
+14000006666
+14400000715
+14800055555
+14C00040000
+1500002AAAA
+1540000015A
+160001927C6
+164001A2DE6
+168001A357C
+16C001A3B7E
+44000000006
+44400000031
+44800000053
+44C00000070
+4500000009F
+454000000C9
+45800000103
+45C0000013C
+4600000017B
+464000001C4
+4680000020E
+46C00000265
+470000002B8
+47400000319
+47800000383
+47C000003EE
+180000038E4
+18400000715
+188000AAAAA
+18C00080000
+19000055555
+19400000211
+1A0001931A5
+1A4001A3613
+1A8001A3FE7
+1AC001A46D5
+4800000000B
+48400000033
+48800000050
+48C0000006F
+49000000098
+494000000CB
+49800000103
+49C00000137
+4A00000017C
+4A4000001C4
+4A800000211
+4AC00000266
+4B0000002BD
+4B40000031E
+4B800000382
+4BC000003EB
+1C000004000
+1C400000614
+1C80002AAAA
+1CC00020000
+1D000015555
+1D400000113
+1E000192970
+1E4001A33DD
+1E8001A3F06
+1EC001A4540
+4C000000009
+4C400000036
+4C800000053
+4CC00000071
+4D000000099
+4D4000000C9
+4D800000100
+4DC00000139
+4E00000017F
+4E4000001C2
+4E80000020F
+4EC00000260
+4F0000002BF
+4F400000317
+4F800000382
+4FC000003ED
--- a/tests/cases/ranking.reset.hex
+++ b/tests/cases/ranking.reset.hex
@@ -0,0 +1,3 @@
+// Generated by model/rdo_gen; do not edit
+00000001
+00000185
--- a/tests/cases/ranking.results.hex
+++ b/tests/cases/ranking.results.hex
@@ -0,0 +1,33 @@
+// Generated by model/rdo_gen; do not edit
+00000000000000000000000000000001F
+1000004038401F68ACB7000443005E0E0
+0000002C00B0102069E6000602400E1E1
+000000E25A808969634B0017A4824E2E2
+0000007A9E4040BB97C0000E18820E3E3
+100000BA6F4070F677F1001381028E3E4
+00000319D8409EAAC530004CE088CE5E5
+0000021AE5208255420A003174819E6E6
+000001739EE007F2035C002C02400E6E7
+0000021AE5208255420A003176019E6E8
+000001A567F034A2085C002CA0808E9E9
+100002C738B0C075AF7E003ECD089E9EA
+00000036FD401E5544000003A8805EBEB
+000000550ED026EEB400000810006EBEC
+1000001302D007371800000243400EBED
+00000032621014067DCA000AA8800EEEE
+1000004246202838FE82000A01400EEEF
+000000AEA2905A9FE48F001ECE032F0F0
+000000AEA2905A9FE48F001ECC832F1F1
+100000BC8F905433600A002535030F1F2
+0000020A20B1194F9A8E00351A056F3F3
+0000006225303F5A61EE0009C2009F4F4
+1000005FACA02696881D000C9700DF5F5
+00000397A901ED2E786D005DE0898F6F6
+10000146FE40BA9856B1001FA5829F7F7
+000000BF3E30357746170011AC810F8F8
+00000017DB5000B9DDB40002C2400F8F9
+0000005D88C003178285000B02400FAFA
+0000027E5DF076FA0426003EDC889FBFB
+1000004C3980237C3A4B000601808FCFC
+000000722E204D3B2B9D000AE080CFDFD
+100001EAFE3111ABE34E00308508CFDFE
