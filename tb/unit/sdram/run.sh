#!/bin/bash
# Runs the SDRAM controller testbench on rtl/mem, then once per planted fault in a copy,
# each of which must make it fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SDRAM_UNIT_DIR:-$root/build/sdramctl/unit}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; }

build() {
  local name=$1 rtl=$2
  shift 2
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sdram_controller -Mdir "$out/$name" "$@" \
    "$root/rtl/pkg/cqe_secded_pkg.sv" "$root/rtl/pkg/cqe_pkg.sv" "$root"/rtl/wrap/*.sv \
    "$rtl"/cqe_memory_chip.sv "$rtl"/cqe_beat_prefetch.sv "$rtl"/cqe_sdram_controller.sv \
    "$rtl"/cqe_sdram_timer.sv "$rtl"/cqe_sdram_io.sv \
    "$root/tb/sdram/cqe_tb_sdram_pkg.sv" "$root/tb/sdram/cqe_tb_sdram.sv" \
    "$root/tb/unit/sdram/tb_sdram_controller.sv" > "$out/$name.build.log" 2>&1
}

# the beat fifo alone, on the inferred memory or, with CQE_FPGA, on the block RAM model
build_fifo() {
  local name=$1 wrap=$2 mode=$3
  local cells=()
  [ "$mode" = fpga ] && cells=(-DCQE_FPGA -DCQE_PRIMITIVE_MODELS "$root/tb/prims/DP16KD.sv")
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_beat_fifo -Mdir "$out/$name" "${cells[@]}" "$root/rtl/pkg/cqe_secded_pkg.sv" \
    "$wrap"/cqe_async_fifo.sv "$wrap"/cqe_mem_dual.sv "$wrap"/cqe_sync.sv "$wrap"/cqe_reset_sync.sv \
    "$wrap"/cqe_count_send.sv "$wrap"/cqe_count_receive.sv "$wrap"/cqe_secded_encode.sv \
    "$wrap"/cqe_secded_decode.sv "$root/tb/unit/sdram/tb_beat_fifo.sv" > "$out/$name.build.log" 2>&1
}

# a run passes only if the binary exits cleanly and prints PASS
run() {
  local name=$1 top=${2:-tb_sdram_controller}
  timeout 900 "$out/$name/V$top" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"
}

status=0

for config in "seed1:-GSEED=1" "seed2:-GSEED=2"; do
  name=${config%%:*}
  if ! build "$name" "$root/rtl/mem" "${config#*:}"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    continue
  fi
  if run "$name"; then
    echo "PASS $name"
    grep -E '^(stream|requests|refresh)' "$out/$name.log" | sed 's/^/  /'
  else
    echo "FAIL $name: see $out/$name.log"
    grep -m5 -E 'ERROR|FAIL' "$out/$name.log" | sed 's/^/  /'
    status=1
  fi
done

# read data at each end of the delay range of the SDRAM budget, on the seed 1 build
for read_end in early late; do
  name=seed1_$read_end
  if timeout 900 "$out/seed1/Vtb_sdram_controller" +sdram_read_end=$read_end > "$out/$name.log" 2>&1 \
    && grep -q '^PASS' "$out/$name.log"; then
    echo "PASS $name ($(grep -m1 'read data' "$out/$name.log"))"
  else
    echo "FAIL $name: see $out/$name.log"
    grep -m5 -E 'ERROR|FAIL' "$out/$name.log" | sed 's/^/  /'
    status=1
  fi
done

for mode in plain fpga; do
  name=fifo_$mode
  if ! build_fifo "$name" "$root/rtl/wrap" "$mode"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
  elif run "$name" tb_beat_fifo; then
    echo "PASS $name"
    grep -E '^fifo' "$out/$name.log" | sed 's/^/  /'
  else
    echo "FAIL $name: see $out/$name.log"
    grep -m5 -E 'ERROR|FAIL' "$out/$name.log" | sed 's/^/  /'
    status=1
  fi
done

# planted faults: name, file, search, replacement, split at #
faults=(
  "turnaround#cqe_sdram_controller.sv#localparam int READ_TO_WRITE = 8 + CAS_LATENCY + 1;#localparam int READ_TO_WRITE = 8;"
  "write_recovery#cqe_sdram_controller.sv#localparam int WRITE_TO_PRE = 8 + T_WR;#localparam int WRITE_TO_PRE = 8;"
  "half_ignored#cqe_sdram_controller.sv#current.single ? current.half : current_burst#current_burst"
  "mask_of_burst#cqe_sdram_controller.sv#column_beats <= current_column ? current.tag[3:2] : current.tag[1:0];#column_beats <= current.tag[1:0];"
  "capture_late#cqe_sdram_controller.sv#localparam int READ_DELAY   = 2 + CAPTURE_DELAY;#localparam int READ_DELAY   = 3 + CAPTURE_DELAY;"
  "refresh_late#cqe_sdram_controller.sv#refresh_count <= REFRESH_W'(REFRESH_INTERVAL - 1);#refresh_count <= REFRESH_W'(REFRESH_INTERVAL + 63);"
  "room_ignored#cqe_sdram_controller.sv#current_age[3] && read_ready && read_room;#current_age[3] && read_ready;"
  "single_twice#cqe_sdram_controller.sv#assign current_last   = current.single || current_burst;#assign current_last   = current_burst;"
  "short_timers#cqe_sdram_controller.sv#localparam int SLOT_LEAD    = 3;#localparam int SLOT_LEAD    = 4;"
  "no_correction#cqe_beat_prefetch.sv#^ (parity_error[word] && located_high#^ (1'b0 && located_high"
)

# make unit skips the planted faults of every unit with MEM_UNIT_FAULTS=0
[ "${SDRAM_UNIT_FAULTS:-${MEM_UNIT_FAULTS:-1}}" = 0 ] && exit $status

for fault in "${faults[@]}"; do
  IFS='#' read -r name file search replace <<< "$fault"
  copy="$out/$name.rtl"
  rm -rf "$copy"
  cp -r "$root/rtl/mem" "$copy"
  SEARCH="$search" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{SEARCH}\E/$ENV{REPLACE}/g' "$copy/$file"
  if cmp -s "$root/rtl/mem/$file" "$copy/$file"; then
    echo "FAIL $name: fault not planted, the line is gone"
    status=1
    continue
  fi
  if ! build "$name" "$copy" -GSEED=1 -GRANDOM_OPS=1500; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    continue
  fi
  if run "$name"; then
    echo "FAIL $name: the planted fault was not caught"
    status=1
  else
    echo "caught $name: $(grep -m1 -E 'ERROR|VIOLATION|FAIL' "$out/$name.log" | cut -c1-150 || echo 'no message')"
  fi
done

# planted faults in a copy of rtl/wrap for the beat fifo: name, mode, file, search, replacement
wrap_faults=(
  "counted_at_fetch#plain#cqe_mem_dual.sv#read_valid <= OUTPUT_REGISTER ? read_output_enable : read_enable;#read_valid <= read_enable;"
  "head_overwritten#plain#cqe_async_fifo.sv#assign advance = stage_valid && (!output_valid || read_ready);#assign advance = stage_valid;"
  "compare_before_fetch#plain#cqe_async_fifo.sv#waiting <= fetch ? ahead_after : ahead_now;#waiting <= ahead_now;"
  "no_output_register#fpga#cqe_mem_dual.sv#.REGMODE_B    (\"OUTREG\"),#.REGMODE_B    (\"NOREG\"),"
)

for fault in "${wrap_faults[@]}"; do
  IFS='#' read -r name mode file search replace <<< "$fault"
  copy="$out/$name.wrap"
  rm -rf "$copy"
  cp -r "$root/rtl/wrap" "$copy"
  SEARCH="$search" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{SEARCH}\E/$ENV{REPLACE}/g' "$copy/$file"
  if cmp -s "$root/rtl/wrap/$file" "$copy/$file"; then
    echo "FAIL $name: fault not planted, the line is gone"
    status=1
    continue
  fi
  if ! build_fifo "$name" "$copy" "$mode"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    continue
  fi
  if run "$name" tb_beat_fifo; then
    echo "FAIL $name: the planted fault was not caught"
    status=1
  else
    echo "caught $name: $(grep -m1 -E 'ERROR|FAIL' "$out/$name.log" | cut -c1-150 || echo 'no message')"
  fi
done

exit $status
