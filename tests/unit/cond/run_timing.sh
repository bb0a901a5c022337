#!/bin/sh
# Out-of-context timing of the capture units

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/cond/timing
rtl=$root/rtl/cond
mkdir -p "$out"
cd "$out" || exit 1

failed=0
table=""

# Synthesize, place and route one unit, then read its figures
time_unit() {
    unit=$1
    shift

    echo "synthesize $unit"
    if ! yosys -q -l "$unit.yosys.log" \
            -p "read_verilog $*; synth_ecp5 -nowidelut -top $unit -json $unit.json" > /dev/null 2>&1; then
        echo "$unit: yosys failed, see $out/$unit.yosys.log"
        failed=1
        return
    fi

    echo "place and route $unit"
    if ! timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
            --json "$unit.json" --freq 120 --log "$unit.pnr.log" > /dev/null 2>&1; then
        echo "$unit: nextpnr failed or timed out, see $out/$unit.pnr.log"
        failed=1
        return
    fi

    lut=$(grep 'TRELLIS_COMB:' "$unit.pnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
    ff=$(grep 'TRELLIS_FF:' "$unit.pnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
    ebr=$(grep 'DP16KD:' "$unit.pnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
    mult=$(grep 'MULT18X18D:' "$unit.pnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
    lutram=$(grep 'TRELLIS_RAMW:' "$unit.pnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
    fmax=$(grep 'Max frequency for clock' "$unit.pnr.log" | tail -n 1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
    if [ -z "$lut" ] || [ -z "$ff" ]; then
        echo "$unit: utilisation lines missing in $out/$unit.pnr.log"
        failed=1
        return
    fi

    if [ -z "$fmax" ]; then
        echo "$unit: no Fmax line in $out/$unit.pnr.log"
        failed=1
        return
    elif ! awk -v f="$fmax" 'BEGIN { exit !(f >= 120) }'; then
        echo "$unit: $fmax MHz is below 120 MHz"
        failed=1
    fi
    table="$table$(printf '%-13s %6s %6s %6s %4s %5s %8s' "$unit" "$lut" "$ff" "${lutram:-0}" "${ebr:-0}" "${mult:-0}" "$fmax")
"
}

time_unit conditioner "$rtl/conditioner.v"
time_unit frame_ctrl "$rtl/frame_ctrl.v"
time_unit capture_path "$rtl/conditioner.v $rtl/trace_banks.v $here/capture_path.v"
time_unit trace_banks "$rtl/trace_banks.v"

printf '%-13s %6s %6s %6s %4s %5s %8s\n' unit LUT FF LUTRAM EBR MULT Fmax
printf '%s' "$table"
[ "$failed" -eq 0 ] && echo "timing: all units pass 120 MHz" || echo "timing: FAILED"
[ "$failed" -eq 0 ]
