#!/bin/sh
# usage: run.sh [counterexamples]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
threads=4
limit=300
passed=0
failed=0

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur is not installed (apt-get install -y rumur)"
    exit 1
fi
mkdir -p "$out" || exit 1

# check NAME MODEL EXPECT [SWITCH=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must report
check() {
    name=$1
    model=$2
    expect=$3
    shift 3

    cp "$here/$model.m" "$out/$name.m" || { failed=$((failed + 1)); return; }
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^  $key: [a-z]*;/  $key: $value;/" "$out/$name.m"
        if ! grep -q "^  $key: $value;" "$out/$name.m"; then
            echo "$name: no switch $key in $model.m"
            failed=$((failed + 1))
            return
        fi
    done

    if ! rumur --quiet --threads $threads --pack-state off --deadlock-detection off \
            --output "$out/$name.c" "$out/$name.m"; then
        echo "$name: rumur failed"
        failed=$((failed + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "$name: compile failed"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | awk '{print $1}')

    if [ $status -eq 124 ]; then
        echo "$name: FAIL, stopped after $limit s"
        failed=$((failed + 1))
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "$name: pass, $states states, $seconds s"
            passed=$((passed + 1))
        else
            echo "$name: FAIL, see $out/$name.log"
            grep -m 3 "failed\|violated\|rror" "$out/$name.log"
            failed=$((failed + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
            echo "$name: counterexample found, $seconds s ($expect)"
            passed=$((passed + 1))
        else
            echo "$name: FAIL, expected a counterexample: $expect"
            failed=$((failed + 1))
        fi
    fi
}

check tier tier pass
check descriptor descriptor pass
check descriptor_d1_bypass descriptor pass \
    complete_early=false forward_same_record=true write_bypass=true

# each rule switch cleared must bring back its counterexample
if [ "${1:-}" = counterexamples ]; then
    check descriptor_no_retained_cell descriptor "inter-packet link to a freed cell" \
        retain_cell=false
    check descriptor_no_forward descriptor 'invariant "totals match the reference" failed' \
        forward_open=false
    check descriptor_late_completion descriptor 'invariant "totals match the reference" failed' \
        complete_early=false
    check tier_no_slot_reserve tier 'liveness property "traffic drains" violated' \
        reserve_slot=false
    check tier_no_region_reserve tier 'liveness property "traffic drains" violated' \
        reserve_region=false
    check tier_release_any tier "DRAM grant without its bundle staged" \
        guard_release=false
    check tier_release_oldest tier 'liveness property "traffic drains" violated' \
        release_newest=false
    check tier_return_while_owned tier "packet of an on-chip queue evicted" \
        hold_evicted=false
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
