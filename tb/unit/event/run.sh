#!/bin/bash
# Runs the event unit and dispatch testbench, then once per planted fault, each of
# which must make it fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${EVENT_UNIT_DIR:-$root/build/model/event_unit}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; }

build() {
  local name=$1 core=$2
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_event_unit -Mdir "$out/$name" \
    "$root/rtl/pkg/cqe_secded_pkg.sv" "$root/rtl/pkg/cqe_pkg.sv" "$root"/rtl/wrap/*.sv \
    "$core/cqe_event_unit.sv" "$core/cqe_dispatch.sv" \
    "$root/tb/unit/event/tb_event_unit.sv" > "$out/$name.build.log" 2>&1
}

# a run passes only if the binary exits cleanly and prints PASS
run() {
  local name=$1
  timeout 600 "$out/$name/Vtb_event_unit" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"
}

status=0

if build clean "$root/rtl/core" && run clean; then
  echo "PASS clean: $(grep '^events written' "$out/clean.log")"
else
  echo "FAIL clean: see $out/clean.log and $out/clean.build.log"
  status=1
fi

# planted faults: name, file, search, replacement, split at #
faults=(
  "no_older_bypass#cqe_event_unit.sv#else if (older_valid && older_cq == stage2_cq)#else if (1'b0)"
  "pending_kept#cqe_event_unit.sv#next_state.pending = 1'b0;#next_state.pending = 1'b1;"
  "full_off_by_one#cqe_event_unit.sv#assign eq_full = eq_used >= eq_entries;#assign eq_full = eq_used > eq_entries;"
  "owner_bit#cqe_event_unit.sv#post_write.owner = !stage3_producer[stage3_shape.log2_size + 4'd2];#post_write.owner = !stage3_producer[stage3_shape.log2_size + 4'd1];"
  "repeat_arm_lost#cqe_event_unit.sv#next_state.armed = stage2_again;#next_state.armed = 1'b0;"
  "arm_into_dead_row#cqe_event_unit.sv#          row_live[table_row] <= 1'b1;#          row_live[table_row] <= row_live[table_row];"
  "arm_beside_take#cqe_event_unit.sv#work_waiting <= row_waiting | arrival_lane;#work_waiting <= row_waiting;"
  "no_producer_forward#cqe_event_unit.sv#post && stage3_eq == stage2_eq ?#1'b0 ?"
  "table_flags_dropped#cqe_event_unit.sv#single_flags <= {table_single, arm_single & ~arm_collision};#single_flags <= {3'b000, arm_single & ~arm_collision};"
  "wrong_slice#cqe_dispatch.sv#main_record.cq[9:8] == 2'(slice)#main_record.cq[8:7] == 2'(slice)"
  "skid_overwritten#cqe_event_unit.sv#if (!skid_valid[slice])#if (1'b1)"
  "skid_kept_in_reset#cqe_event_unit.sv#skid_valid[slice] <= 1'b0;#skid_valid[slice] <= skid_valid[slice];"
  "probe_misses_fifo#cqe_event_unit.sv#if (3'(i) < arm_count && arm_queue[i] == probe_cq)#if (1'b0)"
  "generation_kept#cqe_event_unit.sv#next_state.generation = state.generation + GENERATION_W'(1);#next_state.generation = state.generation;"
  "discard_not_counted#cqe_event_unit.sv#command_dropped = next_state.pending ? next_state.count : '0;#command_dropped = '0;"
  "configure_keeps_eq#cqe_event_unit.sv#next_state.eq = stage2_request.eq;#next_state.eq = state.eq;"
  "ready_kept_in_reset#cqe_event_unit.sv#event_ready[slice] <= 1'b0;#event_ready[slice] <= event_ready[slice];"
)

for fault in "${faults[@]}"; do
  IFS='#' read -r name file search replace <<< "$fault"
  copy="$out/$name.rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root/rtl/core/cqe_event_unit.sv" "$root/rtl/core/cqe_dispatch.sv" "$copy"
  SEARCH="$search" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{SEARCH}\E/$ENV{REPLACE}/' "$copy/$file"
  if cmp -s "$root/rtl/core/$file" "$copy/$file"; then
    echo "FAIL $name: fault not planted, the line is gone"
    status=1
    continue
  fi
  if ! build "$name" "$copy"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    continue
  fi
  if run "$name"; then
    echo "FAIL $name: the planted fault was not caught"
    status=1
  else
    echo "caught $name: $(grep -m1 -E 'ERROR|Fatal|time-out' "$out/$name.log" || echo 'no message')"
  fi
done

exit $status
