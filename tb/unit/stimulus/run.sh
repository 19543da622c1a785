#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build}/tb-link/stimulus
mkdir -p "$build"

verilator --binary --timing -Wno-ZERODLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-SIDEEFFECT -j 2 --timescale 1ps/1ps \
  --top-module cqe_tb_stimulus_test -Mdir "$build/obj" -o stimulus_test \
  rtl/pkg/cqe_pkg.sv tb/link/cqe_tb_line_pkg.sv tb/sdram/cqe_tb_sdram_pkg.sv tb/ref/cqe_tb_ref_pkg.sv \
  tb/link/cqe_tb_stimulus.sv \
  tb/unit/stimulus/cqe_tb_link_receiver.sv tb/unit/stimulus/cqe_tb_stimulus_test.sv \
  > "$build/build.log" 2>&1 || { grep -m20 '%Error' "$build/build.log"; exit 1; }

for seed in 1 2 3 4; do
  log="$build/seed$seed.log"
  timeout 300 "$build/obj/stimulus_test" +seed=$seed > "$log" 2>&1 || true
  grep "^stimulus:" "$log" | sed "s/^/seed $seed /"
  grep -q "^stimulus: PASS" "$log"
done

# a bad CRC-8 and a limit that goes back must both be reported
for plant in plant_crc8 plant_limit; do
  log="$build/$plant.log"
  timeout 300 "$build/obj/stimulus_test" +$plant > "$log" 2>&1 || true
  if grep -q "^stimulus: PASS" "$log"; then
    echo "stimulus: $plant not caught"
    exit 1
  fi
  echo "stimulus: $plant caught"
done

# the model against the link receiver RTL and the primitive models
verilator --binary --timing -DCQE_FPGA -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 2 \
  --timescale 1ps/1ps --top-module cqe_tb_stimulus_link_test -Mdir "$build/link" -o link_test \
  rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv rtl/wrap/*.sv rtl/link/*.sv tb/prims/*.sv \
  tb/link/cqe_tb_line_pkg.sv tb/sdram/cqe_tb_sdram_pkg.sv tb/ref/cqe_tb_ref_pkg.sv tb/link/cqe_tb_stimulus.sv \
  tb/unit/stimulus/cqe_tb_stimulus_link_test.sv \
  > "$build/link_build.log" 2>&1 || { grep -m20 '%Error' "$build/link_build.log"; exit 1; }
timeout 300 "$build/link/link_test" +timeout_us=60 > "$build/link.log" 2>&1 || true
grep -v "^-" "$build/link.log"
grep -q "^link trial: PASS" "$build/link.log"
