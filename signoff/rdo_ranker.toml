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
