include = "signoff/vgu.limits.toml"
design = "design.json"

[files]
synth = "build/vgu/results/1_2_yosys.v"
odb = "build/vgu/results/6_final.odb"
gds = "build/vgu/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vgu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vgu_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]
