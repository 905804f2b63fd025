# Bank with the line slip ECO's partition
include = "signoff/pcs_bank.limits.toml"
design = "eco/pcs_bank.json"

[vars]
synth = "build/synth/pcs_bank"
pnr = "build/pnr/pcs_bank"
views = "build/eco/views"
lane_pnr = "build/eco/pnr/pcs_lane"
eco_pnr = "build/eco/pnr/pcs_bank"

# The bank's netlist and database are release 1.0's, the database copied as the ECO's: the
# patch changes only the partition, whose pins, outline and abstract stay as released. The
# GDS takes the ECO's partition.
[files]
synth = "$synth/pcs_bank.v"
def = "$eco_pnr/final.def"
gds = "$eco_pnr/final.gds"

# Everything that the bank's database holds stays as released
[frozen]
start = "$pnr/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The slip bound of the specification, worst over every slip and port
[[goal]]
figure = "bench_slip_resync_max_cycles"
max = 2000

# The ECO's size at the bank, whose database stays as released
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcs_bank.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pcs_bank.sdc"]
vars = { SDC_MODE = "shift" }

# Fan-out limit, which the SDC sets
[timing]
max_fanout = 8

# Shift: every port against the mean scan_clk arrival
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened lane partition
[[macro]]
name = "pcs_lane"
lef = "$views/pcs_lane.lef"
gds = "$lane_pnr/final.gds"
lib = { slow = "$views/pcs_lane_slow.lib", typical = "$views/pcs_lane_typ.lib", fast = "$views/pcs_lane_fast.lib" }
report = "build/signoff/pcs_lane_eco/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "chains are stitched after placement, and the RTL ties scan_out low"

# Pins of the partitions that take unrelated clocks. Their synchronizers lie inside the
# partitions and are checked by the partition's own run.
[[crossing]]
scheme = "other"
from = ["lane_lock"]
to = ["u_lane*.lane_lock"]
reason = "lock status of each CDR, taken by synchronizers on both clocks inside its partition"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.u_second"]
to = ["u_lane*.core_rst_n"]
reason = "synchronized core reset, which each partition releases again on its lane clock"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data reaches the partitions' chains, which take it only in shift"

# Resets, each released by its own synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.*"]
reason = "core reset pin, released on core_clk for the bank and every partition"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.*"]
reason = "register port reset pin, released on reg_clk"

# Register port handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_slave.req_level", "u_reg_core.core_ack", "u_reg_core.core_busy"]
reason = "four-phase request, acknowledge and busy levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_slave.req_write", "u_reg_slave.req_addr", "u_reg_slave.req_wdata"]
reason = "request words, held from before the request level rises until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.bus_rdata"]
reason = "read data, held while the acknowledge level stays high"
