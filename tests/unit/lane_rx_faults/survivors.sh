#!/usr/bin/env bash
# Apply each surviving mutant of the sign-off's draws to a copy of rtl/, module-wide, and run
# a unit bench on it: the receive fault bench in both formats (faults), the lane core-side
# bench in its four runs and four line cases (core), or one of the unit benches an_timer,
# lane_config and lane_reset (named so). A mutant is caught when any run fails.
# Usage: survivors.sh [NAME...]   (default: every mutant below); writes build/unit/survivors/
# Not part of CI. Each edit is checked to have changed its file, or the script stops.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/survivors
mkdir -p "$out"

# name % file % sed expression % what the sign-off's draw changed [% bench, faults when left out]
# The lane core bench did not catch link_timer_bit1 or config_gate_clock, which is why each
# names a bench of its own.
mutants=(
  "code_held_bit2%pcs_rx_port.sv%s/if (code_held != 5'd31) code_held <= code_held + 5'd1;/if (code_held != 5'd31) code_held <= (code_held + 5'd1) ^ 5'd4;/%bit 2 of the held copy code error count's increment inverted"
  "disparity_held_write%pcs_rx_port.sv%s/if (~write \& group\[ENTRY_DISPARITY_ERROR\])/if (1'b1 \& group[ENTRY_DISPARITY_ERROR])/%'~write' stuck at 1 in the held copy disparity error count"
  "misaligned_stuck0%pcs_lane_rx.sv%s/\& ~slot_groups\[13 \* s + 12\])/\& 1'b0)/%'~slot_groups[13 * s + 12]' stuck at 0 in slot_misaligned"
  "misaligned_inverted%pcs_lane_rx.sv%s/\& ~slot_groups\[13 \* s + 12\])/\& slot_groups[13 * s + 12])/%'~slot_groups[13 * s + 12]' inverted in slot_misaligned"
  "disparity_known_inverted%pcs_rx_decode.sv%s/end else if (table_comma | one_column) begin/end else if (~(table_comma | one_column)) begin/%the seeding condition of disparity_known inverted"
  "comma_age_stuck0%pcs_rx_align.sv%s/end else if (comma_age\[p\] == 2'd3) begin/end else if (1'b0) begin/%'comma_age[p] == 2'd3' stuck at 0 in the comma count"
  "comma_count12_inverted%pcs_rx_align.sv%s/comma_count\[p\] <= comma_count\[p\] | {comma_count\[p\]\[0\], 1'b1};/comma_count[p] <= comma_count[p] | {comma_count[p][0] ^ (p == 12), 1'b1};/%position 12's comma count bit 0 inverted in its update"
  "stamp_shift_stuck1%pcs_rx_read.sv%s/end else if (frame_entry \&\& entry\[ENTRY_STAMP_BYTE\]) begin/end else if (1'b1) begin/%the stamp shift condition stuck at 1"
  "stamp_take_not_empty%pcs_rx_stamp.sv%s/assign take = pop \&\& !empty;/assign take = pop \&\& 1'b1;/%'!empty' stuck at 1 in the stamp queue's take"
  "link_timer_bit1%pcs_an.sv%171s/timer_next = link_timer;/timer_next = link_timer ^ 18'd2;/%bit 1 of the link timer's reload on entry to COMPLETE_ACKNOWLEDGE or IDLE_DETECT inverted%an_timer"
  "config_gate_clock%pcs_lane_csr.sv%136s/\.clk(clk),/.clk(~clk),/%the configuration gate's clock inverted%lane_config"
  "stat_event_no_reset%pcs_lane.sv%/Merge and register the counter events/,/^  end/ { s/ or negedge core_rst_n//; s/stat_event <= 128'd0;/stat_event <= rx_stat_event | tx_stat_event;/ }%stat_event without its reset%lane_reset"
)

want=("$@")
status=0
for entry in "${mutants[@]}"; do
  IFS='%' read -r name file expr what bench <<<"$entry"
  bench=${bench:-faults}
  if [ ${#want[@]} -gt 0 ] && [[ ! " ${want[*]} " == *" $name "* ]]; then continue; fi
  dir=$out/$name
  rm -rf "$dir"; mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  sed -i -e "$expr" "$dir/rtl/$file"
  if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
    echo "survivors: $name: ERROR, the edit did not apply to rtl/$file"; status=1; continue
  fi
  diff "$root/rtl/$file" "$dir/rtl/$file" > "$dir/edit.diff"
  if [ "$bench" = core ]; then
    mkdir -p "$dir/tree/tests/unit"
    cp -r "$dir/rtl" "$dir/tree/rtl"
    cp -r "$root/tests/unit/lane_core" "$dir/tree/tests/unit/lane_core"
    BUILD_DIR="$dir/bench" JOBS=${JOBS:-4} sh "$dir/tree/tests/unit/lane_core/run.sh" > "$dir/run.log" 2>&1
    rc=$?
    if ! grep -q "lane_core: run" "$dir/run.log"; then
      echo "survivors: $name: ERROR, the bench did not build or run (see $dir/run.log)"; status=1; continue
    fi
    failed=$(grep -E "FAIL" "$dir/run.log" | head -3 | tr '\n' ' ')
  elif [ "$bench" != faults ]; then
    make -C "$root/tests/unit/$bench" run RTL_DIR="$dir/rtl" BUILD="$dir/bench" JOBS=${JOBS:-4} > "$dir/run.log" 2>&1
    rc=$?
    if ! grep -q "$bench: running" "$dir/run.log"; then
      echo "survivors: $name: ERROR, the bench did not build or run (see $dir/run.log)"; status=1; continue
    fi
    failed="$bench ($(grep -c "$bench: FAIL" "$dir/run.log") failed checks shown)"
  else
    make -C "$root/tests/unit/lane_rx_faults" run RTL_DIR="$dir/rtl" BUILD="$dir/bench" JOBS=${JOBS:-4} > "$dir/run.log" 2>&1
    rc=$?
    if ! grep -q "lane_rx_faults: running" "$dir/run.log"; then
      echo "survivors: $name: ERROR, the bench did not build or run (see $dir/run.log)"; status=1; continue
    fi
    failed=$(cd "$dir/bench" && for log in *.log; do [ "$log" = build.log ] && continue; grep -q "lane_rx_faults: .* PASS" "$log" || echo "${log%.log}"; done | tr '\n' ' ')
  fi
  if [ $rc -ne 0 ] && [ -n "$failed" ]; then
    echo "survivors: $name: caught ($what) by: $failed"
  elif [ $rc -eq 0 ]; then
    echo "survivors: $name: NOT caught ($what)"
  else
    echo "survivors: $name: ERROR, the run failed with no failing case (see $dir/run.log)"; status=1
  fi
done
exit $status
