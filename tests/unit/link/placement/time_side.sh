#!/bin/sh
# Out-of-context timing of one side
set -e
side=${1:-0}
seed=${2:-1}
cd "$(dirname "$0")/../../../.."
source=${LINK_RTL:-rtl/link}
build=build/link/ooc/${LINK_TAG:-current}/side$side/seed$seed
mkdir -p $build

echo "time_side: synthesis of SIDE=$side from $source with I/O stand-ins"
# rename the I/O primitives in copies of the sources
for file in lane_rx lane_side capture_slice; do
    sed -E 's/\b(ECLKSYNCB|CLKDIVF|DELAYF|IDDRX2F)\b/OOC_\1/' $source/$file.v > $build/$file.v
done
# keep the hierarchy, as the full flow does, so that the copies made in
# separate instances are not merged
yosys -q -l $build/synth.log -p "read_verilog tests/unit/link/placement/ooc_stubs.v \
    rtl/common/sync_bit.v rtl/common/sync_pulse.v rtl/common/sync_word.v rtl/common/reset_sync.v \
    rtl/common/cdc_fifo.v $build/capture_slice.v $build/lane_rx.v $build/lane_side.v; \
    chparam -set SIDE $side lane_side; \
    synth_ecp5 -nowidelut -noflatten -top lane_side -json $build/lane_side.json; \
    tee -q -o $build/lane_side.stat stat"
sed -n '/design hierarchy/,$p' $build/lane_side.stat | grep -E "LUT4|TRELLIS_FF|CCU2C|DPR16X4|DP16KD|MULT18"

# sclk at 160 MHz and clk_core at 120 MHz, a third above their clocks
echo "time_side: place and route of SIDE=$side, seed $seed"
cat > $build/clocks.py <<PY
ctx.addClock("sclk", 160)
ctx.addClock("clk_core", 120)
PY
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json $build/lane_side.json --pre-pack $build/clocks.py --seed $seed --threads 1 \
    > $build/pnr.log 2>&1
grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW):" $build/pnr.log | tail -3

# keep the figure after routing, the last one reported for each clock
tac $build/pnr.log | grep "Max frequency for clock" | awk '!seen[$6]++' | tac > $build/fmax.txt
cat $build/fmax.txt
if ! grep -q "clk_core" $build/fmax.txt || ! grep -q "pad_clk" $build/fmax.txt; then
    echo "time_side: no timing report for both clocks in $build/pnr.log"
    exit 1
fi
if grep -q "FAIL" $build/fmax.txt; then
    echo "time_side: SIDE=$side seed $seed misses a clock target"
    exit 1
fi
