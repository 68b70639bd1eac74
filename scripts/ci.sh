#!/usr/bin/env bash
# usage: scripts/ci.sh, from the project's root
set -u

# Cores are pinned so that a run repeats: THREADS for each synthesis, placement, equivalence
# proof and early sign-off run, and a count of its own for each part of the function checks.
THREADS=${THREADS:-2}
BENCH_JOBS=${BENCH_JOBS:-2}
COVERAGE_JOBS=${COVERAGE_JOBS:-2}
MUTANTS_JOBS=${MUTANTS_JOBS:-4}
export THREADS

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result "$LOGS"/*.verdict

# part NAME COMMAND...: runs even where an earlier part failed, and a part that can't run fails
part() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "$name: passed in $((SECONDS - start)) s" > "$LOGS/$name.result"
    else
        echo "$name: FAILED in $((SECONDS - start)) s, log in $LOGS/$name.log" > "$LOGS/$name.result"
    fi
}

# a sign-off run passes on its last line, PARTIAL at best, and never on FAIL, ERROR or no verdict
signoff_checks() {
    signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The bench, coverage and mutants go as three sign-off runs side by side, because each spends
# most of its time on a simulator build of its own, on one core.
# function_checks CONFIG NAME
function_checks() {
    local config=$1 name=$2 group pids=() status=0
    for group in bench coverage mutants; do
        function_run "$config" "$name" "$group" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    cat "$LOGS/$name"_{bench,coverage,mutants}.verdict
    return $status
}

# function_run CONFIG NAME GROUP
function_run() {
    local config=$1 name=$2 group=$3 checks jobs start=$SECONDS
    case $group in
        bench) checks=lock,design,bench jobs=$BENCH_JOBS ;;
        coverage) checks=coverage jobs=$COVERAGE_JOBS ;;
        mutants) checks=mutants jobs=$MUTANTS_JOBS ;;
    esac
    local log=$LOGS/${name}_$group.log
    if signoff_checks "$config" -j "$jobs" --only "$checks" --out "build/signoff/ci_${name}_$group" > "$log" 2>&1; then
        echo "$group: $(tail -1 "$log" | cut -d ' ' -f 1,2) in $((SECONDS - start)) s" > "$LOGS/${name}_$group.verdict"
    else
        { tail -20 "$log"; echo "$group: FAILED in $((SECONDS - start)) s, log in $log"; } > "$LOGS/${name}_$group.verdict"
        return 1
    fi
}

# early_checks CONFIG PLACED_DEF OUT
early_checks() {
    signoff_checks "$1" -j "$THREADS" --early "$2" --out "$3"
}

# The early checks are the longest part of each flow, so they start as soon as their input is
# placed. Each level builds in a folder and with stamps of its own, so the three flows go side by
# side.
base_flow() {
    part place make place THREADS="$THREADS"
    part early early_checks signoff/gather_engine.toml build/layout/2_place.def build/signoff/ci_early &
    part equivalence make equivalence-placed THREADS="$THREADS"
    part floorplan make check-floorplan THREADS="$THREADS"
    wait
}

rev2_flow() {
    part place_rev2 make place-rev2 THREADS="$THREADS"
    part early_rev2 early_checks signoff/gather_engine_rev2.toml build/rev2/layout/2_place.def build/signoff/ci_early_rev2 &
    part equivalence_rev2 make equivalence-placed-rev2 THREADS="$THREADS"
    part floorplan_rev2 make check-floorplan-rev2 THREADS="$THREADS"
    wait
}

grade_9600() {
    part place_9600 make place-9600 THREADS="$THREADS"
    part early_9600 early_checks signoff/gather_engine_9600.toml build/9600/layout/2_place.def build/signoff/ci_early_9600 &
    part equivalence_9600 make equivalence-placed-9600 THREADS="$THREADS"
    part floorplan_9600 make check-floorplan-9600 THREADS="$THREADS"
    wait
}

# the function checks of revision 2 need its patched sources
rev2_function_checks() {
    if ! grep -q ': passed in' "$LOGS/rev2_source.result"; then
        echo "the patches of revision 2 did not apply"
        return 1
    fi
    function_checks signoff/gather_engine_rev2.toml rev2_function
}

# Both grades of revision 2 build on the late kit update from their patched sources, so the
# kit's files and the sources are made first.
part kit_update make kit-update
part rev2_source make rev2-source

# The groups start at once. The function checks are the longest, so they set the time of a run.
part function function_checks signoff/gather_engine.toml function &
part rev2_function rev2_function_checks &
base_flow &
rev2_flow &
grade_9600 &
wait

# the report in a fixed order, where a part without a verdict failed
parts="kit_update function place equivalence early floorplan
    rev2_source rev2_function place_rev2 equivalence_rev2 early_rev2 floorplan_rev2
    place_9600 equivalence_9600 early_9600 floorplan_9600"
passed=0
failed=0
for name in $parts; do
    echo "== $name"
    if grep -q ': passed in' "$LOGS/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        tail -20 "$LOGS/$name.log" 2>/dev/null
        failed=$((failed + 1))
    fi
    cat "$LOGS/$name.result" 2>/dev/null || echo "$name: no verdict"
done

echo "$passed passed, $failed failed in $SECONDS s"
test "$failed" -eq 0
