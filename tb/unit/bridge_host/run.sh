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
  rtl/core/cqe_bridge.sv tb/prims/EHXPLLL.sv tb/bridge/cqe_tb_bridge_host.sv tb/unit/bridge_host/cqe_tb_bridge_host_test.sv \
  > "$build/build.log" 2>&1 || { grep -m20 '%Error' "$build/build.log"; exit 1; }

"$build/obj/bridge_host_test" > "$build/run.log" 2>&1 || true
grep -m3 "^FAIL bridge host:" "$build/run.log" || true
grep "^bridge host:" "$build/run.log"
grep -q "^bridge host: PASS" "$build/run.log"
