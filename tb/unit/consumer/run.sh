#!/bin/bash
# Runs the consumer testbench on two seeds, then once per planted fault, each of which
# must make it fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CONSUMER_UNIT_DIR:-$root/build/consumer/unit}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; }

# without CQE_FPGA the clock gate is the latch of the ASIC form; a third argument of
# -DCQE_FPGA builds the flop-enable form
build() {
  local name=$1 source=$2 defines=${3:-}
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $defines \
    --top-module tb_consumer -Mdir "$out/$name" \
    "$root/rtl/pkg/cqe_secded_pkg.sv" "$root/rtl/pkg/cqe_pkg.sv" "$root"/rtl/wrap/*.sv \
    "$source"/cqe_consumer*.sv "$root/tb/unit/consumer/tb_consumer.sv" > "$out/$name.build.log" 2>&1
}

# a run passes only if the binary exits cleanly and prints PASS
run() {
  local name=$1 seed=$2
  timeout 900 "$out/$name/Vtb_consumer" +seed="$seed" +gate_dump="$out/$name.$seed.gate.txt" \
    > "$out/$name.$seed.log" 2>&1 \
    && grep -q '^PASS' "$out/$name.$seed.log"
}

status=0

if build clean "$root/rtl/consumer"; then
  for seed in 1 2; do
    if run clean "$seed"; then
      echo "PASS clean seed $seed: $(grep '^traffic' "$out/clean.$seed.log")"
    else
      echo "FAIL clean seed $seed: see $out/clean.$seed.log"
      status=1
    fi
  done
else
  echo "FAIL clean: build, see $out/clean.build.log"
  status=1
fi

# the beat register behind the clock gate holds the same contents in both gate forms
if build fpga "$root/rtl/consumer" -DCQE_FPGA && run fpga 1 && test -s "$out/clean.1.gate.txt" \
  && cmp -s "$out/clean.1.gate.txt" "$out/fpga.1.gate.txt"; then
  echo "PASS fpga form seed 1: beat register equal to the asic form in $(wc -l < "$out/fpga.1.gate.txt") changes"
else
  echo "FAIL fpga form seed 1: failed, or the beat register differs from the asic form, see $out/fpga.1.log"
  status=1
fi

# a gated register written without its enable loads in every cycle in the fpga form
copy="$out/beat_without_enable.rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp "$root"/rtl/consumer/cqe_consumer*.sv "$copy"
perl -0pi -e 's/    if \(beat_enable\)\n//' "$copy/cqe_consumer.sv"
if cmp -s "$root/rtl/consumer/cqe_consumer.sv" "$copy/cqe_consumer.sv"; then
  echo "FAIL beat_without_enable: fault not planted, the line is gone"
  status=1
elif ! build beat_without_enable "$copy" -DCQE_FPGA; then
  echo "FAIL beat_without_enable: build, see $out/beat_without_enable.build.log"
  status=1
elif run beat_without_enable 1; then
  echo "FAIL beat_without_enable: the planted fault was not caught"
  status=1
else
  echo "caught beat_without_enable: $(grep -m1 -E 'ERROR|%Error|Fatal|time-out' "$out/beat_without_enable.1.log" || echo 'no message')"
fi

# planted faults: name, file, search, replacement, split at #
faults=(
  "crc_polynomial#cqe_consumer_check.sv#32'hEDB88320#32'hEDB88321"
  "owner_position#cqe_consumer_check.sv#assign owner_expected = !position_wide#assign owner_expected = position_wide"
  "no_repeat_after_restart#cqe_consumer.sv#tag_state[tag]    <= TAG_ISSUE;#tag_state[tag]    <= TAG_WAIT;"
  "poll_owner#cqe_consumer_poll.sv#&& beat_data[127] == slot_owner[beat_slot]#"
  "read_ahead#cqe_consumer.sv#assign issue_lines = issue_producer - issue_position.consumer_index;#assign issue_lines = issue_producer - issue_position.consumer_index + 13'd1;"
  "doorbell_index#cqe_consumer_check.sv#cq_doorbell.consumer_index <= head_end;#cq_doorbell.consumer_index <= head_end - 13'd1;"
  "beat_gate_narrow#cqe_consumer.sv#.enable       (read_data_valid),#.enable       (read_data_valid && !read_data_beat[0]),"
  "queue_read_starved#cqe_consumer.sv#assign queue_collision = config_write#assign queue_collision = 1'b1 || config_write"
  "no_wake#cqe_consumer.sv#.wake_valid        (cq_doorbell_valid && cq_doorbell_ready && cq_doorbell.arm),#.wake_valid        (1'b0),"
  "poison_ignored#cqe_consumer_check.sv#poisoned <= beat_data[63];#poisoned <= 1'b0;"
  "poison_gap#cqe_consumer_check.sv#expected <= expected + 16'(trailer.count);#expected <= expected;"
)

for fault in "${faults[@]}"; do
  IFS='#' read -r name file search replace <<< "$fault"
  copy="$out/$name.rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root"/rtl/consumer/cqe_consumer*.sv "$copy"
  SEARCH="$search" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{SEARCH}\E/$ENV{REPLACE}/' "$copy/$file"
  if cmp -s "$root/rtl/consumer/$file" "$copy/$file"; then
    echo "FAIL $name: fault not planted, the line is gone"
    status=1
    continue
  fi
  if ! build "$name" "$copy"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    continue
  fi
  if run "$name" 1; then
    echo "FAIL $name: the planted fault was not caught"
    status=1
  else
    echo "caught $name: $(grep -m1 -E 'ERROR|%Error|Fatal|time-out' "$out/$name.1.log" || echo 'no message')"
  fi
done

exit $status
