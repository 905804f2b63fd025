#!/bin/sh
# Receive latency split at the elastic buffer, at every bit offset and slot rotation.
# Run from the project root. CELL_MODELS may name other functional models of the
# three kit cells that the RTL instantiates.
set -e
build=build/tests/latency
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

echo "building the latency test in $build"
verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j 4 --build-jobs 4 --top-module pcs_latency_tb -Mdir $build \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  ${CELL_MODELS:-tests/unit/lane_core/kit_cells.sv} \
  rtl/pcs_pkg.sv $(ls rtl/*.sv | grep -v pcs_pkg.sv) \
  model/pcs_model_pkg.sv tests/latency/pcs_latency_tb.sv > $build/build.log 2>&1

echo "running"
$build/Vpcs_latency_tb | tee $build/run.log | grep -v "^port"
grep -q "^LATENCY PASS" $build/run.log
