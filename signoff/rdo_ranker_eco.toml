# rdo_ranker release 3.1 sign-off configuration: the STOP_ON_ERROR ECO on the base layout with spares
include = "signoff/rdo_ranker.limits.toml"
design = "build/eco/design.json"
patience = 4

# The ECO's final database, and the base's, which the ECO starts from
[vars]
final = "build/eco/final"
start = "build/flow/final"

[files]
synth = "build/eco/synth/rdo_ranker.v"
odb = "$final/rdo_ranker.odb"
gds = "$final/rdo_ranker.gds"

# The ECO's layout against the base's final database: metal only, with the base layers,
# the tree, the pins and the outline kept, and no shape changed on M6 to M9 or on the vias
# that touch them, so that the fix needs new masks of M1 to M5 and V1 to V4 alone
[frozen]
start = "$start/rdo_ranker.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# The ECO's own goals: no cell added, removed, moved or resized, and at most twice the
# plan's 18 changed nets (15 signal nets joined, the used group's two tie nets and the
# used flop's scan net, eco/scripts/eco_spares.tcl's list) routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36

# Scan chains are stitched after placement. The scan ports stand in the RTL, scan_out
# tied low, so the layout rewires them, and the comparison holds scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# Speed grade: the core clock at 925 MHz. The locked period is the longest allowed.
[[goal]]
figure = "period_ns"
max = 1.081

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/rdo_ranker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_ranker_shift.sdc"]

# Macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Drivers of the clock, reset and test pins, and the function budgets kept in scan shift
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# Register write data above the widest register
[[allow]]
what = "unread_input"
names = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than RECIP's 17 bits, so write data bits 31 to 17 are ignored, as the register map states"

# Clock-domain crossings of the register unit and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_file.core_ack_reg", "u_regs.u_port.core_req_reg"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.held_write_reg", "u_regs.u_port.held_addr", "u_regs.u_port.held_wdata"]
reason = "access fields held from before the request rises until the acknowledge returns; the core samples them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.read_data"]
reason = "read data held from before the acknowledge rises until the next read; the register side samples it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset pin, asserted and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous register reset pin, asserted and released through a two-flop synchronizer"
