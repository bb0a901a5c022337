#!/usr/bin/env bash
# Full place and route, one nextpnr per seed, with the element floorplan
set -u -o pipefail
speed=$1
shift
seeds=("$@")
json=build/synth/gmunden.json
lpf=constraints/gmunden.lpf
# PNR_PLACER picks the placer and its options, PNR_DIR the results folder
placer=${PNR_PLACER:---placer static}
out=${PNR_DIR:-build/pnr/grade$speed}
# PNR_PULL=1 moves stranded flip-flops before routing (flow/pull_registers.py)
pull=()
[ -n "${PNR_PULL:-}" ] && pull=(--pre-route flow/pull_registers.py)
[ -f "$json" ] || { echo "pnr: $json missing, run make synth first"; exit 1; }

# Router2 weights reach nextpnr only through the netlist's settings
# (flow/route_settings.py); PNR_ROUTER_SETTINGS replaces the committed ones.
# Router2 multiplies its present-congestion weight by currCongWeightMult after
# every pass, from 0.5. At its default of 2 the weight passes 1e9 near pass 32,
# and from then on a shared wire outweighs any detour:
# on grade 8 every seed with 164 or more overused wires at pass 30 diverged
# and every seed with 103 or fewer routed. At 1.25 it passes 1e9 near pass 97,
# which leaves the history cost that much longer to settle the last conflicts
# (runs/2026-12-23-grade8-router-weight.md).
router_settings=${PNR_ROUTER_SETTINGS-router2/currCongWeightMult=1.25}
mkdir -p "$out"
python3 flow/route_settings.py "$json" "$out/design.json" $router_settings || exit 1
json=$out/design.json

# The floorplan fixes the post-processing blocks on grade 7 only
export FLOORPLAN_GRADE=$speed

# Start one run per seed; a router that stops converging is cut at the time limit
limit=${PNR_TIMEOUT:-5400}
pids=()
for seed in "${seeds[@]}"; do
    dir=$out/seed$seed
    mkdir -p "$dir"
    # Clear the last run's products, so no stale report is judged
    rm -f "$dir"/{report.json,routed.json,gmunden.config,gmunden.bit,exit_code,command.txt,nextpnr.log}
    echo "pnr: seed $seed started, log $dir/nextpnr.log"
    command=(nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$json" --lpf "$lpf"
        --pre-place flow/floorplan.py $placer "${pull[@]}" --router router2 --seed "$seed" --report "$dir/report.json" --detailed-timing-report --write "$dir/routed.json"
        --router2-heatmap "$dir/congestion"
        --textcfg "$dir/gmunden.config" --log "$dir/nextpnr.log" -q)
    # Record the options, which the release verdict reads
    { echo "${command[*]}"; echo "settings: $router_settings"; } > "$dir/command.txt"
    timeout "$limit" "${command[@]}" &
    pids+=($!)
done

# Wait and keep each exit code
status=0
for i in "${!seeds[@]}"; do
    wait "${pids[$i]}"
    code=$?
    echo "$code" > "$out/seed${seeds[$i]}/exit_code"
    if [ "$code" -eq 124 ]; then
        echo "pnr: seed ${seeds[$i]} cut after $limit s"
    else
        echo "pnr: seed ${seeds[$i]} finished with exit code $code"
    fi
    [ "$code" -eq 0 ] || status=1
done

# Summarize, draw the first seed, pack the bitstreams
python3 flow/pnr_summary.py "$out" "${seeds[@]}" | tee "$out/summary.txt" || status=1
for seed in "${seeds[@]}"; do
    report=$out/seed$seed/report.json
    [ -f "$report" ] && python3 flow/timing_endpoints.py "$report" > "$out/seed$seed/endpoints.txt"
done
# Draw the first seed that routed
for seed in "${seeds[@]}"; do
    routed=$out/seed$seed/routed.json
    if [ -f "$routed" ]; then
        python3 flow/placement_png.py "$routed" "$out/placement.png"
        break
    fi
done
for seed in "${seeds[@]}"; do
    dir=$out/seed$seed
    if [ -f "$dir/gmunden.config" ]; then
        ecppack --compress "$dir/gmunden.config" "$dir/gmunden.bit" && echo "pnr: seed $seed bitstream packed"
    fi
done
exit $status
