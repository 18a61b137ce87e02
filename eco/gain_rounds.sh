#!/bin/bash
# -----------------------------------------------------------------------------
# gain_rounds.sh  Sign-off measurement and repair rounds of ECO 1
# -----------------------------------------------------------------------------

set -euo pipefail

: "${ROS_ROOT:?}" "${ROS_VARIANTS:?}" "${SIGNOFF:?}" "${JOBS:?}"
rounds=${ROS_GAIN_ROUNDS:-2}
measures=$ROS_ROOT/build/signoff/gain_eco
mkdir -p "$measures"

# Measurement of one database
# The timing groups of sign-off extract it and write the slack and violator
# reports that a round repairs from. A missing report stops the stage.
measure() {
    local name=$1 results=$2
    local out=$measures/$name
    echo "gain: measuring $results in $out"
    "$SIGNOFF" run signoff/ros_gain.toml -j "$JOBS" --only slack,electrical,antenna \
        -D results="$results" --out "$out" > "$out.log" 2>&1 || true
    grep -E '^(PASS|FAIL|OPEN|ERROR)  (slack|electrical|antenna) |^SIGNOFF' "$out.log" || true
    for spef in slow_1p08V_125C fast_1p32V_m40C; do
        if [ ! -s "$out/parasitics/$spef.spef" ]; then
            echo "gain: ERROR sign-off wrote no $spef parasitics for $results (see $out.log)"
            exit 1
        fi
    done
}

cd "$ROS_ROOT"
source=$ROS_VARIANTS/gain_eco
round=0
while :; do
    measure "round$round" "$source"
    status=0
    python3 scripts/eco_left.py "$measures/round$round/report.json" || status=$?
    if [ "$status" -eq 0 ]; then
        break
    fi
    if [ "$status" -ne 1 ]; then
        echo "gain: ERROR the measurement of $source could not be read"
        exit 1
    fi
    if [ "$round" -ge "$rounds" ]; then
        echo "gain: FAIL misses are left after $rounds rounds on $source (listed above)"
        exit 1
    fi

    round=$((round + 1))
    make --no-print-directory eco-round ROS_ECO_NAME="gain_fix_$round" ROS_ECO_FROM="$source" \
        ROS_ECO_MEASURE="$measures/round$((round - 1))"
    cp "$ROS_VARIANTS/gain_eco/scan_chains.txt" "$ROS_VARIANTS/gain_fix_$round/"
    source=$ROS_VARIANTS/gain_fix_$round
done

ln -sfn "$(basename "$source")" "$ROS_VARIANTS/gain"
echo "gain: $round repair rounds; the ECO database is $source"
