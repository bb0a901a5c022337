#!/bin/sh
# Out-of-context timing of one side
set -e
side=${1:-0}
cd "$(dirname "$0")/../../../.."
build=build/link/ooc/side$side
mkdir -p $build

echo "time_side: synthesis of SIDE=$side with I/O stand-ins"
# rename the I/O primitives in copies of the sources
for file in lane_rx lane_side; do
    sed -E 's/\b(ECLKSYNCB|CLKDIVF|DELAYF|IDDRX2F)\b/OOC_\1/' rtl/link/$file.v > $build/$file.v
done
# keep the hierarchy, as the full flow does, so that the copies made in
# separate instances are not merged
yosys -q -l $build/synth.log -p "read_verilog tests/unit/link/placement/ooc_stubs.v \
    rtl/common/sync_bit.v rtl/common/sync_pulse.v rtl/common/sync_word.v rtl/common/reset_sync.v \
    rtl/common/cdc_fifo.v rtl/link/capture_slice.v $build/lane_rx.v $build/lane_side.v; \
    chparam -set SIDE $side lane_side; \
    synth_ecp5 -nowidelut -noflatten -top lane_side -json $build/lane_side.json; \
    tee -q -o $build/lane_side.stat stat"
sed -n '/design hierarchy/,$p' $build/lane_side.stat | grep -E "LUT4|TRELLIS_FF|CCU2C|DPR16X4|DP16KD|MULT18"

echo "time_side: place and route of SIDE=$side at 160 MHz"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json $build/lane_side.json --freq 160 --threads 1 > $build/pnr.log 2>&1
grep -E "Max frequency|utilisation|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW" $build/pnr.log | tail -12
