#!/bin/bash
# Bank unit tests: counter bank and register port
#
# BUILD_DIR sets the build folder (default build/unit/bank), JOBS the
# compile threads (default 4), SEEDS the seeds of each run (default 1 2),
# WIDTHS the accumulator widths (default 3 4 5 6) and BENCHES the benches
# (default counter_bank reg_port).
set -u
cd "$(dirname "$0")/../../.."

build_dir=${BUILD_DIR:-build/unit/bank}
jobs=${JOBS:-4}
seeds=${SEEDS:-1 2}
widths=${WIDTHS:-3 4 5 6}
benches=${BENCHES:-counter_bank reg_port}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build_dir"

# Make flop and mux models from the Liberty; the kit's Verilog models clock
# through timing-check delays that the simulator leaves undriven
echo "unit/bank: cell models"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; select sg13g2_dfrbpq_1 sg13g2_mux2_2; write_verilog -selected -noattr $build_dir/cells.v" || exit 1

sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
counter_rtl="rtl/pcs_pkg.sv rtl/pcs_sync_cell.sv rtl/pcs_reset_sync.sv rtl/pcs_counter_ram.sv rtl/pcs_counter_accumulators.sv rtl/pcs_counter_bank.sv"
port_rtl="$counter_rtl rtl/pcs_reg_slave.sv rtl/pcs_reg_core.sv rtl/pcs_reg_bus.sv"

compile() {
  local name=$1
  local top=$2
  shift 2
  echo "unit/bank: compile $name"
  verilator --binary --timing --assert -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique -DFUNCTIONAL --timescale 1ns/1ps \
    --build-jobs "$jobs" -Mdir "$build_dir/$name" --top-module "$top" -o "$name" \
    "$build_dir/cells.v" $sram "$@" > "$build_dir/$name.compile.log" 2>&1 \
    || { tail -20 "$build_dir/$name.compile.log"; return 1; }
}

failures=0
runs=0

simulate() {
  local name=$1
  local seed=$2
  local log="$build_dir/$name.seed$seed.log"
  runs=$((runs + 1))
  "$build_dir/$name/$name" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && tail -n 5 "$log" | grep -q ": PASS" && ! grep -q -e "%Error" -e "FAIL" "$log"; then
    echo "unit/bank: $name seed $seed passed ($(grep -h -e "events," -e "answered," "$log" | tail -1 | sed 's/^[a-z_]*: //'))"
  else
    echo "unit/bank: $name seed $seed FAILED (exit $status), see $log"
    grep -h -m 5 -e "FAIL" -e "%Error" "$log"
    failures=$((failures + 1))
  fi
}

for width in $widths; do
  [[ " $benches " == *" counter_bank "* ]] || break
  compile "counter_bank_w$width" counter_bank_tb -GACC_WIDTH=$width $counter_rtl tests/unit/bank/counter_bank_tb.sv || { failures=$((failures + 1)); continue; }
  for seed in $seeds; do
    simulate "counter_bank_w$width" "$seed"
  done
done

if [[ " $benches " != *" reg_port "* ]]; then
  :
elif compile reg_port reg_port_tb $port_rtl tests/unit/bank/reg_port_tb.sv; then
  for seed in $seeds; do
    simulate reg_port "$seed"
  done
else
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "unit/bank: $failures failures in $runs runs and their builds"
  exit 1
fi
echo "unit/bank: all $runs runs passed"
