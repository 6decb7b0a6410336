#!/usr/bin/env bash
# Run a simulation on a bad input and require the failures that it must report
#   expect_failure.sh LOG [--only] PATTERN... -- COMMAND...
# With --only, every FAIL line must match one of the patterns.
set -u
log=$1
shift
only=0
if [ "$1" = "--only" ]; then
    only=1
    shift
fi
patterns=()
while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
done
shift

echo "bad input: $*"
if "$@" > "$log" 2>&1; then
    tail -5 "$log"
    echo "the simulation passed a bad input"
    exit 1
fi
grep "^FAIL " "$log"

# require each expected failure
for pattern in "${patterns[@]}"; do
    grep -q "^FAIL $pattern" "$log" || { echo "missing failure: $pattern"; exit 1; }
done

# with --only, allow no other failure
if [ "$only" -eq 1 ]; then
    while read -r line; do
        matched=0
        for pattern in "${patterns[@]}"; do
            [[ "$line" == "FAIL $pattern"* ]] && matched=1
        done
        [ "$matched" -eq 1 ] || { echo "unexpected failure: $line"; exit 1; }
    done < <(grep "^FAIL " "$log")
fi
echo "the simulation failed the bad input as expected"
