#!/bin/sh
# Build and run the lane core-side unit testbench in both lane clock and stamp modes
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_core}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$root/tests/unit/lane_core

mkdir -p "$build"
cd "$root"

echo "lane_core: building in $build"
verilator --binary --timing -j "${JOBS:-4}" --top-module tb_lane_core -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  rtl/pcs_pkg.sv rtl/pcs_sync_cell.sv rtl/pcs_clock_gate.sv rtl/pcs_buffer_ram.sv \
  rtl/pcs_stop_detect.sv rtl/pcs_rx_stamp.sv rtl/pcs_rx_read.sv rtl/pcs_rx_stats.sv rtl/pcs_rx_port.sv \
  rtl/pcs_lane_rxcore.sv rtl/pcs_an.sv rtl/pcs_lane_csr.sv \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$here/kit_cells.sv" "$here/tb_lane_core.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "lane_core: build failed"
  exit 1
}

status=0
for run in "+lane_slow=1 +qusgmii=0" "+lane_slow=0 +qusgmii=1" "+lane_slow=1 +qusgmii=1" "+lane_slow=0 +qusgmii=0"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "lane_core: run $run"
  # shellcheck disable=SC2086
  "$build/obj/Vtb_lane_core" $run > "$build/$name.log" 2>&1 || true
  grep -E "FAIL|PASS|flagged|resumed|negotiated|^port|checks" "$build/$name.log" | head -60
  if ! grep -q "lane_core: PASS" "$build/$name.log" || grep -q "FAIL" "$build/$name.log"; then
    status=1
  fi
done

for case in ${CASES-local_restart partner_restart partner_restart_down early_partner early_buffered}; do
  echo "lane_core: case $case"
  "$build/obj/Vtb_lane_core" +case="$case" > "$build/$case.log" 2>&1 || true
  grep -E "FAIL|PASS|restarts, |^port 0" "$build/$case.log" | head -40
  if ! grep -q "lane_core: $case PASS" "$build/$case.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "lane_core: all runs pass"
else
  echo "lane_core: failures, logs in $build"
fi
exit $status
