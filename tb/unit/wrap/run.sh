#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/unit_wrap
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -DCQE_FPGA -Mdir "$out/obj" --top-module tb_wrap \
  rtl/pkg/cqe_secded_pkg.sv rtl/wrap/*.sv tb/unit/wrap/tb_wrap.sv > "$out/build.log" 2>&1 \
  || { grep -m20 '%Error' "$out/build.log"; exit 1; }
"$out/obj/Vtb_wrap" > "$out/run.log" 2>&1 || true
grep "passed" "$out/run.log"
grep -q "^1 passed, 0 failed" "$out/run.log"

# two planted faults the testbench must catch: the registered empty flag of the flop fifo
# taken without this cycle's fetch, and the split Gray count with the top group's parity lost
rm -rf "$out/late_flag" "$out/lost_parity"
mkdir -p "$out/late_flag" "$out/lost_parity"
sed 's/waiting <= fetch ? ahead_after : ahead_now;/waiting <= ahead_now;/' \
  rtl/wrap/cqe_async_fifo.sv > "$out/late_flag/cqe_async_fifo.sv"
sed 's/assign count\[bit_index\] = ^group_parity\[GROUP:0\];/assign count[bit_index] = ^group_parity[GROUP:1];/' \
  rtl/wrap/cqe_count_receive.sv > "$out/lost_parity/cqe_count_receive.sv"
for fault in late_flag:cqe_async_fifo.sv lost_parity:cqe_count_receive.sv; do
  planted=${fault#*:}
  fault=${fault%:*}
  if cmp -s "rtl/wrap/$planted" "$out/$fault/$planted"; then
    echo "fault $fault not planted"; exit 1
  fi
  verilator --binary --timing -j 2 -Wno-fatal -DCQE_FPGA -Mdir "$out/$fault/obj" --top-module tb_wrap \
    rtl/pkg/cqe_secded_pkg.sv $(ls rtl/wrap/*.sv | grep -v "/$planted\$") "$out/$fault/$planted" \
    tb/unit/wrap/tb_wrap.sv > "$out/$fault/build.log" 2>&1 \
    || { grep -m20 '%Error' "$out/$fault/build.log"; exit 1; }
  "$out/$fault/obj/Vtb_wrap" > "$out/$fault/run.log" 2>&1 || true
  if grep -q "^1 passed, 0 failed" "$out/$fault/run.log" || ! grep -q "^FAIL" "$out/$fault/run.log"; then
    echo "fault $fault not caught"; exit 1
  fi
  echo "fault $fault caught: $(grep -m1 '^FAIL' "$out/$fault/run.log")"
done
