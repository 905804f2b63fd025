[tasks]
stamp_queue
stamp_output
transmit_stamp
autonegotiation
read_data

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
stamp_queue: read_slang --top pcs_rx_stamp -D FORMAL pcs_pkg.sv kit_cells.sv pcs_sync_cell.sv pcs_tx_encode.sv pcs_tx_stats.sv pcs_rx_stamp.sv pcs_rx_read.sv pcs_tx_port.sv pcs_an.sv pcs_lane_csr.sv
stamp_output: read_slang --top pcs_rx_read -D FORMAL pcs_pkg.sv kit_cells.sv pcs_sync_cell.sv pcs_tx_encode.sv pcs_tx_stats.sv pcs_rx_stamp.sv pcs_rx_read.sv pcs_tx_port.sv pcs_an.sv pcs_lane_csr.sv
transmit_stamp: read_slang --top pcs_tx_port -D FORMAL pcs_pkg.sv kit_cells.sv pcs_sync_cell.sv pcs_tx_encode.sv pcs_tx_stats.sv pcs_rx_stamp.sv pcs_rx_read.sv pcs_tx_port.sv pcs_an.sv pcs_lane_csr.sv
autonegotiation: read_slang --top pcs_an -D FORMAL pcs_pkg.sv kit_cells.sv pcs_sync_cell.sv pcs_tx_encode.sv pcs_tx_stats.sv pcs_rx_stamp.sv pcs_rx_read.sv pcs_tx_port.sv pcs_an.sv pcs_lane_csr.sv
read_data: read_slang --top lane_csr_check -D FORMAL lane_csr_check.sv pcs_pkg.sv kit_cells.sv pcs_sync_cell.sv pcs_tx_encode.sv pcs_tx_stats.sv pcs_rx_stamp.sv pcs_rx_read.sv pcs_tx_port.sv pcs_an.sv pcs_lane_csr.sv
stamp_queue: prep -top pcs_rx_stamp
stamp_output: prep -top pcs_rx_read
transmit_stamp: prep -top pcs_tx_port
autonegotiation: prep -top pcs_an
read_data: prep -top lane_csr_check
# Keep the gate's assertion alone. The module's other assertions rest on its neighbours,
# which free inputs stand in for here, or on the gate's own hold, which the gate model of
# these checks, a wire, lacks (a_stamp_held of the transmit stamp).
stamp_queue: select -set kept pcs_rx_stamp/a_slot_gate
stamp_output: select -set kept pcs_rx_read/a_stamp_gate
transmit_stamp: select -set kept pcs_tx_port/a_stamp_gate
autonegotiation: select -set kept pcs_an/a_protocol_gate
read_data: select -set kept lane_csr_check/*a_read_gate
chformal -assert -remove t:$check t:$assert %u @kept %d
select -assert-count 1 @kept

[files]
pcs_pkg.sv rtl/pcs_pkg.sv
kit_cells.sv tests/formal/kit_cells.sv
pcs_sync_cell.sv rtl/pcs_sync_cell.sv
pcs_tx_encode.sv rtl/pcs_tx_encode.sv
pcs_tx_stats.sv rtl/pcs_tx_stats.sv
pcs_rx_stamp.sv @STAMP@
pcs_rx_read.sv rtl/pcs_rx_read.sv
pcs_tx_port.sv rtl/pcs_tx_port.sv
pcs_an.sv rtl/pcs_an.sv
pcs_lane_csr.sv rtl/pcs_lane_csr.sv
lane_csr_check.sv tests/formal/lane_csr_check.sv
