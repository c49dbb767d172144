#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
BUILD=${BUILD:-build/ci}
THREADS=${THREADS:-6}
FAST_THREADS=${FAST_THREADS:-6}
SIGNOFF_OUT=$BUILD/signoff
RESULTS=$BUILD/results.txt
mkdir -p "$BUILD" "$SIGNOFF_OUT"
rm -f "$RESULTS"

# Run one named step, keep its log and add its result to the results file
step() {
    local name=$1
    shift
    local log=$BUILD/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        echo "pass $name" >> "$RESULTS"
        echo "   pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$RESULTS"
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/   | /'
    fi
}

# Signoff runs end in a verdict line, which must not be FAIL or ERROR
signoff_step() {
    signoff run "$@" -j "$THREADS"
    local status=$?
    [ $status -eq 0 ] || return $status
}

# The fast grade's checks run beside release 1.0's, on threads of their own:
# the kit update's views and the fast partition through global placement with
# its gate, equivalence and floorplan check, then the function of both fast
# levels, which read those views, and the early sign-off of both fast levels.
# Their configurations name the build folder as a variable. Their progress
# goes to a log of its own.
fast_checks() {
    local build_var="-D build=$BUILD"
    step partition_gate_fast make BUILD="$BUILD" TOOL_THREADS="$FAST_THREADS" fast-partition-gate
    step partition_equivalence_fast make BUILD="$BUILD" TOOL_THREADS="$FAST_THREADS" \
        EQUIVALENCE_DATABASE="$PWD/$BUILD/fast/hll_partition/3_3_scan_stitch.odb" fast-partition-equivalence
    step partition_floorplan_fast make BUILD="$BUILD" TOOL_THREADS="$FAST_THREADS" fast-partition-checks
    step function_partition_fast signoff_step signoff/hll_partition_fast.toml $build_var --only lock,design,bench \
        --out "$SIGNOFF_OUT/function_partition_fast"
    step function_slice_fast signoff_step signoff/hll_slice_fast.toml $build_var --only lock,design,bench \
        --out "$SIGNOFF_OUT/function_slice_fast"
    step early_partition_fast signoff_step signoff/hll_partition_fast.toml $build_var \
        --early "$BUILD/fast/hll_partition/3_3_scan_stitch.def" --out "$SIGNOFF_OUT/early_partition_fast"
    step slice_synthesis_fast make BUILD="$BUILD" TOOL_THREADS="$FAST_THREADS" fast-partition-views fast-slice-synth
    step early_slice_fast signoff_step signoff/hll_slice_fast.toml $build_var \
        --early "$BUILD/fast/hll_slice/synth/hll_slice.v" --out "$SIGNOFF_OUT/early_slice_fast"
}
fast_checks > "$BUILD/fast_checks.log" 2>&1 &
fast_pid=$!

# Reference model
step model python3 -m pytest -q model

# Function of the slice and of the partition where it stands
step function_slice signoff_step signoff/hll_slice.toml --only lock,design,bench,mutants,coverage \
    --out "$SIGNOFF_OUT/function_slice"
step function_partition signoff_step signoff/hll_partition.toml --only lock,design,bench,coverage \
    --out "$SIGNOFF_OUT/function_partition"

# Clock crossings of the RTL with a random synchronizer delay, short sweep
step crossing_sweep make BUILD="$BUILD" CROSSING_THREADS="$THREADS" SWEEP=short crossing-sweep

# Partition flow through global placement, with its gate
step partition_gate make BUILD="$BUILD" TOOL_THREADS="$THREADS" partition-gate

# Equivalence of the last netlist of that flow with the RTL
step partition_equivalence make BUILD="$BUILD" TOOL_THREADS="$THREADS" \
    EQUIVALENCE_DATABASE="$PWD/$BUILD/hll_partition/3_3_scan_stitch.odb" partition-equivalence

# Floorplan and scan targets on the placed partition
step partition_floorplan make BUILD="$BUILD" TOOL_THREADS="$THREADS" partition-checks

# Scan shift through the partition's chains, and reset from unknown values
step partition_scan_shift make BUILD="$BUILD" TOOL_THREADS="$THREADS" scan-shift-partition
step partition_reset make BUILD="$BUILD" TOOL_THREADS="$THREADS" reset-sim-partition

# Constraints and taps before routing, on every level
step early_partition signoff_step signoff/hll_partition.toml \
    --early "$BUILD/hll_partition/3_3_scan_stitch.def" --out "$SIGNOFF_OUT/early_partition"
step slice_synthesis make BUILD="$BUILD" TOOL_THREADS="$THREADS" slice-synth
step early_slice signoff_step signoff/hll_slice.toml \
    --early "$BUILD/hll_slice/synth/hll_slice.v" --out "$SIGNOFF_OUT/early_slice"
step slice_reset make BUILD="$BUILD" TOOL_THREADS="$THREADS" reset-sim-slice

# The fast grade's checks
wait $fast_pid
echo "== fast grade (log in $BUILD/fast_checks.log)"
sed 's/^/   /' "$BUILD/fast_checks.log"

# Summary
passed=$(grep -c "^pass " "$RESULTS")
failed=$(grep -c "^FAIL " "$RESULTS")
grep "^FAIL " "$RESULTS" | sed 's/^FAIL /failed: /'
echo "$passed passed, $failed failed"
[ "$passed" -eq 21 ] || echo "FAIL: $passed steps passed and 21 were expected"
[ "$failed" -eq 0 ] && [ "$passed" -eq 21 ]
