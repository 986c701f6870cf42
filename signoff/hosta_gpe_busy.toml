# Power of hosta_gpe on a block that streams and iterates without a break, beside the sign-off's figure on the workload
# It is run alone (--only power) and binds nothing: the sign-off is signoff/hosta_gpe.toml. The busy bench sends
# frames back to back at the full input rate with eight iterations over full buffers, and the power is read over
# its steady window, which the bench prints.
include = "signoff/hosta_gpe.limits.toml"
name = "hosta_gpe_busy"

design = "signoff/hosta_gpe_busy.json"

# The run to measure, and the layout: -D layout=DIR measures another layout's hosta_gpe.def and .gds
[vars]
run = "frames=12"
layout = "build/eco/final"

[files]
synth = "build/flow/synth/hosta_gpe.v"
def = "$layout/hosta_gpe.def"
gds = "$layout/hosta_gpe.gds"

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
from_ns = "window_start_ns"
to_ns = "window_end_ns"
