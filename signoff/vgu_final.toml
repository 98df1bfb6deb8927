include = "signoff/vgu.limits.toml"
name = "vgu_final"
# The final revision's sources are the base's with the patches in eco/ applied (make final-source).
design = "build/final/design.json"

# A trial on an earlier stage's database: -D stage=4_cts
[vars]
stage = "6_final"

[files]
synth = "build/final/vgu/results/1_2_yosys.v"
odb = "build/final/vgu/results/$stage.odb"
gds = "build/final/vgu/results/6_final.gds"

# The final revision is an ECO in the base's outline: it starts from the base's floorplan database and
# keeps its die, core and pins.
[frozen]
start = "build/vgu/results/2_floorplan.odb"
keep = ["pins", "pin_order", "outline"]
reason = "same-word coalescing is built in the frozen base's outline, with its pins, macros and grid"

# Standard-cell power on the workload, SRAMs left out: at most 85% of release 1.0's 33.4 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.4

[[mode]]
name = "func"
sdc = ["constraints/vgu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vgu_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# The sequencer packets use seq_data[11:0], [23:16] and [63:60] only (the interface's packet table);
# every other bit is ignored.
[[allow]]
what = "unread_input"
names = [
  "seq_data[12]", "seq_data[13]", "seq_data[14]", "seq_data[15]", "seq_data[24]", "seq_data[25]", "seq_data[26]", "seq_data[27]", "seq_data[28]", "seq_data[29]",
  "seq_data[30]", "seq_data[31]", "seq_data[32]", "seq_data[33]", "seq_data[34]", "seq_data[35]", "seq_data[36]", "seq_data[37]", "seq_data[38]", "seq_data[39]",
  "seq_data[40]", "seq_data[41]", "seq_data[42]", "seq_data[43]", "seq_data[44]", "seq_data[45]", "seq_data[46]", "seq_data[47]", "seq_data[48]", "seq_data[49]",
  "seq_data[50]", "seq_data[51]", "seq_data[52]", "seq_data[53]", "seq_data[54]", "seq_data[55]", "seq_data[56]", "seq_data[57]", "seq_data[58]", "seq_data[59]",
]
reason = "bits that no sequencer packet defines are ignored, as the interface specifies"

# The report status is 0, 1 or 2, so seq_done_data[15:10] are always 0.
[[allow]]
what = "constant_output"
names = ["seq_done_data[10]", "seq_done_data[11]", "seq_done_data[12]", "seq_done_data[13]", "seq_done_data[14]", "seq_done_data[15]"]
reason = "the high bits of the report status, which takes only the values 0 to 2"

# The layout's scan chains run from scan_in to scan_out through every flop, where the RTL leaves
# scan_in unread and ties scan_out low. scan_en also selects each flop's scan input, so it is held
# low for the functional comparison, as in the func mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops and their chains are put in by the flow after synthesis"

# The block is fed from flip-chip bumps above the M9 straps: each rail has a bump every 43.2 um
# across and 43.9 um up, on one of its own M9 straps, and the two rails' bumps interleave. A bump's
# 16 um pad reaches its strap at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 10.76, 16.0], ["M9", 10.76, 22.0], ["M9", 10.76, 28.0], ["M9", 53.96, 16.0], ["M9", 53.96, 22.0], ["M9", 53.96, 28.0],
  ["M9", 97.16, 16.0], ["M9", 97.16, 22.0], ["M9", 97.16, 28.0], ["M9", 140.36, 16.0], ["M9", 140.36, 22.0], ["M9", 140.36, 28.0],
  ["M9", 183.56, 16.0], ["M9", 183.56, 22.0], ["M9", 183.56, 28.0], ["M9", 226.76, 16.0], ["M9", 226.76, 22.0], ["M9", 226.76, 28.0],
  ["M9", 10.76, 59.9], ["M9", 10.76, 65.9], ["M9", 10.76, 71.9], ["M9", 53.96, 59.9], ["M9", 53.96, 65.9], ["M9", 53.96, 71.9],
  ["M9", 97.16, 59.9], ["M9", 97.16, 65.9], ["M9", 97.16, 71.9], ["M9", 140.36, 59.9], ["M9", 140.36, 65.9], ["M9", 140.36, 71.9],
  ["M9", 183.56, 59.9], ["M9", 183.56, 65.9], ["M9", 183.56, 71.9], ["M9", 226.76, 59.9], ["M9", 226.76, 65.9], ["M9", 226.76, 71.9],
  ["M9", 10.76, 103.8], ["M9", 10.76, 109.8], ["M9", 10.76, 115.8], ["M9", 53.96, 103.8], ["M9", 53.96, 109.8], ["M9", 53.96, 115.8],
  ["M9", 97.16, 103.8], ["M9", 97.16, 109.8], ["M9", 97.16, 115.8], ["M9", 140.36, 103.8], ["M9", 140.36, 109.8], ["M9", 140.36, 115.8],
  ["M9", 183.56, 103.8], ["M9", 183.56, 109.8], ["M9", 183.56, 115.8], ["M9", 226.76, 103.8], ["M9", 226.76, 109.8], ["M9", 226.76, 115.8],
]
sources.VSS = [
  ["M9", 29.16, 16.0], ["M9", 29.16, 22.0], ["M9", 29.16, 28.0], ["M9", 72.36, 16.0], ["M9", 72.36, 22.0], ["M9", 72.36, 28.0],
  ["M9", 115.56, 16.0], ["M9", 115.56, 22.0], ["M9", 115.56, 28.0], ["M9", 158.76, 16.0], ["M9", 158.76, 22.0], ["M9", 158.76, 28.0],
  ["M9", 201.96, 16.0], ["M9", 201.96, 22.0], ["M9", 201.96, 28.0], ["M9", 29.16, 59.9], ["M9", 29.16, 65.9], ["M9", 29.16, 71.9],
  ["M9", 72.36, 59.9], ["M9", 72.36, 65.9], ["M9", 72.36, 71.9], ["M9", 115.56, 59.9], ["M9", 115.56, 65.9], ["M9", 115.56, 71.9],
  ["M9", 158.76, 59.9], ["M9", 158.76, 65.9], ["M9", 158.76, 71.9], ["M9", 201.96, 59.9], ["M9", 201.96, 65.9], ["M9", 201.96, 71.9],
  ["M9", 29.16, 103.8], ["M9", 29.16, 109.8], ["M9", 29.16, 115.8], ["M9", 72.36, 103.8], ["M9", 72.36, 109.8], ["M9", 72.36, 115.8],
  ["M9", 115.56, 103.8], ["M9", 115.56, 109.8], ["M9", 115.56, 115.8], ["M9", 158.76, 103.8], ["M9", 158.76, 109.8], ["M9", 158.76, 115.8],
  ["M9", 201.96, 103.8], ["M9", 201.96, 109.8], ["M9", 201.96, 115.8],
]
