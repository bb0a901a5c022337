#!/usr/bin/env bash
# Out-of-context synthesis and timing of the delay unit
set -u -o pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$repo/build/delay/ooc}
rtl=$repo/rtl/delay
seeds=${SEEDS:-1 2}
mkdir -p "$out"

# Set REPORT_ONLY=1 to judge existing logs again without running the tools
if [ "${REPORT_ONLY:-0}" != 1 ]; then

    # Synthesize one generator alone
    echo "synthesizing delay_generator"
    yosys -q -l "$out/generator_synth.log" \
        -p "read_verilog $rtl/delay_chain.v $rtl/delay_generator.v" \
        -p "synth_ecp5 -nowidelut -top delay_generator" \
        -p "tee -q -o $out/generator_stat.txt stat" || exit 1

    # Synthesize the whole unit
    echo "synthesizing delay_unit"
    yosys -q -l "$out/unit_synth.log" \
        -p "read_verilog $rtl/delay_chain.v $rtl/delay_generator.v $rtl/delay_element.v $rtl/delay_unit.v" \
        -p "synth_ecp5 -nowidelut -top delay_unit" \
        -p "tee -q -o $out/unit_stat.txt stat" \
        -p "write_json $out/unit.json" || exit 1

    # Place and route at 120 MHz, two seeds side by side
    for seed in $seeds; do
        echo "placing and routing seed $seed"
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
            --threads 1 --json "$out/unit.json" --freq 120 --seed "$seed" \
            --log "$out/unit_seed$seed.log" > /dev/null 2>&1 &
    done
    wait
fi

# Report the figures
status=0
count() { awk -v cell="$2" '$2 == cell { n = $1 } END { print n + 0 }' "$1"; }
generator_luts=$(( $(count "$out/generator_stat.txt" LUT4) + 2 * $(count "$out/generator_stat.txt" CCU2C) ))
echo "generator: $generator_luts LUT4 ($(count "$out/generator_stat.txt" CCU2C) CCU2C counted as two)," \
     "$(count "$out/generator_stat.txt" TRELLIS_FF) FF"
for seed in $seeds; do
    log=$out/unit_seed$seed.log
    comb=$(grep -Eo 'TRELLIS_COMB: +[0-9]+' "$log" | grep -Eo '[0-9]+$')
    ff=$(grep -Eo 'TRELLIS_FF: +[0-9]+' "$log" | grep -Eo '[0-9]+$')
    ebr=$(grep -Eo 'DP16KD: +[0-9]+' "$log" | grep -Eo '[0-9]+$')
    mult=$(grep -Eo 'MULT18X18D: +[0-9]+' "$log" | grep -Eo '[0-9]+$')
    fmax=$(grep -Eo "Max frequency for clock 'clk': [0-9.]+ MHz" "$log" | tail -1 | grep -Eo '[0-9.]+ MHz')
    if [ -z "$comb" ] || [ -z "$fmax" ]; then
        echo "seed $seed: no result in $log"
        status=1
        continue
    fi
    verdict=pass
    awk -v f="${fmax% MHz}" 'BEGIN { exit !(f >= 120) }' || { verdict=FAIL; status=1; }
    echo "seed $seed: $comb LUT4 after packing, $ff FF, ${ebr:-0} EBR, ${mult:-0} MULT18, Fmax $fmax: $verdict"
done
exit $status
