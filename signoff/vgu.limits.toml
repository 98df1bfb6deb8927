# Register-gather unit, base and final revisions: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw.fakeram7_128x64 = 3.0      # each SRAM bank in the drop analysis

[[timing.clock]]                    # core clock, 1.1 GHz
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                    # scan shift clock, 100 MHz
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]                    # any other clock
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]                     # lane ports, north edge
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                     # sequencer channel and reset, west edge
name = ["seq_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                     # clock pins, fed by the core's clock spine
name = ["clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]                     # scan pins while the core clock runs
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                     # every pin in scan shift
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]                     # drivers and loads elsewhere
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]                            # 256-element conflict-free gather, first write to last result
figure = "bench_gather256_cycles"
max = 80

[[goal]]                            # eight written and eight gathered in one cycle
figure = "bench_peak_elements_per_cycle"
min = 16

[[goal]]                            # outline fixed at RTL freeze: 237.168 x 131.760 um, 1.8:1
figure = "die_area_um2"
max = 31249.3
