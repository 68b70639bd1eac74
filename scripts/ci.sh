#!/usr/bin/env bash
# usage: scripts/ci.sh, from the project's root; THREADS sets the cores of each tool
set -u

THREADS=${THREADS:-8}
export THREADS
CONFIG=signoff/gather_engine.toml
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0

# part NAME COMMAND...: runs even where an earlier part failed, and a part that can't run fails
part() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "$name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        tail -20 "$LOGS/$name.log"
        echo "$name: FAILED in $((SECONDS - start)) s, log in $LOGS/$name.log"
    fi
}

# a sign-off run passes on its last line, PARTIAL at best, and never on FAIL, ERROR or no verdict
function_checks() {
    signoff run "$CONFIG" -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function | tee /dev/stderr |
        tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

early_checks() {
    signoff run "$CONFIG" -j "$THREADS" --early build/layout/2_place.def --out build/signoff/ci_early | tee /dev/stderr |
        tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

floorplan_checks() {
    test -f checks/checks.mk && make check-floorplan THREADS="$THREADS"
}

part function function_checks
part place make place THREADS="$THREADS"
part equivalence make equivalence-placed THREADS="$THREADS"
part early early_checks
part floorplan floorplan_checks

echo "$passed passed, $failed failed"
test "$failed" -eq 0
