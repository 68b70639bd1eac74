#!/usr/bin/env bash
# usage: scripts/ci.sh, from the project's root; THREADS sets the cores of each tool
set -u

THREADS=${THREADS:-8}
export THREADS
LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result
: > "$LOGS/parts"

# part NAME COMMAND...: runs even where an earlier part failed, and a part that can't run fails
part() {
    local name=$1
    shift
    local start=$SECONDS
    echo "$name" >> "$LOGS/parts"
    echo "== $name"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "$name: passed in $((SECONDS - start)) s" | tee "$LOGS/$name.result"
    else
        tail -20 "$LOGS/$name.log"
        echo "$name: FAILED in $((SECONDS - start)) s, log in $LOGS/$name.log" | tee "$LOGS/$name.result"
    fi
}

# a sign-off run passes on its last line, PARTIAL at best, and never on FAIL, ERROR or no verdict
function_checks() {
    signoff run signoff/gather_engine.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function | tee /dev/stderr |
        tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# early_checks CONFIG PLACED_DEF OUT
early_checks() {
    signoff run "$1" -j "$THREADS" --early "$2" --out "$3" | tee /dev/stderr |
        tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# floorplan_checks TARGET
floorplan_checks() {
    test -f checks/checks.mk && make "$1" THREADS="$THREADS"
}

grade_9600() {
    part place_9600 make place-9600 THREADS="$THREADS"
    part equivalence_9600 make equivalence-placed-9600 THREADS="$THREADS"
    part early_9600 early_checks signoff/gather_engine_9600.toml build/9600/layout/2_place.def build/signoff/ci_early_9600
    part floorplan_9600 floorplan_checks check-floorplan-9600
}

part function function_checks

# The 1.2 GHz grade's flow, in build/9600, runs beside the base's, which would otherwise add
# about ten minutes to CI. Its report is printed once both are done.
grade_9600 > "$LOGS/grade_9600.out" 2>&1 &
grade=$!

part place make place THREADS="$THREADS"
part equivalence make equivalence-placed THREADS="$THREADS"
part early early_checks signoff/gather_engine.toml build/layout/2_place.def build/signoff/ci_early
part floorplan floorplan_checks check-floorplan

wait "$grade"
grade_status=$?
cat "$LOGS/grade_9600.out"

# a part without a verdict failed, as does the grade's run if it was cut short
passed=0
failed=0
while read -r name; do
    if grep -q ': passed in' "$LOGS/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done < "$LOGS/parts"
if [ "$grade_status" -ne 0 ]; then
    echo "the 1.2 GHz grade's parts ended with status $grade_status"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
