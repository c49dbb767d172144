#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
BUILD=${BUILD:-build/ci}
THREADS=${THREADS:-6}
SIGNOFF_OUT=$BUILD/signoff
mkdir -p "$BUILD" "$SIGNOFF_OUT"
passed=0
failed=0
failures=()

# Run one named step and keep its log
step() {
    local name=$1
    shift
    local log=$BUILD/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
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

# Summary
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
