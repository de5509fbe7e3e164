# Hand-off views of rdo_estimator

`make views` writes these into `build/flow/views` from the final database (`build/flow/6_final.odb`), and
`make views-check` reads each one back. The LEF and both Liberty models are also committed here; `make
views-commit` copies the built ones over them, and sign-off compares the two.

| file | what it is |
|---|---|
| `rdo_estimator.gds` | the layout, streamed from the final DEF with the kit's cell GDS |
| `rdo_estimator.lef` | abstract: pins as placed, VDD and VSS on M9, obstructions |
| `rdo_estimator_ss.lib`, `rdo_estimator_ff.lib` | timing models at SS and FF, from the extracted database |
| `rdo_estimator.v`, `rdo_estimator_pwr.v` | netlist without supply pins (no fill, decap or tap cells), and with them (every cell) |
| `rdo_estimator.spef` | parasitics extracted from the final database |
| `rdo_estimator.sdc` | the functional-mode constraints, every value resolved, needing no other file |
| `model/rdo_model.c`, `model/rdo_model.h` | the bit-exact C model |

## GDS: cells that stay abstract

The eight SRAMs are instances of `fakeram_256x64`, which stays an empty cell in the GDS: the kit has no layout
for it. Integration replaces that cell by name with the memory's own layout before DRC and LVS. Every other
cell has its layout from the kit.

## LEF

`CLASS BLOCK`, 267.30 x 135.00 um, origin at the lower-left corner of the die. The stream pins
(`s_axis_coef_*`, `m_axis_res_*`) are on the south edge on M5, and the AXI4-Lite, clock, reset and scan pins on
the west edge on M4, each at its placed position. VDD and VSS are pins on the block's M9 straps. M1 to M8 are
obstructed over the whole block: the parent routes nothing over it below M9. On M9 everything but the supply
pins is obstructed, so the parent connects its grid to the straps from above.

## Liberty models

Each model is written in a session with its corner alone loaded, so the FF model has the fast clock-to-output
that parent hold analysis needs. The models hold the clock insertion of the block's trees (`min_clock_tree_path`
and `max_clock_tree_path` on `core_clk` and `cfg_clk`); setup, hold and clock-to-output are counted from the
clock pins, so a parent balances its registers to that insertion. Ports and clocks:

- `s_axil_*` and `cfg_rst_n` are related to `cfg_clk`; `s_axis_coef_*`, `m_axis_res_*` and `core_rst_n` to
  `core_clk`.
- `scan_in[k]` and `scan_out[k]` are related to the clock of chain k: chains 0 to 5 hold `core_clk` flops and
  chains 6 and 7 `cfg_clk` flops.
- `scan_en` has setup and hold against both clocks. It reaches flops and clock gates of both, and the model is
  written with it free, so that the parent can time it in shift mode. In functional mode the parent holds it at
  0 (`set_case_analysis 0`), which turns those arcs off. It is a mode signal: at SS it does not settle within
  one `core_clk` cycle after a 380 ps budget, so it changes only while the clocks run at the shift period.
- `s_axil_bresp`, `s_axil_rresp` and `s_axil_rdata[31:24]` are tied low, and `s_axil_awaddr[1:0]`,
  `s_axil_araddr[1:0]`, `s_axil_wdata[31:24]` and `s_axil_wstrb[3]` are never read, so these have no arc.
- VDD and VSS are `pg_pin`s.

## SDC

`rdo_estimator.sdc` is `constraints/rdo_estimator_func.sdc` as sign-off reads it, with the helper's results in
place. Its port budgets (380 ps outside the block on the streams, resets and scan ports, 941 ps on AXI4-Lite)
count from the mean clock arrival of the block's registers: each input delay is the budget plus the routed
arrival at a reference register at SS, each output delay the budget less it. The header names the reference
registers and their arrivals. The clocks are propagated.

## C model

    #include "rdo_model.h"               /* build with rdo_model.c, C99 */
    struct rdo_config config;  struct rdo_stream stream;  struct rdo_beat beat;  struct rdo_result result;
    rdo_config_reset(&config);                         /* registers after cfg_rst_n */
    rdo_config_write(&config, address, data);          /* each AXI4-Lite write: byte address, 32-bit data */
    rdo_stream_reset(&stream);                         /* state after core_rst_n */
    beat.user = tuser; beat.last = tlast;              /* each beat accepted on s_axis_coef */
    for (k = 0; k < 8; k++) beat.coefficient[k] = (int16_t)(tdata >> 16 * k);   /* lane k, tdata[16k+15:16k] */
    if (rdo_stream_beat(&stream, &config, &beat, &result))   /* 1 when the beat ends a candidate */
        use(result.word_high, result.word_low, result.block_last);   /* m_axis_res_tdata[127:64], [63:0], tlast */

Results come in candidate order, one per candidate, as the block returns them; `result` also holds each field of
the result word apart (`tag`, `best_tag`, `cost`, ...). The model has no timing: it says what the block returns,
not when. `RDO_REG_*` in `rdo_model.h` give the register addresses and `RDO_USER()` builds `tuser`.
`scripts/check_views_model.c` is this use, run on cases of `tests/cases` by `make views-check-model`.
