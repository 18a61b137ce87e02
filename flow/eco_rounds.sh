#!/bin/bash
# -----------------------------------------------------------------------------
# eco_rounds.sh  Sign-off-driven ECO rounds on the routed database
# -----------------------------------------------------------------------------

set -euo pipefail

: "${ROS_ROOT:?}" "${ROS_VARIANTS:?}" "${ROS_RESULTS:?}" "${SIGNOFF:?}" "${JOBS:?}"
: "${ROS_ECO_CLOCK_LIBS:?}" "${ROS_ECO_LEAD:?}" "${ROS_ECO_LEAD_TOLERANCE:?}"
rounds=${ROS_ECO_ROUNDS:-3}
ROS_ECO_MARGINS=${ROS_ECO_MARGINS:-}

# Measurements of a flow built outside build/flow (ROS_WORK) stay beside it
work=${ROS_VARIANTS%/results/ihp-sg13g2/ros}
if [ "$work" = "$ROS_ROOT/build/flow" ]; then
    measures=$ROS_ROOT/build/signoff/eco
else
    measures=$work/signoff/eco
fi
mkdir -p "$measures"

# Measurement of one database
# The timing groups of sign-off extract the database and write the slack and
# violator reports that the next round repairs from. Their verdict is only a
# measurement, so it may fail; a missing report stops the stage.
measure() {
    local name=$1 results=$2
    local out=$measures/$name
    echo "eco: measuring $results in $out"
    "$SIGNOFF" run signoff/ros.toml -j "$JOBS" --only slack,electrical,antenna \
        -D results="$results" --out "$out" > "$out.log" 2>&1 || true
    grep -E '^(PASS|FAIL|OPEN|ERROR)  (slack|electrical|antenna) |^SIGNOFF' "$out.log" || true
    for spef in slow_1p08V_125C fast_1p32V_m40C; do
        if [ ! -s "$out/parasitics/$spef.spef" ]; then
            echo "eco: ERROR sign-off wrote no $spef parasitics for $results (see $out.log)"
            exit 1
        fi
    done

    # SRAM clock leads at the slow corner on the same parasitics
    ROS_CLOCK_CORNER=slow ROS_CLOCK_ODB="$results/6_final.odb" ROS_CLOCK_SDC="$results/6_final.sdc" \
        ROS_CLOCK_SPEF="$out/parasitics/slow_1p08V_125C.spef" ROS_CLOCK_LIBS="$ROS_ECO_CLOCK_LIBS" \
        ROS_CLOCK_NETS=clk_core ROS_CLOCK_OUT="$out/clock_slow.tsv" \
        openroad -no_init -no_splash -exit -threads "$JOBS" scripts/clock_report.tcl > "$out/clock_slow.log" 2>&1 || {
        tail -n 20 "$out/clock_slow.log"
        echo "eco: ERROR no clock trace of $results"
        exit 1
    }
}

cd "$ROS_ROOT"
source=$ROS_RESULTS
round=0
while :; do
    measure "round$round" "$source"
    status=0
    python3 scripts/eco_left.py "$measures/round$round/report.json" --margin $ROS_ECO_MARGINS \
        --leads "$measures/round$round/clock_slow.tsv" --lead "$ROS_ECO_LEAD" --tolerance "$ROS_ECO_LEAD_TOLERANCE" || status=$?
    if [ "$status" -eq 0 ]; then
        break
    fi
    if [ "$status" -ne 1 ] && [ "$status" -ne 3 ]; then
        echo "eco: ERROR the measurement of $source could not be read"
        exit 1
    fi

    # Leads left off are not a sign-off item: they stand as measured once
    # no round is left or the last round found no nearer tap.
    if [ "$status" -eq 3 ]; then
        if [ "$round" -ge "$rounds" ]; then
            echo "eco: SRAM clock leads are left off after $rounds rounds on $source (listed above)"
            break
        fi
        if [ "$round" -gt 0 ] && grep -q "^retap: 0 of" "$work/logs/ihp-sg13g2/ros/eco_$round/6_0_eco.log" 2>/dev/null; then
            echo "eco: SRAM clock leads are left off on $source, where no nearer tap was found (listed above)"
            break
        fi
    elif [ "$round" -ge "$rounds" ]; then
        echo "eco: FAIL misses are left after $rounds rounds on $source (listed above)"
        exit 1
    fi

    round=$((round + 1))
    make --no-print-directory eco-round ROS_ECO_NAME="eco_$round" ROS_ECO_FROM="$source" \
        ROS_ECO_MEASURE="$measures/round$((round - 1))" ROS_ECO_LEADS="$measures/round$((round - 1))/clock_slow.tsv"
    source=$ROS_VARIANTS/eco_$round
done

ln -sfn "$(basename "$source")" "$ROS_VARIANTS/signed"
echo "eco: $round rounds; the signed database is $source"
