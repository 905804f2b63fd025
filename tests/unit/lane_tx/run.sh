#!/bin/sh
# Build and run the lane transmit unit testbench with Verilator.
#   tests/unit/lane_tx/run.sh [SEED...]
# BUILD_DIR sets the build folder (default build/unit/lane_tx under the repository), JOBS the
# build's parallel jobs, and PLUSARGS adds plusargs to every run (+start_errors runs that case alone).
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane_tx}
seeds=${*:-1 2 3}

echo "lane_tx: building in $build"
mkdir -p "$build"
verilator --binary --timing -j "${JOBS:-4}" --threads 1 \
  -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module pcs_lane_tx_tb --Mdir "$build/obj" -o lane_tx_tb \
  "$root/rtl/pcs_pkg.sv" \
  "$root/rtl/pcs_clock_gate.sv" \
  "$root/rtl/pcs_tx_encode.sv" \
  "$root/rtl/pcs_tx_stats.sv" \
  "$root/rtl/pcs_tx_port.sv" \
  "$root/rtl/pcs_lane_tx.sv" \
  "$root/tests/unit/lane_core/kit_cells.sv" \
  "$root/tests/unit/lane_tx/pcs_lane_tx_tb.sv" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "lane_tx: build failed"
    exit 1
  }

status=0
for seed in $seeds; do
  echo "lane_tx: run with seed $seed ${PLUSARGS:-}"
  log="$build/seed_$seed.log"
  # shellcheck disable=SC2086
  "$build/obj/lane_tx_tb" +seed="$seed" ${PLUSARGS:-} > "$log" 2>&1 || true
  cat "$log"
  if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "lane_tx: seed $seed failed"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "lane_tx: all runs passed"
fi
exit $status
