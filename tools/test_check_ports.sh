#!/usr/bin/env bash
# Runs check_ports.py on the committed LPF and on every bad case, which must fail.
set -euo pipefail

netlist=${1:?usage: test_check_ports.sh NETLIST_JSON [LPF]}
lpf=${2:-constraints/lunette.lpf}
cases=tests/cases/ports_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

failures=0
runs=0

expect_fail() {
    local label=$1 expected=$2
    shift 2
    runs=$((runs + 1))
    if "$@" > "$work/out" 2>&1; then
        echo "FAIL $label: the check passed"
        failures=$((failures + 1))
    elif ! grep -qF -- "$expected" "$work/out"; then
        echo "FAIL $label: the check failed without '$expected'"
        sed 's/^/    /' "$work/out"
        failures=$((failures + 1))
    else
        echo "ok   $label: $(grep -F -- "$expected" "$work/out" | head -n 1)"
    fi
}

# Good inputs
runs=$((runs + 1))
if python3 tools/check_ports.py --netlist "$netlist" --lpf "$lpf" > "$work/out" 2>&1; then
    echo "ok   good: $(tail -n 1 "$work/out")"
else
    echo "FAIL good: the check failed on the committed LPF"
    sed 's/^/    /' "$work/out"
    failures=$((failures + 1))
fi

# Bad LPFs, each an edit of the good one
shopt -s nullglob
edits=("$cases"/*.sed)
if [ ${#edits[@]} -eq 0 ]; then
    echo "FAIL no bad cases in $cases"
    exit 1
fi
for edit in "${edits[@]}"; do
    name=$(basename "$edit" .sed)
    expected=$(sed -n 's/^# expect: //p' "$edit")
    if [ -z "$expected" ]; then
        echo "FAIL $name: no '# expect:' line"
        failures=$((failures + 1))
        continue
    fi
    sed -f "$edit" "$lpf" > "$work/$name.lpf"
    if cmp -s "$lpf" "$work/$name.lpf"; then
        echo "FAIL $name: the edit did not change the LPF"
        failures=$((failures + 1))
        continue
    fi
    expect_fail "$name" "$expected" \
        python3 tools/check_ports.py --netlist "$netlist" --lpf "$work/$name.lpf"
done

# Bad netlists and missing files
expect_fail empty_ports "has no ports" \
    python3 tools/check_ports.py --netlist "$cases/empty_ports.json" --lpf "$lpf"
expect_fail missing_netlist "No such file" \
    python3 tools/check_ports.py --netlist "$work/absent.json" --lpf "$lpf"
expect_fail missing_lpf "No such file" \
    python3 tools/check_ports.py --netlist "$netlist" --lpf "$work/absent.lpf"
expect_fail missing_top "no module other_top" \
    python3 tools/check_ports.py --netlist "$netlist" --lpf "$lpf" --top other_top
expect_fail missing_database "No such file" \
    python3 tools/check_ports.py --netlist "$netlist" --lpf "$lpf" --database "$work"

echo "$((runs - failures)) of $runs runs as expected"
[ "$failures" -eq 0 ]
