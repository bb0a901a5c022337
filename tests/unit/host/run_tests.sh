#!/bin/sh
# Run the host testbenches and count the results
build=$1
runs=$2
must_fail=$3
passed=0
failed=0
mkdir -p "$build/log"

run() {
    bench=${1%%:*}
    args=$(echo "${1#*:}" | sed 's/+/ +/g')
    name=$(echo "$bench$args" | tr ' +=' '__-')
    timeout 120 "$build/sim/$bench/V$bench" $args > "$build/log/$name.log" 2>&1
    status=$?
    if grep -q "^PASS" "$build/log/$name.log" && [ $status -eq 0 ]; then
        echo pass
    else
        echo fail
    fi
}

for r in $runs; do
    printf '%-52s' "$r"
    result=$(run "$r")
    if [ "$result" = pass ]; then
        passed=$((passed + 1)); echo "passed"
    else
        failed=$((failed + 1)); echo "FAILED (see $build/log)"
    fi
done

# a planted bad input must be caught, by an error naming the signal after @
for entry in $must_fail; do
    r=${entry%%@*}
    pattern=
    [ "$r" != "$entry" ] && pattern=${entry#*@}
    printf '%-52s ' "$entry"
    result=$(run "$r")
    log="$build/log/$(echo "${r%%:*}$(echo "${r#*:}" | sed 's/+/ +/g')" | tr ' +=' '__-').log"
    if [ "$result" = fail ] && grep "^ERROR" "$log" | grep -q -- "$pattern"; then
        passed=$((passed + 1)); echo "passed (bad input caught)"
    else
        failed=$((failed + 1)); echo "FAILED (bad input not caught)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
