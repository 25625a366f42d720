# Sign-off configuration of the cluster top with its eight hardened tiles
include = ["signoff/gsd_cluster.limits.toml", "signoff/gsd_cluster.bumps.toml"]
design = "designs/gsd_cluster.json"
patience = 3

# Folder of the routed top. Checks of the netlist alone can take the placed top
# with -D layout=build/cluster/place.
[vars]
layout = "build/cluster/final"

[files]
synth = "build/cluster/synth/gsd_cluster.v"
def = "$layout/gsd_cluster.def"
gds = "$layout/gsd_cluster.gds"

# The tile, hardened and signed off at its own level
[[macro]]
name = "gsd_tile"
lef = "build/tile/views/gsd_tile.lef"
gds = "build/tile/final/gsd_tile.gds"
lib = { slow = "build/tile/views/gsd_tile_SS.lib", typical = "build/tile/views/gsd_tile_TT.lib", fast = "build/tile/views/gsd_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gsd_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsd_cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# Registers are word-aligned, and the port decodes reg_addr[11:2] alone
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "bits 1 and 0 of the register byte address are ignored (the interface, section Ports of gsd_cluster), so every register is read and written at any of its four byte addresses"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level_q", "u_reg_port.ack_level_q"]
reason = "the four-phase request and acknowledge levels, each through a two-flop synchronizer (u_req_sync into clk, u_ack_sync into cfg_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q", "u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.read_data_q"]
reason = "the access is loaded on cfg_clk only while the port is idle and read on clk only after the synchronized request, and the read data is loaded on clk before the acknowledge rises and read on cfg_clk only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
to = ["u_reg_port.u_reset_sync.meta"]
reason = "the clk side of the register port takes cfg_rst_n through a plain two-flop synchronizer, so that it is asserted and released on clk edges (the specification, section Cfg reset alone)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset clears its reset synchronizers asynchronously and is released through them: u_core_reset, u_gate_reset and u_tile0_reset to u_tile7_reset on clk, u_cfg_reset on cfg_clk. The clk side of the register port, which only cfg_rst_n resets, reads the core reset through the two-flop synchronizer u_reg_port.u_core_sync alone, so that its flops see the assertion at one edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in test the tester drives both resets on the 10 ns shift clock and the shift mode times them as clocked inputs"

# Scan data into the tiles
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "with scan_en held low the first flop of each tile chain loads its D input, so scan_in carries nothing in functional mode and the functional constraints give it a false path. The shift mode times it against clk."

[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "throughput_gbps_window_start_ns"
to_ns = "throughput_gbps_window_end_ns"

# The bump feed points are a committed copy of what the power grid stage writes,
# so that the configuration loads before any layout exists
[[rebuilt]]
committed = "signoff/gsd_cluster.bumps.toml"
built = "build/cluster/bumps.toml"

[[goal]]
figure = "bench_half_duplicate_gbps"
min = 280.0

# Shift mode keeps the functional port budgets
[[timing.port]]
name = ["mesh*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan data and resets from the southwest corner
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "cfg_rst_n"]
input_ns = [0.0, 0.180]
output_ns = [0.0, 0.180]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "cfg_clk", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
