#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build}/unit_trace
mkdir -p "$build"

# one build of the testbench: name, defines, folder of the trace sources
compile() {
  local name=$1 defines=$2 source=$3
  rm -rf "$build/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 $defines \
    --top-module tb_trace -Mdir "$build/$name" -o tb_trace \
    rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv \
    rtl/wrap/cqe_secded_encode.sv rtl/wrap/cqe_mem_dual.sv rtl/wrap/cqe_sync.sv \
    rtl/wrap/cqe_count_send.sv rtl/wrap/cqe_count_receive.sv rtl/wrap/cqe_bus_sync.sv \
    rtl/wrap/cqe_clock_gate.sv \
    "$source"/cqe_trace_capture.sv "$source"/cqe_trace_reader.sv "$source"/cqe_trace.sv \
    tb/unit/trace/tb_trace.sv > "$build/$name.build.log" 2>&1 \
    || { tail -30 "$build/$name.build.log"; exit 1; }
}

# the flop-enable form (CQE_FPGA) and the latch gate of the ASIC form
compile fpga -DCQE_FPGA rtl/trace
compile asic "" rtl/trace

# both clean runs must pass
for form in fpga asic; do
  "$build/$form/tb_trace" +gate_dump="$build/$form.gate.txt" > "$build/$form.log" 2>&1 || true
  tail -3 "$build/$form.log"
  grep -q "tb_trace: PASS" "$build/$form.log" || { echo "trace: clean run of the $form form failed"; exit 1; }
done

# the gated registers must hold the same contents in every cycle in both forms
test -s "$build/fpga.gate.txt" || { echo "trace: no dump of the gated registers"; exit 1; }
cmp "$build/fpga.gate.txt" "$build/asic.gate.txt" \
  || { echo "trace: gated registers differ between the fpga and asic forms"; exit 1; }
echo "trace: gated registers equal in both forms, $(wc -l < "$build/fpga.gate.txt") changes"

# one expected completion changed must fail exactly one check
"$build/fpga/tb_trace" +plant > "$build/plant.log" 2>&1 || true
tail -2 "$build/plant.log"
grep -q "tb_trace: FAIL, 1 errors" "$build/plant.log" \
  || { echo "trace: planted mismatch not caught exactly once"; exit 1; }

# disturbed copies of the capture unit: name, search, replacement, split at #
disturbed=(
  "gate_too_narrow#.enable       (run || control_write),#.enable       (run),"
  "gate_always_open#.enable       (run || control_write),#.enable       (1'b1),"
  "load_without_enable#      offered_fields <= source_fields;#      offered_fields <= source_fields;
    end
    begin"
)

for fault in "${disturbed[@]}"; do
  IFS='#' read -r -d '' name search replace <<< "$fault" || true
  replace=${replace%$'\n'}
  copy="$build/$name.rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/trace/*.sv "$copy"
  SEARCH="$search" REPLACE="$replace" perl -0pi -e 's/\Q$ENV{SEARCH}\E/$ENV{REPLACE}/' "$copy/cqe_trace_capture.sv"
  cmp -s rtl/trace/cqe_trace_capture.sv "$copy/cqe_trace_capture.sv" \
    && { echo "trace: $name not planted, the line is gone"; exit 1; }

  caught=""
  for form in fpga asic; do
    defines=""
    [ $form = fpga ] && defines=-DCQE_FPGA
    compile "$name.$form" "$defines" "$copy"
    "$build/$name.$form/tb_trace" +gate_dump="$build/$name.$form.gate.txt" > "$build/$name.$form.log" 2>&1 || true
    grep -q "tb_trace: PASS" "$build/$name.$form.log" \
      || caught="$caught $form: $(grep -m1 'error:\|FAIL' "$build/$name.$form.log" || echo 'no message');"
  done
  cmp -s "$build/$name.fpga.gate.txt" "$build/$name.asic.gate.txt" \
    || caught="$caught the forms differ;"
  [ -n "$caught" ] || { echo "trace: $name not caught"; exit 1; }
  echo "trace: caught $name:$caught"
done

echo "trace: PASS"
