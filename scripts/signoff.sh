#!/bin/bash
# the whole sign-off of A0 from a clean checkout: make signoff

set -u
cd "$(dirname "$0")/.."
root=$PWD
logs=build/signoff_steps
config=signoff/asterion_bpu.toml
threads=${THREADS:-8}
start=$SECONDS

# build may be a link to a cache folder that does not exist yet
mkdir -p "$(readlink -m build)"
rm -rf "$logs"
mkdir -p "$logs"

source scripts/steps.sh

# RTL to GDS
run_step final make final THREADS="$threads"
report_step final
layout=$(cat "$logs/final.code")

# hand-off views, written afresh, and the sign-off command
verdict="SIGNOFF (not run)"
if [[ $layout == 0 ]]; then
    rm -rf build/handoff
    run_step handoff make handoff THREADS="$threads"
    report_step handoff

    code=0
    signoff run "$config" -j "$threads" > "$logs/signoff.log" 2>&1 || code=$?
    judge_verdict signoff "$logs/signoff.log" "$code"
    verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -1)
    verdict=${verdict:-"SIGNOFF (no verdict, exit $code)"}
else
    for step in handoff signoff; do
        result "$step" fail "not run, the layout did not reach GDS"
    done
fi

# simulator runs of the RTL
for step in sim sim-x; do
    run_step "$step" make "$step"
    report_step "$step"
done

# The project's checks of the layout, the trial of the B0 join included,
# since A0 is accepted only when that trial keeps the loop's margin
for step in floorplan_check cell_count slvt_share clock_report equivalence_routed scan_sim eco_trial; do
    if [[ $layout != 0 ]]; then
        result "$step" fail "not run, the layout did not reach GDS"
    elif ! grep -qE "^$step:" Makefile tools/*.mk; then
        result "$step" fail "not run, no make target $step"
    else
        run_step "$step" make "$step" THREADS="$threads"
        report_step "$step"
    fi
done

echo
echo "summary, logs in $root/$logs"
printf '%s\n' "${summary[@]}"
echo "$verdict"
echo "time $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s"
if [[ ${#open[@]} -gt 0 ]]; then
    echo "open items among the passed: ${open[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
