#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build}/tb-link/bridge_host
mkdir -p "$build"
options="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 2 --timescale 1ps/1ps"

# the model against a device that keeps the port protocol, then with one fault planted at a time
verilator $options --top-module cqe_tb_bridge_host_device -Mdir "$build/device" -o bridge_host_device \
  tb/bridge/cqe_tb_bridge_host.sv tb/unit/bridge_host/cqe_tb_bridge_host_device.sv \
  > "$build/device_build.log" 2>&1 || { grep -m20 '%Error' "$build/device_build.log"; exit 1; }

"$build/device/bridge_host_device" > "$build/device.log" 2>&1 || true
grep "^bridge host device test:" "$build/device.log"
grep -q "^bridge host device test: PASS" "$build/device.log"

for plant in overread back_to_back strobe_without_oe write_full late_drive drive_while_oe be silent rogue status_missing reset_pin; do
  "$build/device/bridge_host_device" +plant=$plant > "$build/plant_$plant.log" 2>&1 || true
  if grep -q "^bridge host device test: PASS" "$build/plant_$plant.log"; then
    echo "bridge host: plant $plant not caught"
    exit 1
  fi
  echo "bridge host: plant $plant caught: $(grep -m1 '^FAIL bridge host:' "$build/plant_$plant.log" | cut -d: -f3-)"
done

# the model against the bridge, clocked through the PLL model
verilator $options --top-module cqe_tb_bridge_host_test -Mdir "$build/obj" -o bridge_host_test \
  rtl/core/cqe_bridge.sv tb/prims/EHXPLLL.sv tb/bridge/cqe_tb_bridge_host.sv tb/bridge/cqe_tb_bridge_clock.sv \
  tb/unit/bridge_host/cqe_tb_bridge_host_test.sv \
  > "$build/build.log" 2>&1 || { grep -m20 '%Error' "$build/build.log"; exit 1; }

# FIFO outputs at both ends of their window, then with the bridge clock of release 1.0
# (3.5 ns after usb_clk), which takes the early words a cycle late and must fail
for delay in 2000 1000 7000; do
  "$build/obj/bridge_host_test" +usb_output_delay_ps=$delay > "$build/run_$delay.log" 2>&1 || true
  grep -m3 "^FAIL bridge host:" "$build/run_$delay.log" || true
  echo "FIFO outputs $delay ps after usb_clk"
  grep "^bridge host:" "$build/run_$delay.log"
  grep -q "^bridge host: PASS" "$build/run_$delay.log"
done

"$build/obj/bridge_host_test" +usb_output_delay_ps=1000 +usb_clock_offset_ps=3500 > "$build/run_late_clock.log" 2>&1 || true
if grep -q "^bridge host: PASS" "$build/run_late_clock.log"; then
  echo "bridge host: clk_bridge 3.5 ns after usb_clk with the FIFO outputs at 1.0 ns passed, it must fail"
  exit 1
fi
echo "bridge host: clk_bridge 3.5 ns after usb_clk fails: $(grep -m1 '^FAIL bridge host:' "$build/run_late_clock.log" | cut -d: -f3-)"
