#!/bin/bash
# the whole sign-off of A0, B0, B1, the 1,000 and 1,067 MHz speed grades and
# the 4K-entry derivative from a clean checkout: make signoff

set -u
cd "$(dirname "$0")/.."
root=$PWD
logs=build/signoff_steps
threads=${THREADS:-8}
start=$SECONDS

# build may be a link to a cache folder that does not exist yet
mkdir -p "$(readlink -m build)"
rm -rf "$logs"
mkdir -p "$logs"

source scripts/steps.sh

# A whole sign-off run goes on in the background beside the make steps that
# follow it, which only read the layout it judges; $(1) step name, $(2)
# configuration. signoff_wait judges it.
signoff_jobs=${SIGNOFF_JOBS:-6}
signoff_start() {
    local name=$1 config=$2
    ( code=0
      signoff run "$config" -j "$signoff_jobs" > "$logs/$name.log" 2>&1 || code=$?
      echo "$code" > "$logs/$name.code" ) &
    eval "${name}_job=$!"
}

signoff_wait() {
    local name=$1 job
    job=$(eval echo "\${${name}_job:-}")
    if [[ -z $job ]]; then
        return
    fi
    wait "$job"
    judge_verdict "$name" "$logs/$name.log" "$(cat "$logs/$name.code" 2>/dev/null || echo missing)"
    eval "${name}_job="
}

# make steps that need a layout, or fail as not run
layout_steps() {
    local layout=$1
    shift
    for step in "$@"; do
        if [[ $layout != 0 ]]; then
            result "$step" fail "not run, the layout did not reach GDS"
        else
            run_step "$step" make "$step" THREADS="$threads"
            report_step "$step"
        fi
    done
}

# A0: RTL to GDS, hand-off views afresh, the sign-off command
run_step final make final THREADS="$threads"
report_step final
a0=$(cat "$logs/final.code")
if [[ $a0 == 0 ]]; then
    rm -rf build/handoff
    run_step handoff make handoff THREADS="$threads"
    report_step handoff
    signoff_start signoff signoff/asterion_bpu.toml
else
    result handoff fail "not run, the layout did not reach GDS"
    result signoff fail "not run, the layout did not reach GDS"
fi

# simulator runs of the RTL, the bench with three seeds
for step in sim-seeds sim-x; do
    run_step "$step" make "$step"
    report_step "$step"
done

# The project's checks of the A0 layout, the trial of the B0 join included,
# since A0 is accepted only when that trial keeps the loop's margin
layout_steps "$a0" floorplan_check routed_check cell_count slvt_share routed_slvt_share clock_report equivalence_routed scan_sim eco_trial \
    liberty_corners liberty_corners_bad

# B0: the change on A0's routed database, its views and its sign-off
if [[ $a0 == 0 ]]; then
    run_step b0 make b0 THREADS="$threads"
    report_step b0
    b0=$(cat "$logs/b0.code")
else
    result b0 fail "not run, the A0 layout did not reach GDS"
    b0=1
fi
if [[ $b0 == 0 ]]; then
    rm -rf build/handoff_b0
    run_step b0_handoff make b0_handoff THREADS="$threads"
    report_step b0_handoff
    signoff_start b0_signoff signoff/asterion_bpu_b0.toml
else
    result b0_handoff fail "not run, B0 was not made"
    result b0_signoff fail "not run, B0 was not made"
fi
layout_steps "$b0" b0_report b0_budget b0_floorplan_check b0_cell_count b0_slvt_share b0_clock_report b0_scan_sim b0_liberty_corners \
    b0_equivalence b0_a0_equivalence b0_a0_equivalence_tied
run_step b0_sim_x make b0_sim_x
report_step b0_sim_x

# B1: B0's routed database rewired, its views and its project checks. Its
# sign-off starts near the end and reads B1's synthesized netlist, which the
# rewiring does not need.
if [[ $b0 == 0 ]]; then
    run_step b1 make b1 b1_synth THREADS="$threads"
    report_step b1
    b1=$(cat "$logs/b1.code")
else
    result b1 fail "not run, B0 was not made"
    b1=1
fi
if [[ $b1 == 0 ]]; then
    rm -rf build/handoff_b1
    run_step b1_handoff make b1_handoff THREADS="$threads"
    report_step b1_handoff
else
    result b1_handoff fail "not run, B1 was not made"
fi
layout_steps "$b1" b1_report b1_paths b1_floorplan_check b1_cell_count b1_slvt_share b1_clock_report b1_scan_sim b1_liberty_corners \
    b1_lef_match b1_lef_match_bad b1_equivalence b1_eco_bad b1_drc_window b1_drc_window_bad
