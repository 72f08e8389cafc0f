#!/bin/bash
set -u -o pipefail

if [ $# -lt 3 ]; then
    echo "usage: run_model.sh NAME SOURCE pass|ERROR_TEXT [SED_EXPRESSION]" >&2
    exit 2
fi

name=$1
source=$2
expect=$3
edit=${4:-}
build=${BUILD:-../build/model}
results=${RESULTS:-../runs/model/results.txt}
limit=${LIMIT:-300}

mkdir -p "$build"
model="$build/$name.m"
if [ -n "$edit" ]; then
    sed "$edit" "$source" > "$model" || exit 1
    if cmp -s "$source" "$model"; then
        echo "$name: the edit changed nothing in $source" >&2
        exit 1
    fi
else
    cp "$source" "$model" || exit 1
fi

rumur "$model" --output "$build/$name.c" || { echo "$name: rumur failed" >&2; exit 1; }
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: gcc failed" >&2; exit 1; }

log="$build/$name.log"
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "$name: no result within $limit s" >&2
    exit 1
fi

summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -1)
if [ -z "$summary" ]; then
    echo "$name: no state count in $log (exit $status)" >&2
    exit 1
fi
states=$(echo "$summary" | awk '{print $1}')
rules=$(echo "$summary" | awk '{print $3}')
seconds=$(echo "$summary" | sed -E 's/.* in ([0-9]+)s\./\1/')

if grep -q "No error found." "$log"; then
    outcome=pass
elif grep -qE "[0-9]+ error\(s\) found" "$log"; then
    outcome=$(awk '/error trace for the error/ { found = 1; next }
                   found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")
    [ -n "$outcome" ] || outcome=$(grep -m1 -E "violated" "$log" | sed -E 's/^[[:space:]]+//; s/:$//')
    [ -n "$outcome" ] || outcome="error without a message"
    outcome=$(echo "$outcome" | sed -E 's/^Assertion failed: [^ ]+: //')
else
    echo "$name: neither a pass nor an error in $log (exit $status)" >&2
    exit 1
fi

printf '%-24s %-10s %10s %12s %6s  %s\n' "$name" "$([ "$expect" = pass ] && echo pass || echo error)" \
    "$states" "$rules" "$seconds" "$outcome" >> "$results"

if [ "$expect" = pass ]; then
    [ "$outcome" = pass ] || { echo "$name: expected a pass, got: $outcome" >&2; exit 1; }
else
    case "$outcome" in
        *"$expect"*) ;;
        *) echo "$name: expected an error on \"$expect\", got: $outcome" >&2; exit 1 ;;
    esac
fi
echo "$name: $outcome, $states states, $seconds s"
