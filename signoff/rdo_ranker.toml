# rdo_ranker sign-off configuration
include = "signoff/rdo_ranker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rdo_ranker.v"
odb = "build/flow/final/rdo_ranker.odb"
gds = "build/flow/final/rdo_ranker.gds"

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
