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

# Every make of the base and of revision 1 rewrites the base's stamps (build/stamps), so these
# makes go one after another. The early checks are the longest part of each flow, so they start
# as soon as their input is placed or synthesized, and revision 1 is synthesized right after the
# base is placed.
base_flow() {
    part place make place THREADS="$THREADS"
    part early early_checks signoff/gather_engine.toml build/layout/2_place.def build/signoff/ci_early &
    part rev1_synth make rev1-synth THREADS="$THREADS"
    part rev1_early early_checks signoff/gather_engine_rev1.toml build/rev1/synth/gather_engine.v build/signoff/ci_early_rev1 &
    part equivalence make equivalence-placed THREADS="$THREADS"
    part rev1_equivalence make rev1-equivalence THREADS="$THREADS"
    part floorplan make check-floorplan THREADS="$THREADS"
    wait
}

grade_9600() {
    part place_9600 make place-9600 THREADS="$THREADS"
    part early_9600 early_checks signoff/gather_engine_9600.toml build/9600/layout/2_place.def build/signoff/ci_early_9600 &
    part equivalence_9600 make equivalence-placed-9600 THREADS="$THREADS"
    part floorplan_9600 make check-floorplan-9600 THREADS="$THREADS"
    wait
}

# the function checks need the patched sources
rev1_function_checks() {
    if ! grep -q ': passed in' "$LOGS/rev1_source.result"; then
        echo "the patches of revision 1 did not apply"
        return 1
    fi
    function_checks signoff/gather_engine_rev1.toml rev1_function
}

# The 1.2 GHz grade builds on the late kit update, and revision 1's sign-off configuration names
# its extraction rules, so the kit's files are made first.
part kit_update make kit-update
part rev1_source make rev1-source

# The groups start at once. The function checks are the longest, so they set the time of a run.
part function function_checks signoff/gather_engine.toml function &
part rev1_function rev1_function_checks &
base_flow &
grade_9600 &
wait

# the report in a fixed order, where a part without a verdict failed
parts="kit_update function place equivalence early floorplan
    place_9600 equivalence_9600 early_9600 floorplan_9600
    rev1_source rev1_function rev1_synth rev1_equivalence rev1_early"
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
