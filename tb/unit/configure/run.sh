#!/bin/bash
# Runs the configure meeting an event request held in the event unit, with the writer running
# (the request is decided before the configure) and stopped (the request waits in the event
# unit, the configure request behind it, and the register write is answered only after both
# once the writer resumes). Both must print PASS.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/unit_configure
mkdir -p "$out"

command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; }

rm -rf "$out/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DCQE_FPGA --top-module tb_configure_hold \
  -Mdir "$out/obj" -o tb rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv rtl/wrap/*.sv \
  rtl/core/cqe_core.sv rtl/core/cqe_regs.sv rtl/core/cqe_event_unit.sv rtl/core/cqe_dispatch.sv \
  rtl/slice/*.sv rtl/consumer/*.sv tb/unit/configure/tb_configure_hold.sv > "$out/build.log" 2>&1 \
  || { grep -m20 '%Error' "$out/build.log"; echo "FAIL build"; exit 1; }

status=0
for case in writer_running writer_stopped; do
  timeout 300 "$out/obj/tb" "+$case" > "$out/$case.log" 2>&1
  if grep -q '^PASS' "$out/$case.log"; then
    echo "PASS $case"
  else
    echo "FAIL $case: $(grep -m1 -E 'ERROR|Fatal' "$out/$case.log" || echo 'no PASS line')"
    status=1
  fi
done

exit $status