run_step b1_sim_x make b1_sim_x
report_step b1_sim_x

# The 1,000 MHz speed grade: B0's RTL laid out anew, its views and its
# sign-off, which starts once A0's has ended, so that two run at a time
run_step 1ghz_final make 1ghz_final THREADS="$threads"
report_step 1ghz_final
grade=$(cat "$logs/1ghz_final.code")
if [[ $grade == 0 ]]; then
    rm -rf build/handoff_1ghz
    run_step 1ghz_handoff make 1ghz_handoff THREADS="$threads"
    report_step 1ghz_handoff
    signoff_wait signoff
    signoff_start signoff_1ghz signoff/asterion_bpu_1ghz.toml
else
    result 1ghz_handoff fail "not run, the layout did not reach GDS"
    result signoff_1ghz fail "not run, the layout did not reach GDS"
fi
layout_steps "$grade" 1ghz_final_report 1ghz_floorplan_check 1ghz_routed_check 1ghz_cell_count 1ghz_routed_slvt_share 1ghz_clock_report \
    1ghz_equivalence_routed 1ghz_scan_sim 1ghz_liberty_corners
run_step 1ghz_sim_x make 1ghz_sim_x
report_step 1ghz_sim_x

# The 1,067 MHz speed grade, in the same way; its sign-off starts once B0's
# has ended
run_step 1067_final make 1067_final THREADS="$threads"
report_step 1067_final
grade_1067=$(cat "$logs/1067_final.code")
if [[ $grade_1067 == 0 ]]; then
    rm -rf build/handoff_1067
    run_step 1067_handoff make 1067_handoff THREADS="$threads"
    report_step 1067_handoff
    signoff_wait b0_signoff
    signoff_start signoff_1067 signoff/asterion_bpu_1067.toml
else
    result 1067_handoff fail "not run, the layout did not reach GDS"
    result signoff_1067 fail "not run, the layout did not reach GDS"
fi
layout_steps "$grade_1067" 1067_final_report 1067_floorplan_check 1067_routed_check 1067_cell_count 1067_routed_slvt_share \
    1067_clock_report 1067_equivalence_routed 1067_scan_sim 1067_liberty_corners
run_step 1067_sim_x make 1067_sim_x
report_step 1067_sim_x

# The 4K-entry derivative: B1's function with sixteen BTB macros, laid out
# anew in its own outline, and its project checks; its sign-off starts once
# the 1,067 MHz grade's has ended
run_step 4k make 4k THREADS="$threads"
report_step 4k
derivative=$(cat "$logs/4k.code")
layout_steps "$derivative" 4k_final_report 4k_final_loop_join 4k_floorplan_check 4k_routed_check 4k_cell_count \
    4k_routed_slvt_share 4k_clock_report 4k_equivalence_routed 4k_scan_sim
run_step 4k_sim_x make 4k_sim_x
report_step 4k_sim_x

# the BTB duplicate test on the RTL of all four parts, and on its bad input;
# the corner check of the timing views on its hand-written views
for step in btb_duplicate btb_duplicate_bad liberty_corners_cases; do
    run_step "$step" make "$step"
    report_step "$step"
done

# the workload on the RTL and the routed netlists, against the model
run_step cycle_match make cycle_match
report_step cycle_match

# B1's sign-off starts once the 1,000 MHz grade's has ended, so that two run
# at a time. B0's has ended by then, since the 1,067 MHz grade's waited for it.
signoff_wait signoff
signoff_wait b0_signoff
signoff_wait signoff_1ghz
if [[ $b1 == 0 ]]; then
    signoff_start b1_signoff signoff/asterion_bpu_b1.toml
else
    result b1_signoff fail "not run, B1 was not made"
fi
signoff_wait signoff_1067
if [[ $derivative == 0 ]]; then
    signoff_start signoff_4k signoff/asterion_bpu_4k.toml
else
    result signoff_4k fail "not run, the layout did not reach GDS"
fi
signoff_wait b1_signoff
signoff_wait signoff_4k

echo
echo "summary, logs in $root/$logs"
printf '%s\n' "${summary[@]}"
grep -H -E '^SIGNOFF ' "$logs/signoff.log" "$logs/b0_signoff.log" "$logs/signoff_1ghz.log" "$logs/signoff_1067.log" \
    "$logs/b1_signoff.log" "$logs/signoff_4k.log" 2>/dev/null | sed -E 's|^.*/([a-z0-9_]+)\.log:|verdict \1 |'
echo "time $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s"
if [[ ${#open[@]} -gt 0 ]]; then
    echo "open items among the passed: ${open[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
