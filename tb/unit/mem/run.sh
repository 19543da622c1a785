#!/bin/bash
# Runs the memory unit testbench in each configuration, then once per planted fault,
# each of which must make it fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MEM_UNIT_DIR:-$root/build/mem/unit}
mkdir -p "$out"

command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; }

build() {
  local name=$1 rtl=$2
  shift 2
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_cqe_memory -Mdir "$out/$name" "$@" \
    "$root"/tb/prims/{BB,OFS1P3DX,ODDRX1F}.sv "$root/rtl/pkg/cqe_secded_pkg.sv" "$root/rtl/pkg/cqe_pkg.sv" "$root"/rtl/wrap/*.sv \
    "$rtl"/*.sv "$root/tb/unit/mem/tb_cqe_memory.sv" > "$out/$name.build.log" 2>&1
}

# a run passes only if the binary exits cleanly and prints PASS
run() {
  local name=$1
  if timeout 600 "$out/$name/Vtb_cqe_memory" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    return 0
  fi
  return 1
}

SMALL=(-GCOUNT_W=6 -GBUFFERS=8 -GRARE_CQ=1 -GFLUSHES=4000)
RESET=(-GENGINE_RESET=1 -GFLUSHES=3000)
MEMORY=(-GMEMORY_RESET=1 -GFLUSHES=3000)
AGED=(-GAGED_EVENT=1 -GFLUSHES=0)
# reads asked for sixteen times over with the engine clock at 12.5 MHz, so the read beats outrun
# the drain of the read-data FIFO and only the read room flag keeps it from overflowing
STORM=(-GAGED_EVENT=1 -GFLUSHES=0 -GENGINE_HALF_PERIOD=40000 -GREAD_COPIES=16)
directed() { args=(-GDIRECTED=\"$1\" -GFLUSHES="$2"); }

arguments() {
  case $1 in
    small) args=("${SMALL[@]}") ;;
    reset) args=("${RESET[@]}") ;;
    memory) args=("${MEMORY[@]}") ;;
    aged)  args=("${AGED[@]}") ;;
    storm) args=("${STORM[@]}") ;;
    fpga)  args=(-DCQE_FPGA) ;;
    read_after_grant|line_after_event|replay_title_skipped|throughput) directed "$1" 0 ;;
    reads_pass_pushed_writes) directed "$1" 800 ;;
    reset_unpushed) directed "$1" 2400 ;;
    *)     args=() ;;
  esac
}

status=0

# configurations
configs=${MEM_UNIT_CONFIGS:-full small reset memory aged storm fpga read_after_grant line_after_event
  replay_title_skipped reset_unpushed reads_pass_pushed_writes throughput}
for config in $configs; do
  arguments "$config"
  if ! build "$config" "$root/rtl/mem" "${args[@]}"; then
    echo "FAIL $config: build, see $out/$config.build.log"
    status=1
    continue
  fi
  if run "$config"; then
    echo "PASS $config: $(grep '^flushes' "$out/$config.log")"
    grep -E '^reads |^aged|^engine reset:|^memory reset:' "$out/$config.log" || true
    grep -E "^$config:" "$out/$config.log" || true
  else
    echo "FAIL $config: see $out/$config.log"
    grep -m5 -E 'ERROR|Fatal|FAIL' "$out/$config.log" || true
    grep -E "^$config:" "$out/$config.log" || true
    status=1
  fi
done

# planted faults: name, file, search, replacement and configuration, split at #
faults=(
  "no_hold#cqe_sdram_controller.sv#(current_burst || !current_hold)#(current_burst || 1'b1)#full"
  "no_event_gate#cqe_mem_writer.sv#&& !event_waits;#;#full"
  "half_range_gate#cqe_mem_writer.sv#event_lead != '0 && event_lead <= event_window#16'(16'd0 - event_lead) >= 16'h8000#aged"
  "early_release#cqe_mem_writer.sv#chip_done == 2'b11#1'b1#full"
  "swapped_tail#cqe_mem_writer.sv#? stage_record.flow_hash : stage_record.checksum#? stage_record.checksum : stage_record.flow_hash#full"
  "short_ras#cqe_sdram_controller.sv#T_RAS            = 6#T_RAS            = 4#full"
  "read_mask#cqe_sdram_controller.sv#pin_dqm <= 4'b0000;#pin_dqm <= 4'b0011;#full"
  "naive_window#cqe_sdram_controller.sv#predecessor_any && predecessor_lead <= snapshot_lead;#predecessor_any && !predecessor_lead[COUNT_W-1];#small"
  "stale_stream#cqe_memory.sv#.stream_rst_n     (stream_rst_n),#.stream_rst_n     (rst_mem_n),#reset"
  "no_replay#cqe_mem_writer.sv#replay_wanted <= 1'b1;#replay_wanted <= 1'b0;#memory"
  "replay_issued#cqe_mem_writer.sv#assign walk_skip  = walk_lag != '0 && !walk_lag[WRITE_COUNT_W-1];#assign walk_skip  = 1'b0;#memory"
  "two_slice_reads#cqe_mem_writer.sv#        stage_read[next_entry.slice]   <= 1'b1;#        stage_read                     <= 4'hf;#full"
  "no_drain#cqe_memory.sv#else             controller_reset <= !drain[DRAIN_CYCLES-2];#else             controller_reset <= !rst_mem_n;#memory"
  "counts_with_memory#cqe_memory_chip.sv#.count_rst_n     (count_rst_n),#.count_rst_n     (stream_rst_n),#memory"
  "stage_early#cqe_mem_writer.sv#assign landing = landing_pipe[3];#assign landing = landing_pipe[2];#full"
  "event_whole_line#cqe_mem_writer.sv#next_descriptor.single                  = next_entry.is_event;#next_descriptor.single                  = 1'b0;#full"
  "room_margin_lost#cqe_memory.sv#localparam int READ_MARGIN = 7;#localparam int READ_MARGIN = -64;#storm"
  "reads_never_close#cqe_mem_writer.sv#if (!memory_up || !memory_initialized) begin#if (!memory_initialized && !reads_open) begin#memory"
  "take_in_reset#cqe_memory_chip.sv#assign request_rst_n = memory_rst_n & stream_rst_n;#assign request_rst_n = stream_rst_n;#memory"
)

[ "${MEM_UNIT_FAULTS:-1}" = 0 ] && exit $status

for fault in "${faults[@]}"; do
  IFS='#' read -r name file search replace config <<< "$fault"
  copy="$out/$name.rtl"
  rm -rf "$copy"
  cp -r "$root/rtl/mem" "$copy"
  SEARCH="$search" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{SEARCH}\E/$ENV{REPLACE}/' "$copy/$file"
  if cmp -s "$root/rtl/mem/$file" "$copy/$file"; then
    echo "FAIL $name: fault not planted, the line is gone"
    status=1
    continue
  fi
  arguments "$config"
  if ! build "$name" "$copy" "${args[@]}"; then
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    continue
  fi
  if run "$name"; then
    echo "FAIL $name: the planted fault was not caught"
    status=1
  else
    echo "caught $name: $(grep -m1 -E 'ERROR|Fatal|time-out|%Error' "$out/$name.log" || echo 'no message')"
  fi
done

exit $status
