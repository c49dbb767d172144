#!/bin/bash
# Sign-off of every level and the project's own checks

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
BUILD=$(realpath -m "${BUILD:-build}")
THREADS=${THREADS:-8}
LEVELS=${LEVELS:-"hll_partition hll_slice hll_partition_eco hll_slice_eco"}
SIGNOFF_OUT=$BUILD/signoff
CHECKS=$BUILD/signoff_checks
PARTITION=$BUILD/hll_partition
SLICE=$BUILD/hll_slice
mkdir -p "$SIGNOFF_OUT" "$CHECKS"

passed=0
failed=0
results=()

# Keys of the project's own rows in the pending list
pending_keys=$(grep -v '^#' signoff/pending 2>/dev/null | awk 'NF && $1 !~ /:/ {print $1}')

# Record one result line
result() {
    local name=$1 verdict=$2 detail=$3
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        results+=("$(printf '%-24s pass  %s' "$name" "$detail")")
    else
        failed=$((failed + 1))
        if grep -qx "$name" <<< "$pending_keys"; then
            results+=("$(printf '%-24s FAIL  %s (listed in signoff/pending)' "$name" "$detail")")
        else
            results+=("$(printf '%-24s FAIL  %s' "$name" "$detail")")
        fi
    fi
}

# Run one own check and keep its log
step() {
    local name=$1
    shift
    local log=$CHECKS/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        echo "   pass ($((SECONDS - start)) s)"
        result "$name" pass "$log"
    else
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/   | /'
        result "$name" fail "$log"
    fi
}

# Build every level to GDS, then the kit update and the ECO of each level.
# A stage that fails stops the run, since nothing after it can be judged.
if [ "${1:-}" != "--checks-only" ]; then
    for target in partition slice kit-update eco-partition eco-slice; do
        echo "== make $target"
        start=$SECONDS
        make --no-print-directory BUILD="$BUILD" "$target" > "$CHECKS/make_$target.log" 2>&1 || {
            echo "   FAIL ($((SECONDS - start)) s), last lines of $CHECKS/make_$target.log:"
            tail -15 "$CHECKS/make_$target.log" | sed 's/^/   | /'
            echo "NOT SIGNED OFF: make $target failed"
            exit 1
        }
        echo "   done ($((SECONDS - start)) s)"
    done
fi

# Judge each level with the sign-off command, partition first, then the ECO
# of each on the kit update. SIGNOFF_FLAGS adds --record or --release.
if [ "${1:-}" != "--checks-only" ]; then
    for level in $LEVELS; do
        log=$SIGNOFF_OUT/$level.log
        echo "== signoff $level ${SIGNOFF_FLAGS:-}"
        start=$SECONDS
        signoff run "signoff/$level.toml" -j "$THREADS" ${SIGNOFF_FLAGS:-} --out "$SIGNOFF_OUT/$level" > "$log" 2>&1
        verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
        echo "   ${verdict:-no verdict line in $log} ($((SECONDS - start)) s)"
        if [[ $verdict == "SIGNOFF PASS"* ]]; then
            result "signoff $level" pass "$verdict"
        else
            result "signoff $level" fail "${verdict:-no verdict}"
        fi
    done
fi

# Routed netlists without physical cells, for the simulations
routed="SCAN_BUILD=$CHECKS/scan SCAN_PARTITION_DATABASE=$PARTITION/6_3_fill.odb SCAN_SLICE_DATABASE=$SLICE/layout/12_final.odb"

# Scan shift through every chain of both levels
step scan_shift_partition make --no-print-directory $routed scan-shift-partition
step scan_shift_slice make --no-print-directory $routed scan-shift-slice

# Four-state reset of both routed levels
reset="RESET_BUILD=$CHECKS/reset RESET_PARTITION_NETLIST=$CHECKS/scan/hll_partition.v RESET_SLICE_NETLIST=$CHECKS/scan/hll_slice.v"
step reset_partition make --no-print-directory $reset reset-sim-partition
step reset_slice make --no-print-directory $reset reset-sim-slice

# Clock crossings of the RTL with a random synchronizer delay, long sweep
step crossing_sweep make --no-print-directory CROSSING_BUILD="$CHECKS/crossing" CROSSING_THREADS="$THREADS" \
    SWEEP=long crossing-sweep

# Flat timing on the sign-off command's extraction of each level
step flat_timing make --no-print-directory FLAT_BUILD="$CHECKS/flat" FLAT_THREADS="$THREADS" \
    FLAT_PARTITION_EXPORT="$SIGNOFF_OUT/hll_partition" FLAT_SLICE_EXPORT="$SIGNOFF_OUT/hll_slice" flat-timing

# Delay from rst_reg_n to reg_ack on the routed slice
step reset_ack make --no-print-directory FLAT_BUILD="$CHECKS/flat" FLAT_SLICE_EXPORT="$SIGNOFF_OUT/hll_slice" \
    RESET_ACK_PARTITION_LIB="$PARTITION/views/hll_partition_SS.lib" reset-ack-delay

# Floorplan, Vt share, chains and banned cells of each routed level
step layout_partition make --no-print-directory LEVEL_BUILD="$CHECKS/layout" level-checks-partition
step layout_slice make --no-print-directory LEVEL_BUILD="$CHECKS/layout" level-checks-slice

# Clock insertion delay and skew of each level
clocks="CLOCK_BUILD=$CHECKS/clocks CLOCK_PARTITION_EXPORT=$SIGNOFF_OUT/hll_partition CLOCK_SLICE_EXPORT=$SIGNOFF_OUT/hll_slice"
step clocks_partition make --no-print-directory $clocks clock-check-partition
step clocks_slice make --no-print-directory $clocks clock-check-slice

# Banned cells and kept instances of the kit update's ECO
step eco make --no-print-directory eco-check

# Summary
echo
echo "Sign-off summary"
for line in "${results[@]}"; do
    echo "  $line"
done
echo "  clock_tree_slew          not run: the constraints set no clock-path slew limit"
echo "$passed passed, $failed failed"
if [ "${1:-}" = "--checks-only" ]; then
    [ $failed -eq 0 ] && echo "OWN CHECKS PASS: the sign-off command was not run here" || echo "OWN CHECKS FAIL"
elif [ $failed -eq 0 ]; then
    echo "SIGNED OFF: every level gives SIGNOFF PASS and every own check passes"
else
    echo "NOT SIGNED OFF"
fi
[ $failed -eq 0 ]
