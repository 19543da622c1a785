#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build}/unit_trace
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_trace -Mdir "$build" -o tb_trace \
  rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv \
  rtl/wrap/cqe_secded_encode.sv rtl/wrap/cqe_mem_dual.sv rtl/wrap/cqe_sync.sv \
  rtl/wrap/cqe_count_send.sv rtl/wrap/cqe_count_receive.sv rtl/wrap/cqe_bus_sync.sv \
  rtl/trace/cqe_trace_capture.sv rtl/trace/cqe_trace_reader.sv rtl/trace/cqe_trace.sv \
  tb/unit/trace/tb_trace.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# the clean run must pass
"$build/tb_trace" > "$build/run.log" 2>&1 || true
tail -3 "$build/run.log"
grep -q "tb_trace: PASS" "$build/run.log" || { echo "trace: clean run failed"; exit 1; }

# one expected completion changed must fail exactly one check
"$build/tb_trace" +plant > "$build/plant.log" 2>&1 || true
tail -2 "$build/plant.log"
grep -q "tb_trace: FAIL, 1 errors" "$build/plant.log" \
  || { echo "trace: planted mismatch not caught exactly once"; exit 1; }

echo "trace: PASS"
