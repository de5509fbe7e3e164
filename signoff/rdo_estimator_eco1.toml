include = "signoff/rdo_estimator_eco1.limits.toml"
name = "rdo_estimator_eco1"
design = "designs/rdo_estimator_eco1.json"
patience = 4

# The synthesized netlist is the patched RTL's, and the layout is the ECO's on the released 1.1 final database.
[files]
synth = "build/eco1/synth/1_scan.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# METAL-ONLY CHANGE
# Only spare cells and the signal wires on M1 to M7 and V1 to V6 change, so the layers held are the supply
# layers above them. The logic is not frozen, since the ranking rule changes.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 takes errored candidates out of the ranking with spare cells and signal wires alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdo_estimator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_estimator_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en is held low in functional mode"

# REGISTERS REMOVED BY SYNTHESIS
# Scan positions step by LANES (8) through candidates of a multiple of 16 positions, so their low bits never change
# and every window is full. Synthesis removes those bits and window_active, which are constant.
[[retimed]]
registers = ["u_read_sequencer.position_limit[0]", "u_read_sequencer.position_limit[1]", "u_read_sequencer.position_limit[2]", "u_read_sequencer.position_limit[3]", "u_read_sequencer.position[0]", "u_read_sequencer.position_final[0]", "u_read_sequencer.position_final[1]", "u_read_sequencer.position_final[2]", "u_read_sequencer.window_position[0]", "u_read_sequencer.window_active"]
reason = "bits that are constant at LANES = 8, removed by synthesis"

# INTERFACE BITS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY, unmapped addresses included"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "no register is wider than 24 bits, and unused bits read as 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and the two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register is wider than 24 bits, so the top byte and its strobe are never written"

# OWN CHECKS
# Each fault damages a built file of the ECO in the copy, and the project's own check must then reject it.
[[fault]]
name = "scan_chain_broken"
build = "python3 tests/faults/retie_scan_input.py build/eco1/flow/6_final.v"
command = "make eco1-scan-sim-final"
says = "SCAN FAIL"
needs = ["build/eco1/flow/6_final.v"]

[[fault]]
name = "slvt_netlist"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/eco1/flow/6_final.v"
command = "make eco1-vt-share"
says = "VT SHARE FAIL"
needs = ["build/eco1/flow/6_final.v"]

[[fault]]
name = "unplaced_cell"
build = "CHECK_SOURCE_DB=build/eco1/flow/6_final.odb CHECK_BAD_DB=build/eco1/flow/6_final.odb openroad -exit -no_init scripts/unplace_cell.tcl"
command = "make eco1-check-final"
says = "FAIL  placement"
needs = ["build/eco1/flow/6_final.odb"]

[[fault]]
name = "untied_spare"
build = "SPARES_USED=build/eco1/flow/reports/spares_used.txt CHECK_SOURCE_DB=build/eco1/flow/6_final.odb CHECK_BAD_DB=build/eco1/flow/6_final.odb openroad -exit -no_init scripts/untie_spare.tcl"
command = "make eco1-check-spares"
says = "FAIL  tied"
needs = ["build/eco1/flow/6_final.odb"]

[[fault]]
name = "idle_used_spare"
build = "sed -i '1s/^spare_g[0-9]*_[a-z]*_[0-9]*/spare_g00_buf_0/' build/eco1/flow/reports/spares_used.txt"
command = "make eco1-check-spares"
says = "FAIL  used as listed"
needs = ["build/eco1/flow/6_final.odb"]

[[fault]]
name = "overflow_on_m3"
build = "sed -i -e '/^M3 /s/overflow 0$/overflow 17/' -e 's/^total overflow 0$/total overflow 17/' build/eco1/flow/reports/5_1_overflow.txt"
command = "make eco1-check-overflow"
says = "FAIL  M3 overflow 17"

[[fault]]
name = "model_view_of_1_1"
build = "cp model/rdo_model.c model/rdo_model.h build/eco1/flow/views/model/"
command = "make eco1-views-check-model"
says = "FAIL  C model view"

# HAND-OFF VIEWS OF 1.2
[[rebuilt]]
committed = "views/eco1/rdo_estimator.lef"
built = "build/eco1/flow/views/rdo_estimator.lef"

[[rebuilt]]
committed = "views/eco1/rdo_estimator_*.lib"
built = "build/eco1/flow/views/rdo_estimator_*.lib"
