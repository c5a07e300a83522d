#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one fails, and the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/   | /'
    fi
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF|FIGURE|figures:)|^  +fail " "$log" | head -40 | sed 's/^/   > /' || true
}

# reference model and its vectors
step model python3 -m pytest -q tests/test_model.py
step vectors python3 tests/gen_vectors.py --check

# specification, testbenches and mutants on RTL
step lane_function signoff run signoff/lzc_lane.toml --only lock,design,bench,mutants --out "$out/lane_function"
step top_function signoff run signoff/lzc_top.toml --only lock,design,bench,mutants --out "$out/top_function"

# lane flow through placement, and its netlist against the RTL
step lane_flow make lane-place
step lane_equivalence make lane-equiv
step lane_floorplan python3 checks/floorplan_targets.py --level lzc_lane --def build/lzc_lane/7_place.def \
    --flow flow/lane_global.tcl flow/lane_place.tcl --stitched

# the floorplan check must refuse a lane whose west SRAM column faces away from the middle
bad_floorplan() {
    sed -E '/fakeram7_64x256/ s/\) FN( |;)/) N\1/' build/lzc_lane/7_place.def > "$out/lane_bad_orientation.def"
    ! python3 checks/floorplan_targets.py --level lzc_lane --def "$out/lane_bad_orientation.def" \
        --flow flow/lane_global.tcl flow/lane_place.tcl --stitched
}
step lane_floorplan_refuses_bad bad_floorplan

# constraints of both levels against their limits, before routing
step lane_early signoff run signoff/lzc_lane.toml --early build/lzc_lane/7_place.def --out "$out/lane_early"
step lane_views make lane-views
step top_synthesis make top-synth
step top_early signoff run signoff/lzc_top.toml --early build/lzc_top/synth.v --out "$out/top_early"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
