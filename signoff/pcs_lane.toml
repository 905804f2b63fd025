# Lane partition
include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[vars]
synth = "build/synth/pcs_lane"
pnr = "build/pnr/pcs_lane"

[files]
synth = "$synth/pcs_lane.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcs_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane.sdc"]
vars = { SDC_MODE = "shift" }

# Fan-out limit, which the SDC sets
[timing]
max_fanout = 8

# Port budgets, derived from the bank's in doc/constraints.rst
[[timing.port]]
name = ["rx_word"]
modes = ["func"]
input_ns = [0.5, 3.1]
against = "pin"

[[timing.port]]
name = ["tx_word"]
modes = ["func"]
output_ns = [-0.35, 3.25]
against = "mean"

[[timing.port]]
name = ["gmii_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
against = "mean"

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["tod"]
modes = ["func"]
input_ns = [0.2, 2.5]
against = "mean"

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.2, 3.5]
against = "mean"

[[timing.port]]
name = ["stat_event"]
modes = ["func"]
output_ns = [0.0, 3.0]
against = "mean"

# Shift: every port against the mean scan_clk arrival
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The partition is tested where it stands, by the bank's bench, whose counter banks need
# their model too. Without it the workload for power and static drop does not build.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "chains are stitched after placement, and the RTL ties scan_out low"

# Resets into the lane clock, each taken by a reset synchronizer of the lane
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane_lock", "u_csr.soft_reset"]
to = ["u_lane_reset.*", "u_lane_clock.u_run_sync.*"]
reason = "core reset, loss of lock and software lane reset assert at once and release on the lane clock"

# Crossings between the lane clock and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.g_port[*].u_port.wr_ptr_gray"]
reason = "Gray write pointers of the elastic buffers, taken into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rxcore.g_port[*].u_read.rd_ptr_gray"]
reason = "Gray read pointers, back to the lane clock for the buffer fill"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.u_heartbeat.heartbeat_gray"]
reason = "two-bit Gray heartbeat, whose standstill flags a stopped lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.g_port[*].u_port.sof_toggle"]
reason = "start-of-frame toggles that take the receive stamp from tod"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.run"]
reason = "run bit, taken on the ungated lane clock ahead of the stop gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.qusgmii", "g_an[*].u_an.speed"]
reason = "quasi-static configuration, which changes only while its port carries no frame"

[[crossing]]
scheme = "synchroniser"
from = ["g_an[*].u_an.negotiating"]
reason = "one bit a port, taken alone by the write side, which marks each /S/ written while it is set or in the cycle after it falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.u_slot_map.port_groups"]
reason = "sync of each port, one bit a port, which PORT_STATUS reads alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.status_toggle", "u_csr.status_taken"]
reason = "toggle that offers the held status word to core_clk, and its answer back to the lane clock"

[[crossing]]
scheme = "qualified"
from = ["u_csr.status_held"]
reason = "boundary and slot map status, held on the lane clock until the core side has taken it on the synchronized toggle, so that a read never mixes two values"

# Lock status into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["lane_lock"]
reason = "lock status of the CDR, an outside pin with no clock"

# Register bus bits that no lane register holds
[[allow]]
what = "unread_input"
names = ["csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the bank's register bus is 32 bits wide and the widest lane register (LINK_TIMER) holds 18"

# Workload power at the typical corner, 10% below release 1.1 (48.24 and 241.82 mW)
[[goal]]
figure = "power_mw"
max = 43.4

# The slip bound of the specification, worst over every slip and port
[[goal]]
figure = "bench_slip_resync_max_cycles"
max = 2000

# Whole frames of another port over the slips of line_slip. Release 1.3's RTL gives 208 on
# this testbench and release 1.3.1's 98, all after slips in which one slot or none errs. The
# bench fails on any such frame after a slip in which two slots err.
[[goal]]
figure = "bench_slip_foreign_frames"
max = 98
