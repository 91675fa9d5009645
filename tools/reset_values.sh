#!/bin/bash
# tools/reset_values.sh WORK CANDIDATE NAME=VALUE...
#
# What the reset of an equivalence job sets, for a candidate netlist in its
# place: eqcheck's list of the registers that the job's reset sets, run on a
# copy of WORK/job.yaml whose candidate is CANDIDATE (a path below WORK). Each
# NAME must stand in that list as set to VALUE. The list gives the state of
# the kit's scan flops as their model keeps it, which is IQN, the complement
# of the register's value, so VALUE is turned over before the lookup; a
# register that resets to 1 among the names shows that this holds. A line
# of the list starts with set, unset, or shown for an unset register that a
# port may show. With
# RESET_CYCLES set, the copy's reset is held for that many cycles in place of
# the job's.

set -euo pipefail

work=$(realpath "$1")
candidate=$2
shift 2
cd "$work"
[[ -f job.yaml ]] || { echo "FAIL reset_values: no job.yaml in $work"; exit 1; }
[[ -f $candidate ]] || { echo "FAIL reset_values: no $candidate in $work"; exit 1; }

# the second path of input_paths is the candidate's
awk -v c="$candidate" '/^  - \[/ { n++; if (n == 2) { sub(/\[\x27[^\x27]*\x27/, "[\x27" c "\x27") } } { print }' \
    job.yaml > job_resets.yaml
grep -q "\['$candidate'" job_resets.yaml || { echo "FAIL reset_values: the candidate was not put into the job"; exit 1; }
if [[ -n ${RESET_CYCLES:-} ]]; then
    [[ $RESET_CYCLES =~ ^[1-9][0-9]*$ ]] || { echo "FAIL reset_values: RESET_CYCLES is not a count: $RESET_CYCLES"; exit 1; }
    grep -q '^reset_cycles: [0-9]*$' job_resets.yaml || { echo "FAIL reset_values: the job has no reset_cycles line"; exit 1; }
    sed -i "s/^reset_cycles: [0-9]*$/reset_cycles: $RESET_CYCLES/" job_resets.yaml
fi
grep -E '^reset_cycles: ' job_resets.yaml || { echo "FAIL reset_values: the job has no reset"; exit 1; }

status=0
eqcheck resets --config job_resets.yaml --design 2 > resets.txt 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
    tail -5 resets.txt
    echo "FAIL reset_values: eqcheck resets ended with exit $status"
    exit 1
fi
grep -qE '^[0-9]+ set, ' resets.txt || { echo "FAIL reset_values: resets.txt has no count line"; exit 1; }

failed=0
for item in "$@"; do
    name=${item%%=*}
    value=${item#*=}
    [[ $value == 0 || $value == 1 ]] || { echo "FAIL reset_values: $item: the value is not 0 or 1"; exit 1; }
    state=$((1 - value))
    line=$(grep -E "^(set [01]|unset|shown) ${name//./\\.}\\$" resets.txt || true)
    if [[ $(grep -c . <<< "$line") -ne 1 || -z $line ]]; then
        echo "FAIL reset_values: $name stands $(grep -c . <<< "$line") times in the list"
        failed=1
    elif [[ $line == "set $state "* ]]; then
        echo "PASS reset_values: $name is set to $value by the reset ($line)"
    else
        echo "FAIL reset_values: $name is not set to $value by the reset ($line)"
        failed=1
    fi
done
head -1 resets.txt
exit $failed
