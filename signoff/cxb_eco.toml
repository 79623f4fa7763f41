include = "signoff/cxb.limits.toml"
name = "cxb_eco"
design = "$build/eco/src/design.json"

# a layout built in another folder: -D build=FOLDER
[vars]
build = "build"

# the patched RTL resynthesized, and the layout of release 1.2 after the metal-only change
[files]
synth = "$build/eco/synth/cxb.v"
def = "$build/eco/final/cxb.def"
gds = "$build/eco/final/cxb.gds"

# a metal-only change: cells, fill, pins and outline of release 1.2 stay, and the change is wired on
# M1 to M7 and their vias; the supply layers above are held too. The start is release 1.2's routed
# database in the DEF that the flow writes of it, since sign-off's reader takes no database of the
# layout tool's newer schema.
[frozen]
start = "$build/flow/final/cxb.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "release 1.3 changes only metal and via layers of release 1.2, whose masks stand"

# the change plan of the specification: spare cells are rewired, and no cell is added, removed or
# moved; 53 nets change their pins
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 53

[[mode]]
name = "func"
sdc = ["constraints/cxb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cxb_capture.sdc"]

# scan capture: scan_clk on all three trees with the functional data paths, as in shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the divider phase output, beside div_sync on clk_root
[[timing.port]]
name = ["div_phase*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# scan ports in the functional mode: no data moves on them, and they keep the west budgets so
# that every pin has a check
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

# scan_clk is deselected by the test clock mux in the functional mode
[[timing.port]]
name = ["scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.001]

# power recovery by register clock gating, on the workload run with the SRAM figures unchanged
[[goal]]
figure = "power_mw"
max = 81.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# scan is stitched by the layout flow; the functional netlist has none
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_en is 0 in functional mode"

# reset inputs pass the two-flop reset synchronizers of the clock generator
[[crossing]]
scheme = "reset"
from = ["rst_root_n", "rst_half_n", "rst_qtr_n"]
to = ["u_clkgen.u_rst_root.u_sync.meta", "u_clkgen.u_rst_half.u_sync.meta", "u_clkgen.u_rst_qtr.u_sync.meta"]
reason = "asynchronous reset inputs, each synchronized by its own two-flop synchronizer"

# The spare cells (spare_*) give the structure check no finding, with their inputs tied and their
# outputs open, so they have no [[allow]] row: a row that matches no finding fails the check.
[[allow]]
what = "unread_input"
names = ["ilk_tx_xoff[16]", "ilk_tx_xoff[17]", "ilk_tx_xoff[18]", "ilk_tx_xoff[19]", "ilk_tx_xoff[20]", "ilk_tx_xoff[21]", "ilk_tx_xoff[22]", "ilk_tx_xoff[23]", "ilk_tx_xoff[24]", "ilk_tx_xoff[25]", "ilk_tx_xoff[26]", "ilk_tx_xoff[27]", "ilk_tx_xoff[28]", "ilk_tx_xoff[29]", "ilk_tx_xoff[30]", "ilk_tx_xoff[31]"]
reason = "TX XOFF bits of channels at or above NUM_CHANNELS (16) have no channel behind them"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register writes carry 16 meaningful bits at 16 channels; the upper data bits are ignored"

[[allow]]
what = "unread_input"
names = ["cxl_s2m_flit[5]", "cxl_s2m_flit[6]", "cxl_s2m_flit[7]", "cxl_s2m_flit[8]", "cxl_s2m_flit[9]", "cxl_s2m_flit[10]", "cxl_s2m_flit[11]", "cxl_s2m_flit[12]", "cxl_s2m_flit[13]", "cxl_s2m_flit[14]", "cxl_s2m_flit[15]"]
reason = "reserved bits of the S2M flit header are ignored, as the interface specifies"
