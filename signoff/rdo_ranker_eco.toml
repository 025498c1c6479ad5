# rdo_ranker release 2.1 sign-off configuration: the DISCARDS ECO on release 2.0's layout
include = "signoff/rdo_ranker.limits.toml"
design = "build/eco/design.json"
patience = 4

# The ECO's final database; release 2.0's stays where make builds it
[vars]
final = "build/eco/final"
start = "build/flow/final"

[files]
synth = "build/eco/synth/rdo_ranker.v"
odb = "$final/rdo_ranker.odb"
gds = "$final/rdo_ranker.gds"

# Everything of release 2.0's layout but the patch
[frozen]
start = "$start/rdo_ranker.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
# 106 cells removed by the patch and its 16 new flops, written by eco/scripts/frozen_except.py
except = [
  "u_regs.u_file._323242_",
  "u_regs.u_file._323246_",
  "u_regs.u_file._323257_",
  "u_regs.u_file._323262_",
  "u_regs.u_file._323266_",
  "u_regs.u_file._323267_",
  "u_regs.u_file._323268_",
  "u_regs.u_file._323276_",
  "u_regs.u_file._323281_",
  "u_regs.u_file._323284_",
  "u_regs.u_file._323285_",
  "u_regs.u_file._323286_",
  "u_regs.u_file._323287_",
  "u_regs.u_file._323288_",
  "u_regs.u_file._323289_",
  "u_regs.u_file._323291_",
  "u_regs.u_file._323294_",
  "u_regs.u_file._323295_",
  "u_regs.u_file._323296_",
  "u_regs.u_file._323298_",
  "u_regs.u_file._323299_",
  "u_regs.u_file._323301_",
  "u_regs.u_file._323302_",
  "u_regs.u_file._323304_",
  "u_regs.u_file._323305_",
  "u_regs.u_file._323306_",
  "u_regs.u_file._323307_",
  "u_regs.u_file._323308_",
  "u_regs.u_file._323310_",
  "u_regs.u_file._323311_",
  "u_regs.u_file._323313_",
  "u_regs.u_file._323314_",
  "u_regs.u_file._323315_",
  "u_regs.u_file._323316_",
  "u_regs.u_file._323317_",
  "u_regs.u_file._323318_",
  "u_regs.u_file._323320_",
  "u_regs.u_file._323321_",
  "u_regs.u_file._323322_",
  "u_regs.u_file._323323_",
  "u_regs.u_file._323324_",
  "u_regs.u_file._323326_",
  "u_regs.u_file._323327_",
  "u_regs.u_file._323328_",
  "u_regs.u_file._323329_",
  "u_regs.u_file._323330_",
  "u_regs.u_file._323331_",
  "u_regs.u_file._323332_",
  "u_regs.u_file._323334_",
  "u_regs.u_file._323335_",
  "u_regs.u_file._323336_",
  "u_regs.u_file._323337_",
  "u_regs.u_file._323338_",
  "u_regs.u_file._323339_",
  "u_regs.u_file._323341_",
  "u_regs.u_file._323342_",
  "u_regs.u_file._323343_",
  "u_regs.u_file._323344_",
  "u_regs.u_file._323345_",
  "u_regs.u_file._323346_",
  "u_regs.u_file._323348_",
  "u_regs.u_file._323349_",
  "u_regs.u_file._323350_",
  "u_regs.u_file._323351_",
  "u_regs.u_file._323353_",
  "u_regs.u_file._323354_",
  "u_regs.u_file._323355_",
  "u_regs.u_file._323356_",
  "u_regs.u_file._323358_",
  "u_regs.u_file._323360_",
  "u_regs.u_file._323361_",
  "u_regs.u_file._323363_",
  "u_regs.u_file._323364_",
  "u_regs.u_file._323366_",
  "u_regs.u_file._323367_",
  "u_regs.u_file._323368_",
  "u_regs.u_file._323369_",
  "u_regs.u_file._323371_",
  "u_regs.u_file._323372_",
  "u_regs.u_file._323373_",
  "u_regs.u_file._323374_",
  "u_regs.u_file._323443_",
  "u_regs.u_file._323445_",
  "u_regs.u_file._323446_",
  "u_regs.u_file._323447_",
  "u_regs.u_file._323448_",
  "u_regs.u_file._323450_",
  "u_regs.u_file._323451_",
  "u_regs.u_file._323452_",
  "u_regs.u_file._323453_",
  "u_regs.u_file._323454_",
  "u_regs.u_file._323455_",
  "u_regs.u_file._323456_",
  "u_regs.u_file._323458_",
  "u_regs.u_file._323459_",
  "u_regs.u_file._323460_",
  "u_regs.u_file._323461_",
  "u_regs.u_file._323462_",
  "u_regs.u_file._323464_",
  "u_regs.u_file._323467_",
  "u_regs.u_file._323468_",
  "u_regs.u_file._323469_",
  "u_regs.u_file._323470_",
  "u_regs.u_file._323471_",
  "u_regs.u_file._323472_",
  "u_regs.u_file._323474_",
  "u_regs.u_file.discards[0]",
  "u_regs.u_file.discards[10]",
  "u_regs.u_file.discards[11]",
  "u_regs.u_file.discards[12]",
  "u_regs.u_file.discards[13]",
  "u_regs.u_file.discards[14]",
  "u_regs.u_file.discards[15]",
  "u_regs.u_file.discards[1]",
  "u_regs.u_file.discards[2]",
  "u_regs.u_file.discards[3]",
  "u_regs.u_file.discards[4]",
  "u_regs.u_file.discards[5]",
  "u_regs.u_file.discards[6]",
  "u_regs.u_file.discards[7]",
  "u_regs.u_file.discards[8]",
  "u_regs.u_file.discards[9]",
]
reason = "the patch removes the released read multiplexer's cells that its new cones leave without a load, and its 16 new flops join four clock leaves of u_regs.u_file"

# The ECO's own goals, derived from the patch in runs/eco_1.rst: no start cell moves; the
# patch's 254 cells and at most one timing cell for each D and SI pin of its 33 registers;
# the 106 cells it leaves dead; its 440 changed nets, two nets near each of its cells
# for the routing's access rule, and 50 for the timing ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_removed"
max = 106

[[goal]]
figure = "nets_rerouted"
max = 1000

# Scan chains are stitched after placement. The scan ports stand in the RTL, scan_out
# tied low, so the layout rewires them, and the comparison holds scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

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
