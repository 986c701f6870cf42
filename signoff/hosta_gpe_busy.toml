# Power of hosta_gpe on another run of the bench, beside the sign-off's figure on the workload
# It is run alone (--only power) and binds nothing: the sign-off is signoff/hosta_gpe.toml. Of the bench's runs the
# workload itself draws the most standard-cell power, and back-pressure the most after it (runs, release 3.1).
include = "signoff/hosta_gpe.limits.toml"
name = "hosta_gpe_busy"

design = "design.json"

# The run to measure; -D run=NAME measures another
[vars]
run = "test=backpressure,seed=1"

[files]
synth = "build/flow/synth/hosta_gpe.v"
def = "build/flow/final/hosta_gpe.def"
gds = "build/flow/final/hosta_gpe.gds"

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "$run"
