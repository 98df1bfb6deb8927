include = "signoff/vgu.limits.toml"
design = "design.json"

[files]
synth = "build/vgu/results/1_synth.v"
odb = "build/vgu/results/6_final.odb"
gds = "build/vgu/results/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]
