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
@@ -908,6 +924,249 @@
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
+/* Priced under the first beat's descriptor, which stays in force through a tuser change */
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
+    struct slot_settings settings;
+    struct candidate_spec spec;
+    struct spread spread;
+    uint64_t cost[6];
+    uint64_t best_before_reset;
+    unsigned slot, index;
+
+    begin_case("ranking", 0xE0);
+    for (slot = 0; slot < RDO_SLOTS - 1; slot++) {
+        realistic_slot(&settings, qp[slot], intra[slot], &random);
+        program_slot(current.writes, &current.write_count, slot, &settings);
+    }
+
+    /*
+     * Slot 3 as slot 3 of the extremes case, where a full-scale 32x32 costs just under
+     * 2^58, the largest cost that can occur.
+     */
+    memset(&settings, 0, sizeof settings);
+    settings.scale = 16384;
+    settings.qshift = 13;
+    settings.offset[0] = 2731;
+    settings.offset[1] = 2048;
+    settings.offset[2] = 1365;
+    settings.lambda = 420;
+    settings.norm[RDO_SIZE_4X4] = 30720;
+    settings.nshift[RDO_SIZE_4X4] = 14;
+    settings.norm[RDO_SIZE_8X8] = 41943;
+    settings.nshift[RDO_SIZE_8X8] = 14;
+    settings.norm[RDO_SIZE_16X16] = 51200;
+    settings.nshift[RDO_SIZE_16X16] = 15;
+    settings.norm[RDO_SIZE_32X32] = 65535;
+    for (index = 0; index < RDO_CLASSES; index++)
+        settings.rate[index] = 11 + 30 * index + 2 * index * index;
+    program_slot(current.writes, &current.write_count, 3, &settings);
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
+    ranking_spec(&spec, RDO_SIZE_4X4, 2, RDO_SCAN_VERTICAL, 0);
+    cost[0] = add_drawn(&random, &spec, 200);
+    cost[1] = add_drawn(&random, &spec, 1500);
+    spec.last = 1;
+    spec.changed_beat = 1;
+    spec.changed_user = RDO_USER(RDO_SIZE_32X32, 2, RDO_SCAN_VERTICAL, 3, 0x5A);
+    cost[2] = add_drawn(&random, &spec, 30);
+    require(cost[2] < cost[0] && cost[0] < cost[1], "errored last candidate cheapest");
+
+    /*
+     * The next block starts with an errored candidate cheaper than that best, and its
+     * clean candidate, dearer than that best, must rank.
+     */
+    ranking_spec(&spec, RDO_SIZE_4X4, 3, RDO_SCAN_DIAGONAL, 0);
+    cost[3] = add_drawn(&random, &spec, 20);
+    spec.component = 1;
+    spec.last = 1;
+    cost[4] = add_drawn(&random, &spec, 2000);
+    require(cost[3] < cost[0] && cost[4] > cost[0], "block after an errored tlast");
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
+    cost[1] = add_drawn(&random, &spec, 900);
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
+    /* A best of the largest cost, then a cheap errored candidate that must carry its tag */
+    ranking_spec(&spec, RDO_SIZE_32X32, 0, RDO_SCAN_DIAGONAL, 3);
+    fill_constant(spec.size, -32768, raster);
+    cost[0] = add_priced(&spec, raster);
+    ranking_spec(&spec, RDO_SIZE_4X4, 3, RDO_SCAN_HORIZONTAL, 3);
+    cost[1] = add_drawn(&random, &spec, 200);
+    ranking_spec(&spec, RDO_SIZE_8X8, 2, RDO_SCAN_VERTICAL, 3);
+    spec.last = 1;
+    cost[2] = add_drawn(&random, &spec, 200);
+    require(cost[0] >= (UINT64_C(1) << 57) && cost[1] < cost[0] && cost[2] < cost[0],
+            "errored candidate after the largest cost");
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
@@ -1211,6 +1470,7 @@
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
@@ -0,0 +1,615 @@
+// Generated by model/rdo_gen; do not edit
+0000000000000000000000000000000000265
+0E0340080FFCF01E70381FF840216FDE904C1
+1E034000C0017000000E900000000011101A3
+0E141FFE20000FFC50093FFA5006200000015
+0E141FFFFFFD3FFE900630000FFC5FFB60056
+0E141000FFFF8FFF4FFF300040003000F0007
+0E1410000000D000DFFF10000FFF6000BFFEF
+0E141000D000D0000FFE3FFF4FFF5000EFFD9
+09981000500000000000000060000FFEBFFFA
+0E1410000000700000000000500070000FFFA
+0E14100000000000100000000000000000000
+0E2410000013F036EFF1201A1068D06C2FDB1
+0E2410000016F0000FD96FFEDFF21000001F3
+0E241000000000000033900000000FCE8FC95
+0E2410000FF4800000000FF84002B01110000
+0E24100000189000000000000FFF3FD81FDE5
+0E241FFFC00000000000000000060FE8A00CC
+0E2410037FF98000000000000000000000000
+0E2410013001900000000FFE50000FF900000
+0E3410154FE82FE2905BBFD63FF35FE3F0555
+0E341FFCF0077FECB0000FF250000FE060318
+0E3410000FF85FF590000000000000000FF21
+0E34100260000FFDA00000026FFA400000000
+0E341001DFFDF0016006F0000FFBE004C0000
+0E341002CFF9D0000FF7AFFD7FFA500170030
+0E341001300000007FFE000000000000D0000
+0E341FFF50000000000000000FFEC00000000
+0E441000006F1FF5208A0FD4E000007D2076E
+0E441FFB50132FF62069D000000B0002000C4
+0E4410045FED80000005800000014FD45012A
+0E4410000000000000000000000AA004401A3
+0E441000000BC0000FEC6FF070006019F00D1
+0E4410000FFF0000000000000000401150063
+0E44100000000FFC0FF9E002E00000000FF75
+1E4410000FFE90000FFA20000FFE700000000
+0E592FDDF01A4FD1B022903C00000FEC00577
+0E592FF0FFE6701D2019AFD9A00270000FF3B
+0E592FFB3014601370146FFDCFE2C000002B6
+0E59200EFFFC80000FDB3FF4100B30000013B
+0E592FFFFFF36FFC4FFB100000000010FFF88
+0E59200000070FFBE0017000000AB00A30000
+0E592002A0000000000000069001500070000
+0E592FFD6FFAD0034FFBF003200000000000B
+0E5920000010E02B8FE3500000000FDEAFF13
+0E59200DE00000000029000B7000000010000
+0E59200030000FED40000000000000093FF93
+0E5920000005E006FFF44000000000000FF31
+0E592FFE7FFE2FF9E0000000000000000FF54
+0E5920000FFB6FFAC004E0016000000000062
+0E59200190000002F000B0005FFA9FFDB0000
+0E59200200014000000000000FFE400000000
+0E5920053FEFD000000B50000003100000000
+0E592006C00AE0000FED100850031FFDFFEBA
+0E592FFB0FFC60010000000200000000000A3
+0E592FFF9FFED0018003AFFCC0003009C0091
+0E5920000002200570000004E000000000000
+0E592FFDB001FFFE200000000000000000024
+0E5920013FFFB0000FFF90000FFDF00000000
+0E592FFF50000FFF80000000D000000000000
+0E592FFF6FF53000000000038FF98003D0000
+0E592FFEFFFC1FFE7005CFFFDFFFA002F0000
+0E5920000FFB40000FFB500000009002A0000
+0E592FFF0002900070009000000000000FFEF
+0E5920000000AFFFC00000000000000000000
+0E592000C0000000000000000FFF0000E0006
+0E5920000FFFE00000000FFFA00000000FFEF
+0E59200000000FFFB0000000000040000FFEE
+0E692FF01FFA40000FFAEFED9FED4006B015B
+0E692001D0000FF42000C00820011FFB8FE01
+0E6920008FFAFFF0DFFAA00950000FFD80012
+0E692FFC40000FFBA000000000055FF75006C
+0E692FFCC0089003200000000000000000000
+0E6920000FFCA000000000000000000000000
+0E692FFE20015001EFFC10015000000000000
+0E69200010000FFF5000000000000003B0000
+0E692006E000000000000FF5500000021009A
+0E6920053FFF80000FF7E004B0000FF770129
+0E6920000FFD2008B00550000004DFFDD0000
+0E6920000003DFFF700000000004800000065
+0E692000D0000FFCFFFFE0000FFEB00000000
+0E6920008FFED00000000FFEDFFE000000000
+0E692FFFC0000000000000000FFEE00000000
+0E692000000000000FFE6000C0000FFEAFFF8
+0E692003DFF72008F000A00000000FFC40069
+0E692FFDA000C004800000002FFBCFFB20000
+0E692FFF700310041FFF5001A0004FFD30000
+0E6920000FFF0002400000004000000000000
+0E6920010FFDDFFED0000FFF2000000000000
+0E6920000FFFB000000050000001200000000
+0E692FFF9000000000000FFF10000FFFA000A
+0E69200000000FFFDFFFBFFFF000000040000
+0E692FFDF00000000FFC6FFEA000000000000
+0E692000000000000000000000000FFE30010
+0E69200000000FFF5FFDFFFF00001000D0000
+0E692000C000D0000002500000003FFF90000
+0E69200030000000000000000FFFAFFFA0000
+0E6920000000000000000000000090007FFFA
+0E692FFFE000000000000FFFC000000000000
+0E692000000000000FFFA0000000200000000
+0E79EFFF4002D003A0035003CFFC200000000
+0E79E0002FFDAFFFAFFC90011FFFD00430000
+0E79EFFFDFFD900000000001C0011000A0018
+0E79EFFF60000FFEF000500000000FFE40000
+0E79EFFFF0000FFF10000FFFA00130000FFFF
+0E79E00060004000500010005FFFAFFFE0000
+0E79E00000000FFF700000000000000010000
+0E79EFFFF0000000000000000FFFD0000FFFD
+0E79EFFFB001AFFE8001CFFE7FFF30019FFD8
+0E79E00000006FFF0FFE90008000000130012
+0E79E0006FFFF0000FFEF0000000D0001FFF5
+0E79EFFF60000000A000000000003FFF70000
+0E79E0000000700070000FFFE000000000000
+0E79E0000FFFFFFFCFFFB0004000000000000
+0E79EFFFEFFFE000000030003000000020000
+0E79E000000000000FFFC0001FFFEFFFCFFFD
+0E79E000000000008FFF50000FFF00000FFF9
+0E79E00030007000800000000000900000000
+0E79E00040000FFF60007000500000006FFFA
+0E79E0000000000000001000300040000000A
+0E79EFFFF0000FFFD00000000000100000002
+0E79EFFFE00010001000000010001FFFBFFFC
+0E79E00000000000000010000000000000000
+0E79E0000000000000000000100000001FFFF
+0E79EFFFF000AFFFC0000000000000000FFFC
+0E79E00050002000000000000FFFB00040005
+0E79E000000000004000000030000FFFE0004
+0E79EFFFE0000000000000000FFFFFFFB0002
+0E79E000100000000000000000000FFFEFFFF
+0E79EFFFF0001FFFF000000000001FFFE0000
+0E79E000000000000FFFFFFFFFFFF0000FFFF
+0E79E000000000000000000000000FFFF0000
+0E89EFF01FFA40000FFAEFED9FED4006B015B
+0E89E001D0000FF42000C00820011FFB8FE01
+0E89E0008FFAFFF0DFFAA00950000FFD80012
+0E89EFFC40000FFBA000000000055FF75006C
+0E89EFFCC0089003200000000000000000000
+0E89E0000FFCA000000000000000000000000
+0E89EFFE20015001EFFC10015000000000000
+0E89E00010000FFF5000000000000003B0000
+0E89E006E000000000000FF5500000021009A
+0E89E0053FFF80000FF7E004B0000FF770129
+0E89E0000FFD2008B00550000004DFFDD0000
+0E89E0000003DFFF700000000004800000065
+0E89E000D0000FFCFFFFE0000FFEB00000000
+0E89E0008FFED00000000FFEDFFE000000000
+0E89EFFFC0000000000000000FFEE00000000
+0E89E000000000000FFE6000C0000FFEAFFF8
+0E89E003DFF72008F000A00000000FFC40069
+0E89EFFDA000C004800000002FFBCFFB20000
+0E89EFFF700310041FFF5001A0004FFD30000
+0E89E0000FFF0002400000004000000000000
+0E89E0010FFDDFFED0000FFF2000000000000
+0E89E0000FFFB000000050000001200000000
+0E89EFFF9000000000000FFF10000FFFA000A
+0E89E00000000FFFDFFFBFFFF000000040000
+0E89EFFDF00000000FFC6FFEA000000000000
+0E89E000000000000000000000000FFE30010
+0E89E00000000FFF5FFDFFFF00001000D0000
+0E89E000C000D0000002500000003FFF90000
+0E89E00030000000000000000FFFAFFFA0000
+0E89E0000000000000000000000090007FFFA
+0E89EFFFE000000000000FFFC000000000000
+0E89E000000000000FFFA0000000200000000
+0E9920000FFBE011FFF240000FF8E00C7FFC9
+0E9920000FF88004AFF0DFF94FF8700060058
+0E992000000000018008800000058FF700083
+0E99200060000002300000000FFF9005E0015
+0E992000000200015FFFEFFB5FFED00000000
+0E992FFEEFFE50017FFCF0022FFFFFFF3001A
+0E9920000001CFFF1FFDB000300000002FFF6
+0E992FFFD00000000FFF50000000000000019
+0E99200460000FFAF001D0051FFD50000004C
+0E99200000000FFBD002A0000FFF100630000
+0E992FFF60020000A0046FFE3FFF80047001F
+0E9920000001EFFF000000000000000480048
+0E992000A0000001900000000000000000003
+0E99200070000000E000F0000000EFFE6001C
+0E992FFFDFFFAFFFF0000000000000001FFF4
+0E992000000000000FFF60000000000000000
+0E99200210000FFE60028FFC90018FFDBFFC0
+0E99200000000FFDC00160000002200000000
+0E992000000000000FFE30000FFE60000FFFE
+0E9920000FFF6000A00180010FFFF0001FFE5
+0E99200080011FFF000000000FFF9FFF60000
+0E99200000000FFFD00000000000700000000
+0E992FFFD00050000FFFC0000000500000006
+0E992FFFD00000000FFFC0000FFFD0000FFF7
+0E9920007FFE3FFFC00210000FFF7001A0003
+0E992FFFC0000FFFF001D0000FFF300000000
+0E99200000000FFFA0000000C000000000000
+0E992FFFFFFFCFFFD000000000000FFFC000E
+0E992FFFF0005000000000000FFF700000009
+0E9920000FFFE00000002000000000000FFF9
+0E992000000000000FFFC0000000200000000
+0E99200000000000000000000000000000000
+0EA92FFB3FB220139FED4005200B8FE2A0000
+0EA92FF560000FF95FAF30000FD48FB3EFF77
+0EA920016FDD90000008C0000FDDEFEDDFE16
+0EA9200000100FFF302A3FED300AB0156FFE9
+0EA920000FF8400CE00180000FF92FEAE0000
+0EA92001100960030FECA008FFFD200480053
+0EA920000000000000000000000000000FFCD
+0EA92FFBCFFD3004AFFAD0000FFFBFFA1FFC4
+0EA92002E0276FE56FDD6005FFFF7026DFEAB
+0EA92014700B6FEEE000000CEFFC50115015C
+0EA920000FF6E0021000000A200000000FF3E
+0EA9200000000FFDB0000000000000005FF3B
+0EA920000FF62FFC5000000000046FF82009A
+0EA920011FFBF0019FFE0FFF7005400290080
+0EA92FFF100000000FFD3000CFFFA00000000
+0EA920000000000000032FFED0000FFDF0000
+0EA920080FFE60000011E015A007CFFE90000
+0EA92007AFF80006EFEBBFF7EFF64FFDC0095
+0EA920000FF57FFD2000000000055009A0000
+0EA9200000000000000820000FFEEFFBB0031
+0EA92FFF400000000FFC7FFB90000004AFFEC
+0EA920000FFE50000000000000001FFDC0041
+0EA92FFF500000000FFD80000FFDA0000001A
+0EA92001000000000FFE300000000001CFFD9
+0EA9200000041FFC600000000007CFFD0FFC6
+0EA92000C00000000FFC20000000A0030FFA0
+0EA92000E00000000FFC60040000000500054
+0EA920000FFE9001E00000000FFD8FFB00056
+0EA92000EFFF4000000000029FFD6FFFA0000
+0EA920000000000000001000000080000FFE5
+0EA92FFFE00000000FFFD0009000000000001
+1EA9200000000000000000000000000000000
+0EB28FFF80000FEC8000000000080FE3500AB
+0EB280000FFDE0000FF80FFEFFFC4002C0173
+0EC280000FEB70000EDDE0000045BF2AD074E
+0EC28FF9A0000000004EFFF4A000000000981
+0ED280005FFF90000FFDD0000FFC7FFE7FF8C
+15AEB000000000000000000000000FFF7FFD2
+0EE0C000000020006001C00000000FFC3FFAC
+0EE0C0000000000000006000000050013FFE0
+0EF040000F91BF5490000F98F04EF1DE3D3FA
+1EF04001C00000000FBECFE7CFDD30567FFA3
+0F02500000042FFCA00940000004D0000FF6F
+0F0250000002C001BFFC80000FFEE0000FFD5
+0F025000000000000FFF60000001400140000
+0F025FFFD00000006000E0000000500010000
+0F0250000FFF800000000000000000022FFF9
+0F02500000000FFFE0004000CFFF400000010
+0F02500000006000000000000FFFF0000FFF9
+0F025000000000000FFFDFFFF0000FFFA0002
+0F1250000FFB00024FF3EFF79FF940000007B
+0F125000500000000005BFFD8FFED0040FFB1
+0F1250000001DFFF80035002200020000FFCD
+0F1250000000F00000000FFF9FFF20000FFF7
+0F125000000190004000000130000FFE7FFE3
+0F125000000000000000C0000000000060002
+0F1250002FFFCFFFA00100000000000000006
+1F12500000000000400000003FFFDFFFE0006
+0F235FFD801D801CD07ECFD8B000001A60000
+0F23500460000FDF50175005C00000000FBBA
+0F2350000000A000000A60000FF00D3110000
+0F23500000041FFC400000000FFCAFFB80000
+0F2350000FFD9FF67FF0DFF63FFBA01A20000
+0F2350031FFFA00370000FFA3FFE2000000E2
+0F23500000000FFC10000FFDF000000000000
+0F23500000000FFE6000000000000002EFFB6
+0F305FFD801D801CD07ECFD8B000001A60000
+0F30500460000FDF50175005C00000000FBBA
+0F3050000000A000000A60000FF00D3110000
+0F30500000041FFC400000000FFCAFFB80000
+0F3050000FFD9FF67FF0DFF63FFBA01A20000
+0F3050031FFFA00370000FFA3FFE2000000E2
+0F30500000000FFC10000FFDF000000000000
+0F30500000000FFE6000000000000002EFFB6
+0F4050000FB00FC35F79A068EFFE300CA0A7D
+0F40500000000007700000000022500000707
+0F4050000001E000000000085000000000334
+0F40500000000000000980000FF49FFB40182
+0F405FF8501B3013A000000000000000000CB
+0F40500000000FFE500000000FFD9FEF60000
+0F405000000000008006C000000000000FF9B
+1F40500000000FFE5FFD70029000000570000
+0F54EFEF20000003FFCFDFE3E002D022A0310
+0F54E00E1013E000000000000FF760000009A
+0F54E008F0000FEB3FF71FF630000FF3B0141
+0F54E0000000000120000FF7B00A8007B0000
+0F54E001100000059000B009CFF42FF850005
+0F54E005400000051000000160000000C0000
+0F54E00000000FFC30000FFA9FFE600000024
+0F54E001EFFF900220018FFFB0000005AFFC2
+0F54EFFA4004A002F00000032FF7600540187
+0F54E00C1FF700000004E00820005FF4E0000
+0F54EFFD5004F005400AD001E00B20000FFA8
+0F54EFFC00032005300000000004BFF4F0000
+0F54E0000000000000000FFAF0002FFFA0000
+0F54EFFF6FFDB00000000FFFD000000000000
+0F54E000C001BFFE9FFED0000000000000000
+0F54E00000000FFEDFFF30000FFEE00230000
+0F54E0004FF8A000000510000000000000000
+0F54EFFC20000000000660015FFD80000FF92
+0F54EFFF0FFF9FFA70000000D002D002EFFD2
+0F54E00000018FFD6FFFF0000FFD3002C0000
+0F54E0000001BFFF60000FFF4000000150000
+0F54E0004000AFFEF00000000FFF400020000
+0F54E000000160000FFFA0000FFF400010000
+0F54E000000000000000000000000FFF0000C
+0F54EFFF70000000800010000FFB5FFD10014
+0F54E0008FFDD00000000000000000000FFD9
+0F54EFFEC00080000FFE300240000FFE80000
+0F54E000800000003000000000000FFEAFFFA
+0F54EFFF7FFF8000000000000FFF000000004
+0F54E0000000000040018000AFFFF0000FFEC
+0F54E000000000000FFF80002FFFF00060002
+0F54E0000000300020000FFFA00040000FFFB
+0F65100000000FE6C0AA80000FA610000FC06
+0F65101A20368FE330543FDC3028801C50000
+0F65100000000FF01013FFF06015CFE5E0108
+0F651005D000000A6FF5200AA000000000000
+0F65100000000FFFB01FE000000670000FD87
+0F6510035FF8100000014FF5300000000FE5F
+0F65100230030FFA0009C0000000000000000
+021550016000000000067FFDB0000FF980000
+0F761FF73FF710237000000000000FDD00000
+0F761FFBEFEF50028FDB80000FF9702010200
+1F76100390024003FFF3700530096FFA50000
+0F84A01ACFBA002160301FA33F9A4000007B3
+0F84AFDB6000002AEFFD70042FFCE00000000
+0F84A0074000002DD0000008A0154022C018D
+0F84A0127FF58FE3BFE8B000000520000FC5D
+0F84AFF4500000000FE1C00840000014FFE22
+0F84AFFABFFF400000000000000470000FEB1
+0F84A0000FFC2FF2500D500A500000000FF08
+0F84A00000000000000EFFFD1006D00000080
+0F84AFE5000C8FFFFFE88000000000245015C
+0F84AFF320000FF8F0109007E00000000014D
+0F84AFF170036FFD2000000B1016AFF320000
+0F84A00360000FF6D00590088FFCCFE35FE97
+0F84A0059009F006DFF2F000000F000610000
+0F84A0000FFE60000000000120000009EFFD4
+0F84A00000001FFBD005F0000000000160000
+0F84A0000000A002E000000000000FF9F0000
+0F84AFFA70000000CFF93FFF60000FE800000
+0F84A00000000FF0FFEDB00000000014501E1
+0F84A001CFF7600BD00030071002D000000DA
+0F84A003D000000340000006C0000FF4000AE
+0F84AFFDEFFCBFFA4FFB10017FF86FFBF000C
+0F84A000000000033FFBA002B00000006FFE3
+0F84A001E00000000000000210036000A0000
+0F84A000600000000001F0000000400320024
+0F84A00000000000000EF0000001B00000000
+0F84A0070005E003E007D0000001CFF4F00A4
+0F84A0000FFC4000000000000000E0000FFDC
+0F84A00000000002E0017002A000000760000
+0F84A00000003FFD20000003D0000FFFE0002
+0F84A000000190009FFCB0000000000000000
+0F84A00080000FFE70010FFF4000000000012
+0F84A0000000000000000000800000000001F
+0F94A000C0000008B010E00870027000000DD
+0F94A00B0FF9DFFCD00AE00000036FF84001E
+0F94A000000800006003B008A00510000004D
+0F94AFFDA0009FFE5FFE00000003D00000000
+0F94A00000000FFDCFFD9FFB0006000640000
+0F94A0000FFE3FFD50000FFFBFFE500000004
+0F94AFFEB00000000001E000000000000000B
+0F94A00000014FFE80021000AFFEB00020000
+0F94A0020FF48FF80007F00700000004AFFE9
+0F94A00000000FF9C008100090000006200BB
+0F94A00000000000000000000000C00620046
+0F94A0000FFFB0000FFD40000000000000056
+0F94AFFEF001500000017FFE4001200000018
+0F94A00060000FFE9000000000017FFE20000
+0F94A0000FFF2FFF600000007000000000008
+0F94A00000000FFF500150002000000000000
+0F94A0000FFA90000FFAFFFC70031FFC7FFC2
+0F94A0000002DFFD10035FFCF000000000049
+0F94A0000FFF1002DFFDAFFD3FFE0FFFC0000
+0F94AFFF50006FFFCFFF40000000000290011
+0F94A000CFFECFFEF000E0000001900130000
+0F94A0000FFF9000000100000000CFFFB0000
+0F94A00000000000000000000000000030000
+0F94A000200000001000A000000040004FFFC
+0F94A00000000FFCE0000FFE3001A00000000
+0F94A00000000000000130000001700160000
+0F94AFFFEFFE70000000000110001FFFE0010
+0F94A000000000000000B000000000000FFEF
+0F94A0000000000010000FFFDFFFF000C0000
+0F94A0000FFFDFFFF00000000000000000000
+0F94AFFFEFFFC000000000000000500000001
+1F94A0000FFFF0000FFFB0000000000000000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FAC380008000800080008000800080008000
+0FBDC001D0000000001C8FFEB000101B8FEB1
+0FBDC000C0000005CFFD700000000FF910051
+0FCE9FFA8FEC70038FD0B0000000003100001
+0FCE90000007E00B20066FFE7FF76015B0000
+0FCE9000F0000002CFF6E0000FFA80000FFAB
+0FCE90000000000000000FFFCFFE7FF9D0000
+0FCE900000042FFA800ADFFF8000000000063
+0FCE90000000000000059FFEF0013FFDB0056
+0FCE900000000000F00000019000D0014FFD7
+1FCE90000FFF9000BFFEC0000000000000000
+0FD81FD17FDD9002BF26BFEA90538F51BF250
+0FD8100D0FF1401A0051500750000056A0000
+0FD810088005BFF25FD2B01C1003900000062
+0FD8100000036FFCF00000000FFBCFF1C0193
+0FD81FFF1FE8400000000FF2C014FFDBFFDC2
+0FD81003D0075FF8D00B4FF85FFEB000001B0
+0FD8100000000FFBBFFBCFFF70000FF98FFE5
+0FD8100000000FFEF00000000002200660000
+0FEB0FFF40015FFF90000000500010044FF7A
+0FEB00000FFFFFFFD00000000FFF3001CFFFA
+0FF9DFFDD00000048FFF60022FFF40078FF8B
+0FF9DFFF800220000FFCB00070005FFBC0000
+0FF9D00000000000A00000000FFF90021FFED
+0FF9D000000020000000000000000000CFFEC
+0FF9D0000000B0000FFF80000FFF100080000
+0FF9D00000000FFFA0003FFFC000000060014
+0FF9DFFFE000000050000FFFB00040009FFF7
+0FF9D00010000FFFE00000000000000050000
+0009200000312002B00CA025101CAFE110000
+00092FE36FFFA0000FD6F0141FF2BFCD70274
+00092FF85000000D2016DFF2FFFD90038FF35
+00092FF88FF2C0000FF75FF4100000161FEC4
+000920000000000D7000A00E00000FFBFFFD7
+0009200000000FF870000FF8D0037FFA80000
+000920000FFA400200052006A003AFFF80000
+00092FFDFFFEAFFC9FFE400350000FF840000
+00092004E000000000000FF7E00000003FE4B
+00092003A0000FF5B0000FF2F0000FF620000
+00092FFAD00000000000000000079FFF70000
+000920000FFA20071FFF9000000410000FFF9
+000920031FFBC0000FF9F0030FFC9FF9CFFFE
+000920000FFE8FFCD0000003AFFD500000000
+0009200000000FFD30000FFFF0024FFC30000
+0009200000000FFE30000001B0004FFFC0000
+0009200000000FFFDFF62FF29001E001BFF21
+0009200000000003CFF81FFEB000000C9001A
+000920000FFC50000FFC7000000000000004E
+000920000FFE50000000A0000FFE500180053
+00092000000150023FFDF000000000000001A
+00092000000000000FFEDFFE400000000003D
+000920000FFF0001E00000014FFFA00000009
+000920000000000000019000D000300000002
+00092FFFC0063000000080037006500000034
+0009200000000FFDB0000FFF60021FFCF0000
+000920000002D00000000FFE9FFD600000037
+000920000FFEB000000170000FFEE0036FFE7
+0009200000000001F00190000FFE100000000
+0009200020005000000110000000C00000000
+000920000000D00090000000B0000FFF40000
+0009200000000FFFE00000000FFFF00070000
+001240056FF780000FD470000FFA20000FDB5
+1012400000000000000000009000000CFFF67
+002E50000F908FC84F1A8F1530000F566085A
+002E5FE83FFCBFFB400000000FCE7FE5F0000
+002E500000000FE66000000CAFE5403580053
+002E500000045FF1F000BFF7D000000000000
+002E5FF8701C40000FF3AFE380000FE31030E
+002E5FFDC00000000FFB7009E00000000FFA7
+002E5000000000000000000000016FF75FF88
+002E5FFFBFFFBFFC4FFB8FFF3000000360000
+003C2FF7DFC9E0000FE64FEE6040A026CFF2B
+003C2FF6E0030FE9A041CFDC201360308FED3
+003C2000A00C900000201FE4BFEEDFFD5FDE7
+003C20000FED3FEFC0000FFEFFED30000FEAD
+003C2FFF2FF86FF360000FFDEFFC400000000
+003C2FFB9FF6C000000CBFF8400000030FFBD
+003C20039FFCC000000000047FFEA00000000
+003C2FFD000000011005EFFFA000000000000
+003C200000000FEBCFDA5011E00BF02240072
+003C2FFD7FFA7FF4F0000FF6F00DFFFEDFEEA
+003C2007BFFCA007A0000FFFD006F0075FF25
+003C20000001200000042008D0000001D003D
+003C2FFD5FFD60000FFED0000000000000036
+003C20046000C0016000000410000FFACFFF1
+003C20000001A0000001C00000000FFD30002
+003C200000000FFF0FFFD0000000000000000
+003C2000600D8FFD50000011500BD00810000
+003C20000FFD2FF75FF390000004B0072FF4C
+003C2FFDBFFFB00250000008D003800020000
+003C200000000003A004DFFB8004400000053
+003C2FFFE004B00000012FFBB0028FFCA0044
+003C20000000000190000FFF7000E000C0000
+003C200090013001B0000FFED0000FFED0000
+003C200000011FFFD0000FFF8FFF9FFFA0004
+003C2FFF7FFBFFFC400920055FFBF0000FF6B
+003C20027FFF00000002B0026000000000000
+003C200000036000000000000002000010044
+003C2FFF400180000000000100000000B0000
+003C200000000FFEB0007000D00000000000E
+003C2000BFFF20000001400070000FFEF000B
+003C200000000000400000000FFF4000AFFEE
+103C20000FFFD000000070000000800100000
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
+1C40000000D
+1C800000AAB
+1CC00000800
+1D000000555
+1D4000001A4
+1E0000E7800
+1E4000EA3D7
+1E8000FC800
+1EC0000FFFF
+4C00000000B
+4C40000002B
+4C80000004F
+4CC00000077
+4D0000000A3
+4D4000000D3
+4D800000107
+4DC0000013F
+4E00000017B
+4E4000001BB
+4E8000001FF
+4EC00000247
+4F000000293
+4F4000002E3
+4F800000337
+4FC0000038F
--- a/tests/cases/ranking.reset.hex
+++ b/tests/cases/ranking.reset.hex
@@ -0,0 +1,3 @@
+// Generated by model/rdo_gen; do not edit
+00000001
+00000213
--- a/tests/cases/ranking.results.hex
+++ b/tests/cases/ranking.results.hex
@@ -0,0 +1,38 @@
+// Generated by model/rdo_gen; do not edit
+000000000000000000000000000000024
+1000004626901C0F9E0A0007FB007E0E0
+0000002945600C513BC0000602400E1E1
+000000B8C0705368574B00171C827E2E2
+00000084CB70426FF441000FC080CE3E3
+100000A60DF0464AF41F001565028E3E4
+000003092B60BBC15A4200475888CE5E5
+000001F2FDF05F8B01C90030D4848E6E6
+00000173541007A71C26002C02400E6E7
+000001F2FDF05F8B01C90030D6048E6E8
+000001B568F03523B68E002E8080CE9E9
+1000030C9660C181C1C300471108CE9EA
+0000001E0A800A085B31000478805EBEB
+0000004DEBB01760314F000D00009EBEC
+1000000BD8B00292070D000283400EBED
+0000000A47F0019C2C8C000282400EEEE
+1000006156B018F46E4900128180EEFEF
+0000002E44400D1D037E000B50801F0F0
+10000040951021C75AF1000B5100CF0F1
+00000090E6903B57C75A001E26025F2F2
+00000090E6903B57C75A001E24825F3F3
+1000009D5550469DF41D001EF102BF3F4
+000001BAF990E4717E68002EA2059F5F5
+000000CC4A806DB5E92B00173E028F6F6
+1000006411C03FEA63B7000A0B00BF7F7
+000003455D91BE0E524D0055F0899F8F8
+100001546A40E20158E6001C09818F9F9
+0FFFFFFFFFFFFFFFFFFF38F000BFFFAFA
+0000355B060001C0000000216200FFAFB
+10035FB4040015000000008A4183CFCFC
+000000F61AF033243C8B00188C829FDFD
+000000172EF0004ABDFD0002C2400FDFE
+0000005CE08002506EFB000B02400FFFF
+000002866AE0834ED69B003E588890000
+1000002BD4E012E719180004418010101
+0002E678D1001200000000CA9083F0202
+10001377CF000000000002F7718FD0303
