#!/usr/bin/env bash
# Landing checks. Three groups run side by side (the lane's function checks, the top's, and the layout
# chain); every step runs even when an earlier one fails, and the summary line counts them all.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/ci
rm -rf "$out"
mkdir -p "$out/status"

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$out/status/$name"
    else
        echo "FAIL $((SECONDS - start))" > "$out/status/$name"
    fi
}

# the floorplan check must refuse a lane whose west SRAM column faces away from the middle
bad_floorplan() {
    sed -E '/fakeram7_64x256/ s/\) FN( |;)/) N\1/' build/lzc_lane/7_place.def > "$out/lane_bad_orientation.def"
    ! python3 checks/floorplan_targets.py --level lzc_lane --def "$out/lane_bad_orientation.def" \
        --flow flow/lane_global.tcl flow/lane_place.tcl --stitched
}

# and a lane whose first scan input in the NETS section is cut from its chain
cut_chain() {
    awk '/^NETS/ {nets = 1} nets && !done && / SI \)/ {sub(/ SI \)/, " SI_CUT )"); done = 1} {print}' \
        build/lzc_lane/7_place.def > "$out/lane_cut_chain.def"
    ! python3 checks/floorplan_targets.py --level lzc_lane --def "$out/lane_cut_chain.def" \
        --flow flow/lane_global.tcl flow/lane_place.tcl --stitched
}

steps=(model vectors lane_function top_function top_known_outputs top_known_outputs_refuses_unreset
       snapshot_handshake snapshot_handshake_refuses_early_take
       lane_flow lane_equivalence lane_floorplan lane_floorplan_refuses_bad lane_chain_refuses_cut
       scan_shift scan_shift_refuses_broken lane_views lane_early top_synthesis top_early)

# reference model and its vectors
step model python3 -m pytest -q tests/test_model.py
step vectors python3 tests/gen_vectors.py --check

# specification, testbenches, coverage and mutants on RTL, one group per level
step lane_function signoff run signoff/lzc_lane.toml --only lock,design,bench,coverage,mutants --out "$out/lane_function" &
step top_function signoff run signoff/lzc_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function" &

# no control output of the top unknown after reset, in a four-state run of the RTL, and the counter snapshot
# handshake under short resets of either domain
(
    step top_known_outputs make top-known-outputs CHECKS_OUT="$out/own"
    step top_known_outputs_refuses_unreset make top-known-outputs-refuses-unreset CHECKS_OUT="$out/own"
    step snapshot_handshake make snapshot-handshake CHECKS_OUT="$out/own"
    step snapshot_handshake_refuses_early_take make snapshot-handshake-refuses-early-take CHECKS_OUT="$out/own"
) &

# lane flow through placement, its netlist against the RTL, the floorplan targets, and the early
# constraint checks of both levels
(
    step lane_flow make lane-place
    step lane_equivalence make lane-equiv
    step lane_floorplan python3 checks/floorplan_targets.py --level lzc_lane --def build/lzc_lane/7_place.def \
        --flow flow/lane_global.tcl flow/lane_place.tcl --stitched
    step lane_floorplan_refuses_bad bad_floorplan
    step lane_chain_refuses_cut cut_chain
    step scan_shift make scan-shift CHECKS_OUT="$out/own"
    step scan_shift_refuses_broken make scan-shift-refuses-broken CHECKS_OUT="$out/own"
    step lane_views make lane-views
    step lane_early signoff run signoff/lzc_lane.toml --early build/lzc_lane/7_place.def --out "$out/lane_early"
    step top_synthesis make top-synth
    step top_early signoff run signoff/lzc_top.toml --early build/lzc_top/synth.v --out "$out/top_early"
) &

wait

passed=0
failed=0
for name in "${steps[@]}"; do
    log="$out/$name.log"
    if [ -f "$out/status/$name" ]; then
        read -r verdict seconds < "$out/status/$name"
    else
        verdict=FAIL
        seconds=0
        echo "step did not run" >> "$log"
    fi
    echo "== $name: $verdict ($seconds s)"
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|FIGURE|figures:)|^ +fail |^[0-9]+ passed|misses$" "$log" | head -30 | sed 's/^/   > /'
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -15 "$log" | sed 's/^/   | /'
    fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
