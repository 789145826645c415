include = "signoff/ladysmith_lin.limits.toml"
design = "design.json"

[files]
synth = "build/ladysmith_lin/results/asap7/ladysmith_lin/base/1_2_yosys.v"
odb = "build/ladysmith_lin/results/asap7/ladysmith_lin/base/6_final.odb"
gds = "build/ladysmith_lin/results/asap7/ladysmith_lin/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ladysmith_lin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ladysmith_lin_shift.sdc"]
