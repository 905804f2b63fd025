`verilator_config
// The package serves the whole bank
lint_off -rule UNUSEDPARAM -file "*/pcs_pkg.sv"
// Scan inputs are connected when the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*/pcs_lane.sv" -match "*scan_*"
// Register writes use only the defined fields
lint_off -rule UNUSEDSIGNAL -file "*/pcs_lane_csr.sv" -match "*csr_wdata*"
// Test models of the kit cells share one file
lint_off -rule DECLFILENAME -file "*/kit_cells.sv"
// The kit's memory models are not ours to lint
lint_off -file "*/sg13g2_sram/verilog/*"
// The lane side samples its datapath reset through a synchronizer on purpose
lint_off -rule SYNCASYNCNET -file "*/pcs_lane.sv" -match "*datapath_rst_n*"
