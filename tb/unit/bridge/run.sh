#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build}/unit_bridge
mkdir -p "$build"

sources=(rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv rtl/wrap/cqe_sync.sv rtl/wrap/cqe_reset_sync.sv
  rtl/wrap/cqe_secded_encode.sv rtl/wrap/cqe_mem_dual.sv rtl/wrap/cqe_count_send.sv
  rtl/wrap/cqe_count_receive.sv rtl/wrap/cqe_bus_sync.sv rtl/wrap/cqe_clock_gate.sv
  rtl/wrap/cqe_lutram.sv rtl/wrap/cqe_lutram_ecc.sv rtl/wrap/cqe_secded_decode.sv
  rtl/trace/cqe_trace_capture.sv rtl/trace/cqe_trace_reader.sv rtl/trace/cqe_trace.sv)

# build and run against one copy of the core files, print the verdict line
run() {
  local name=$1 core=$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module cqe_tb_bridge -Mdir "$build/$name" -o cqe_tb_bridge "${sources[@]}" \
    "$core"/cqe_bridge.sv "$core"/cqe_reg_crossing.sv "$core"/cqe_regs.sv \
    tb/unit/bridge/cqe_tb_bridge.sv > "$build/$name.build.log" 2>&1 \
    || { tail -30 "$build/$name.build.log"; return 1; }
  "$build/$name/cqe_tb_bridge" > "$build/$name.log" 2>&1 || true
  grep "cqe_tb_bridge: " "$build/$name.log" || echo "cqe_tb_bridge: no verdict"
}

verdict=$(run clean rtl/core) || true
echo "clean: $verdict"
[[ $verdict == "cqe_tb_bridge: PASS" ]] || { tail -20 "$build/clean.log"; exit 1; }

# Each planted copy brings back one fault and must fail: the read strobe issued before the
# flag of the previous transfer is seen, a read status that ignores refusals, a register
# doorbell that overwrites a pending consumer doorbell, and a configure ended by an event FIFO
# discard that leaves its queue enabled or is never ended.
plant() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  mkdir -p "$build/$name.rtl"
  cp rtl/core/cqe_bridge.sv rtl/core/cqe_reg_crossing.sv rtl/core/cqe_regs.sv "$build/$name.rtl/"
  sed -i "s/$pattern/$replacement/" "$build/$name.rtl/$file"
  if cmp -s "rtl/core/$file" "$build/$name.rtl/$file"; then
    echo "$name: plant did not apply"; return 1
  fi
  verdict=$(run "$name" "$build/$name.rtl") || true
  echo "$name: $verdict"
  [[ $verdict == "cqe_tb_bridge: FAIL"* ]]
}

plant overread cqe_bridge.sv '!read_strobe \&\& !read_strobed \&\& output_enable' '!read_strobe \&\& output_enable'
plant read_status cqe_bridge.sv '{REPLY_STATUS, command_tag, command_status}' "{REPLY_STATUS, command_tag, 8'd0}"
plant doorbell_overwrite cqe_regs.sv '(op_issue || held_valid) \&\& !op_pending' 'op_issue || (held_valid \&\& !op_pending)'
plant discard_enabled cqe_regs.sv 'SLICE_OP_CONFIGURE \&\& !configure_lost' 'SLICE_OP_CONFIGURE'
plant discard_ignored cqe_regs.sv 'configure_taken || configure_lost;' 'configure_taken;'

echo "bridge: PASS"
