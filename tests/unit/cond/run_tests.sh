#!/bin/sh
# Frame control and conditioning unit tests

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/cond/tests
rtl=$root/rtl/cond
model=$root/sim/ecp5/DP16KD.v
mkdir -p "$out"
cd "$out" || exit 1
rm -rf vl_conditioner vl_frame_ctrl ./*.vvp ./*.log

passed=0
failed=0

# Record one result
result() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "PASS  $1"
    else
        failed=$((failed + 1))
        echo "FAIL  $1 (see $out/$1.log)"
    fi
}

# Judge a simulation log by its verdict line
# A crash or a time-out leaves no PASS line, so it fails.
judge() {
    if grep -E '^(PASS|FAIL)' "$1.log" | tail -n 1 | grep -q '^PASS' && ! grep -q '^FAIL' "$1.log"; then
        result "$1" pass
    else
        result "$1" fail
    fi
}

# Lint every unit
for unit in trace_banks conditioner frame_ctrl; do
    echo "lint $unit"
    files="$rtl/$unit.v"
    [ "$unit" = trace_banks ] && files="$files $model"
    if timeout 300 verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT \
            --top-module "$unit" $files > "lint_$unit.log" 2>&1; then
        result "lint_$unit" pass
    else
        result "lint_$unit" fail
    fi
done

# Trace banks alone
echo "simulate trace_banks"
iverilog -g2005 -o tb_trace_banks.vvp "$here/tb_trace_banks.v" "$rtl/trace_banks.v" "$model" \
    > trace_banks.log 2>&1 &&
    timeout 600 vvp -n tb_trace_banks.vvp 2>&1 | tee -a trace_banks.log | sed 's/^/    /'
judge trace_banks

# Check that every EBR row takes its buffer selects from its own copy
# The same check must fail on a copy whose read select bypasses the row copies.
echo "check the bank select copies"
if timeout 300 yosys -q -l bank_selects.log -p "read_verilog $rtl/trace_banks.v; script $here/bank_selects.ys" \
        > /dev/null 2>&1; then
    result bank_selects pass
else
    result bank_selects fail
fi
sed 's/{row_rd_buf\[ROW\], rd_addr/{rd_buf, rd_addr/' "$rtl/trace_banks.v" > trace_banks_shared_select.v
if cmp -s "$rtl/trace_banks.v" trace_banks_shared_select.v; then
    echo "    the shared select was not planted"
    result bank_selects_shared fail
elif timeout 300 yosys -q -l bank_selects_shared.log \
        -p "read_verilog trace_banks_shared_select.v; script $here/bank_selects.ys" > /dev/null 2>&1; then
    echo "    a shared read select was not caught"
    result bank_selects_shared fail
else
    result bank_selects_shared pass
fi

# Conditioner into the banks against the golden
echo "simulate conditioner"
python3 "$here/golden_cond.py" golden --seed 1 > conditioner.log 2>&1 &&
    iverilog -g2005 -o tb_conditioner.vvp "$here/tb_conditioner.v" "$rtl/conditioner.v" \
        "$rtl/trace_banks.v" "$model" >> conditioner.log 2>&1 &&
    timeout 900 vvp -n tb_conditioner.vvp +golden=golden 2>&1 | tee -a conditioner.log | sed 's/^/    /'
judge conditioner

# Same run under Verilator
# Testbenches truncate $random and drive from initial blocks, so those two warnings are off for them.
echo "build and simulate conditioner with Verilator"
timeout 900 verilator --binary --timing -j 1 -Wno-WIDTH -Wno-INITIALDLY --Mdir vl_conditioner \
    --top-module tb_conditioner -o tb_conditioner "$here/tb_conditioner.v" "$rtl/conditioner.v" \
    "$rtl/trace_banks.v" "$model" > conditioner_verilator.log 2>&1 &&
    timeout 900 vl_conditioner/tb_conditioner +golden=golden 2>&1 | tee -a conditioner_verilator.log | sed 's/^/    /'
judge conditioner_verilator

# A corrupted golden must be caught
echo "simulate conditioner against a corrupted golden"
python3 "$here/golden_cond.py" golden_bad --seed 1 --corrupt > conditioner_bad_golden.log 2>&1 &&
    timeout 900 vl_conditioner/tb_conditioner +golden=golden_bad 2>&1 | tee -a conditioner_bad_golden.log | sed 's/^/    /'
if grep -q '^golden: corrupted' conditioner_bad_golden.log && grep -q '^FAIL:' conditioner_bad_golden.log &&
        grep -q 'mismatch: bank word' conditioner_bad_golden.log; then
    result conditioner_bad_golden pass
else
    result conditioner_bad_golden fail
fi

# A word offered before the table copy ends must be caught
# Cycle 5 is earlier than the link can deliver, and its half words meet the last group's copy.
echo "simulate conditioner with a word offered in cycle 5"
timeout 900 vl_conditioner/tb_conditioner +golden=golden +first_word=5 > conditioner_early_word.log 2>&1
sed 's/^/    /' conditioner_early_word.log | grep -E 'working table|half word|FAIL|PASS'
if grep -q '^FAIL:' conditioner_early_word.log &&
        grep -q 'mismatch: half word met the working table during its copy' conditioner_early_word.log; then
    result conditioner_early_word pass
else
    result conditioner_early_word fail
fi

# Frame sequencing with behavioural neighbours
echo "simulate frame_ctrl"
iverilog -g2005 -o tb_frame_ctrl.vvp "$here/tb_frame_ctrl.v" "$rtl/frame_ctrl.v" > frame_ctrl.log 2>&1 &&
    timeout 300 vvp -n tb_frame_ctrl.vvp 2>&1 | tee -a frame_ctrl.log | sed 's/^/    /'
judge frame_ctrl

echo "build and simulate frame_ctrl with Verilator"
timeout 600 verilator --binary --timing -j 1 -Wno-WIDTH -Wno-INITIALDLY --Mdir vl_frame_ctrl \
    --top-module tb_frame_ctrl -o tb_frame_ctrl "$here/tb_frame_ctrl.v" "$rtl/frame_ctrl.v" \
    > frame_ctrl_verilator.log 2>&1 &&
    timeout 300 vl_frame_ctrl/tb_frame_ctrl 2>&1 | tee -a frame_ctrl_verilator.log | sed 's/^/    /'
judge frame_ctrl_verilator

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
