/* The use of the C model that views/README.md shows, on a case of tests/cases: the register writes of CFG, then
   every beat of BEATS, printing each result as the case files hold it (tlast, then tdata[127:0], in hex).
   Usage: views_model_use CFG.hex BEATS.hex */
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "rdo_model.h"

/* One line of hex digits, after the generator's comment line and its count line; 0 at the end of the file. */
static int next_word(FILE *file, unsigned digits, uint64_t *top, uint64_t *high, uint64_t *low)
{
    char line[128];
    unsigned index;

    while (fgets(line, sizeof line, file) != NULL) {
        if (strncmp(line, "//", 2) == 0)
            continue;
        line[strcspn(line, "\r\n")] = 0;
        if (strlen(line) != digits) {
            fprintf(stderr, "views_model_use: line '%s' has %zu digits, expected %u\n", line, strlen(line), digits);
            exit(2);
        }
        *top = *high = *low = 0;
        for (index = 0; index < digits; index++) {
            unsigned bit = 4 * (digits - 1 - index);
            char digit[2] = {line[index], 0};
            uint64_t value = strtoull(digit, NULL, 16);
            if (bit < 64)
                *low |= value << bit;
            else if (bit < 128)
                *high |= value << (bit - 64);
            else
                *top |= value << (bit - 128);
        }
        return 1;
    }
    return 0;
}

static FILE *open_case(const char *path, unsigned digits)
{
    FILE *file = fopen(path, "r");
    uint64_t top, high, low;

    if (file == NULL) {
        perror(path);
        exit(2);
    }
    if (!next_word(file, digits, &top, &high, &low)) { /* the count line */
        fprintf(stderr, "views_model_use: %s is empty\n", path);
        exit(2);
    }
    return file;
}

int main(int argc, char **argv)
{
    struct rdo_config config;
    struct rdo_stream stream;
    struct rdo_beat beat;
    struct rdo_result result;
    uint64_t top, high, low;
    FILE *cfg, *beats;
    unsigned lane;

    if (argc != 3) {
        fprintf(stderr, "usage: views_model_use CFG.hex BEATS.hex\n");
        return 2;
    }
    cfg = open_case(argv[1], 11);
    beats = open_case(argv[2], 37);

    /* Configuration: reset, then each AXI4-Lite write as byte address and data. */
    rdo_config_reset(&config);
    while (next_word(cfg, 11, &top, &high, &low))
        rdo_config_write(&config, (uint32_t)(low >> 32) & 0xFFF, (uint32_t)low);

    /* Stream: one call for each beat accepted on s_axis_coef; a result for each candidate that ends. */
    rdo_stream_reset(&stream);
    while (next_word(beats, 37, &top, &high, &low)) {
        beat.user = (uint16_t)top;
        beat.last = (int)((top >> 16) & 1);
        for (lane = 0; lane < RDO_LANES_PER_BEAT; lane++)
            beat.coefficient[lane] = (int16_t)(uint16_t)((lane < 4 ? low : high) >> (16 * (lane % 4)));
        if (rdo_stream_beat(&stream, &config, &beat, &result))
            printf("%X%016" PRIX64 "%016" PRIX64 "\n", (unsigned)result.block_last, result.word_high, result.word_low);
    }
    fclose(cfg);
    fclose(beats);
    return 0;
}
