kind = "block"
kit = "asap7"
cells = 96000                         # a ceiling: twice the 48,000-cell estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0

# functional clocks
[[timing.clock]]
name = ["clk_root"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# west and divider sync, on clk_root
[[timing.port]]
name = ["ilk_*", "div_sync"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

# east, on clk_half
[[timing.port]]
name = ["cxl_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.900]

# register port, on clk_qtr
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# every port in shift, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_write_gbps"
min = 28.8

[[goal]]
figure = "bench_read_gbps"
min = 28.8

[[goal]]
figure = "bench_write_latency_cycles"
max = 14

[[goal]]
figure = "bench_read_latency_cycles"
max = 12

# frozen outline: core 167.346 x 251.100 um at 54% starting utilization, height 1.5 times width;
# die 171.666 x 255.420 um
[[goal]]
figure = "die_area_um2"
max = 43847
