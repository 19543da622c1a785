#!/bin/sh
# unit tests of the link: capture and lane decode, the memory-domain receiver, and the record
# fifo under engine resets
set -e
cd "$(dirname "$0")/../../.."
OUT=${1:-build/link}/unit
mkdir -p $OUT

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_lane \
  -Mdir $OUT/lane rtl/link/cqe_link_lane.sv rtl/link/cqe_link_decoder.sv rtl/link/cqe_link_decoder_merge.sv \
  rtl/link/cqe_link_encoder.sv rtl/link/cqe_link_encoder_tables.sv rtl/link/cqe_link_encoder_forms.sv \
  tb/unit/link/tb_link_decode.sv tb/unit/link/tb_link_lane.sv > $OUT/lane_build.log 2>&1

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DCQE_FPGA --top-module tb_link_receiver \
  -Mdir $OUT/receiver rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv rtl/wrap/*.sv \
  rtl/link/cqe_link_receiver.sv rtl/link/cqe_link_side.sv rtl/link/cqe_link_deskew.sv rtl/link/cqe_link_group.sv \
  rtl/link/cqe_link_record_fifo.sv rtl/link/cqe_link_decoder.sv rtl/link/cqe_link_decoder_merge.sv \
  rtl/link/cqe_link_encoder.sv rtl/link/cqe_link_encoder_tables.sv rtl/link/cqe_link_encoder_forms.sv \
  rtl/link/cqe_link_tx.sv tb/prims/ODDRX1F.sv tb/unit/link/tb_link_decode.sv \
  tb/unit/link/tb_link_receiver.sv > $OUT/receiver_build.log 2>&1

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_phy \
  -Mdir $OUT/phy rtl/wrap/cqe_sync.sv rtl/wrap/cqe_reset_sync.sv rtl/link/cqe_link_phy.sv \
  rtl/link/cqe_link_lane.sv rtl/link/cqe_link_decoder.sv rtl/link/cqe_link_decoder_merge.sv \
  rtl/link/cqe_link_encoder.sv rtl/link/cqe_link_encoder_tables.sv rtl/link/cqe_link_encoder_forms.sv \
  tb/prims/ECLKSYNCB.sv tb/prims/CLKDIVF.sv tb/prims/IDDRX2F.sv tb/unit/link/tb_link_phy.sv \
  > $OUT/phy_build.log 2>&1

# the record fifo sweep, and two planted faults it must catch: the consumer gate cleared on a
# clock edge instead of at once, and the engine-side pointers reset by the engine reset
sed 's/always_ff @(posedge clk_engine or negedge rst_engine_n) begin/always_ff @(posedge clk_engine) begin/' \
  rtl/link/cqe_link_record_fifo.sv > $OUT/record_fifo_late_gate.sv
sed 's/negedge rst_engine_hold_n) begin/negedge rst_engine_n) begin/; s/if (!rst_engine_hold_n) begin/if (!rst_engine_n) begin/' \
  rtl/link/cqe_link_record_fifo.sv > $OUT/record_fifo_pointer_reset.sv
for variant in rtl/link/cqe_link_record_fifo.sv $OUT/record_fifo_late_gate.sv $OUT/record_fifo_pointer_reset.sv; do
  name=$(basename $variant .sv)
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DCQE_FPGA --top-module tb_link_record_fifo \
    -Mdir $OUT/$name rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv rtl/wrap/*.sv $variant \
    tb/unit/link/tb_link_record_fifo.sv > $OUT/${name}_build.log 2>&1
done

status=0
cmp -s rtl/link/cqe_link_record_fifo.sv $OUT/record_fifo_late_gate.sv && { echo "late gate fault not planted"; status=1; }
cmp -s rtl/link/cqe_link_record_fifo.sv $OUT/record_fifo_pointer_reset.sv && { echo "pointer fault not planted"; status=1; }
for seed in 1 2 3 4; do
  $OUT/cqe_link_record_fifo/Vtb_link_record_fifo +seed=$seed > $OUT/record_fifo_$seed.log 2>&1 || true
  grep -q "^PASS" $OUT/record_fifo_$seed.log || { echo "record fifo seed $seed failed"; status=1; }
done
for name in record_fifo_late_gate record_fifo_pointer_reset; do
  $OUT/$name/Vtb_link_record_fifo +seed=1 > $OUT/$name.log 2>&1 || true
  grep -q "^FAIL" $OUT/$name.log || { echo "$name not caught"; status=1; }
done
$OUT/phy/Vtb_link_phy > $OUT/phy.log 2>&1 || true
grep -q "^PASS" $OUT/phy.log || { echo "phy test failed"; status=1; }
for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
  $OUT/lane/Vtb_link_lane +verilator+seed+$seed +seed=$seed > $OUT/lane_$seed.log 2>&1 || true
  grep -q "^PASS" $OUT/lane_$seed.log || { echo "lane seed $seed failed"; status=1; }
  $OUT/receiver/Vtb_link_receiver +verilator+seed+$seed +seed=$seed +reset_time=$((29000 + seed * 500)) \
    > $OUT/receiver_$seed.log 2>&1 || true
  grep -q "^PASS" $OUT/receiver_$seed.log || { echo "receiver seed $seed failed"; status=1; }
done
[ $status -eq 0 ] && echo "link unit tests passed"
exit $status
