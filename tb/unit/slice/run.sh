#!/bin/bash
# Runs the slice testbench on four seeds, then once per planted fault, each of which must make
# it fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
out=${BUILD:-build}/unit_slice
mkdir -p "$out"

build() {
  local name=$1 slice=$2
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DCQE_FPGA --top-module tb_slice \
    -Mdir "$out/$name" -o tb_slice rtl/pkg/*.sv rtl/wrap/*.sv "$slice"/*.sv tb/unit/slice/tb_slice.sv \
    > "$out/$name.build.log" 2>&1
}

# a run passes only if the binary exits cleanly and prints PASS
run() {
  local name=$1 seed=$2
  timeout 600 "$out/$name/tb_slice" +verilator+seed+$seed +seed=$seed > "$out/$name.seed$seed.log" 2>&1 \
    && grep -q '^PASS' "$out/$name.seed$seed.log"
}

build clean rtl/slice || { grep -m20 '%Error' "$out/clean.build.log"; exit 1; }

# random traffic on a few seeds, every run must finish without an error
for seed in 1 2 3 4; do
  run clean $seed || { tail -5 "$out/clean.seed$seed.log"; exit 1; }
done
echo "slice unit test: 4 seeds passed"

# planted faults: name, file, search, replacement, split at #
faults=(
  "stage_unregistered#cqe_slice_stage.sv#  always_ff @(posedge clk) begin
    if (read_idle) read_data <= '0;
    else           read_data <= corrected;#  always_comb begin
    if (read_idle) read_data = '0;
    else           read_data = corrected;"
  "fifo_flags_dropped#cqe_slice_fifo.sv#assign read_single = |bank_single;#assign read_single = 1'b0;"
  "fifo_count_never_drops#cqe_slice_fifo.sv#- (DEPTH_LOG2 + 1)'(read_valid && read_ready);#- (DEPTH_LOG2 + 1)'(1'b0);"
  "fifo_one_bank#cqe_slice_fifo.sv#read_data <= bank_data[fetched_bank];#read_data <= bank_data[0];"
  "final_count_lost#cqe_slice.sv#decided.event_count = accept ? in.unsignaled + 8'd1 : in.unsignaled;#decided.event_count = accept ? in.unsignaled + 8'd1 : '0;"
  "final_producer_old#cqe_slice.sv#decided.event_producer = producer_plus[advance];#decided.event_producer = in.producer_index;"
  "event_room_one_over#cqe_slice.sv#32'(event_count) + 32'(ops_in_flight) + 2 <= (1 << EVENT_DEPTH_LOG2)#32'(event_count) + 32'(ops_in_flight) + 1 <= (1 << EVENT_DEPTH_LOG2)"
  "stage_lanes_unmasked#cqe_slice_stage.sv#read_used <= read_enable ? read_lanes : '0;#read_used <= read_enable ? 8'hff : '0;"
  "event_double_kept#cqe_slice_fifo.sv#assign discard = DISCARD && move && fetched_double;#assign discard = 1'b0;"
  "deadline_double_ignored#cqe_slice_timer.sv#assign probe_hit = probe_valid && (probe_uncorrectable#assign probe_hit = probe_valid && (1'b0"
  "opening_double_kept#cqe_slice_order.sv#head_current && !head_uncorrectable && open#head_current && open"
)

status=0
for fault in "${faults[@]}"; do
  IFS='#' read -r -d '' name file search replace <<< "$fault"
  replace=${replace%$'\n'}
  copy="$out/$name.rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/slice/*.sv "$copy"
  SEARCH="$search" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{SEARCH}\E/$ENV{REPLACE}/' "$copy/$file"
  if cmp -s "rtl/slice/$file" "$copy/$file"; then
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
    echo "caught $name: $(grep -m1 -E 'ERROR|%Error|Fatal|time-out' "$out/$name.seed1.log" || echo 'no message')"
  fi
done

exit $status
