# step results for .ci/run and scripts/signoff.sh, sourced by both; the caller
# sets logs, the folder of the step logs

passed=0
failed=0
open=()
summary=()

result() {
    local name=$1 status=$2 detail=$3 line
    if [[ $status == pass ]]; then
        passed=$((passed + 1))
        line=$(printf 'PASS %-18s %s' "$name" "$detail")
    elif [[ $status == open ]]; then
        passed=$((passed + 1))
        open+=("$name")
        line=$(printf 'OPEN %-18s %s' "$name" "$detail")
    else
        failed=$((failed + 1))
        line=$(printf 'FAIL %-18s %s' "$name" "$detail")
    fi
    summary+=("$line")
    echo "$line"
}

# A sign-off run passes only with exit 0, the verdict PARTIAL or PASS and a
# PASS line for each check asked for. lock may be N/A, where the checkout has
# no locked limits beside it. Any other line of a check, or a FAIL line
# anywhere, fails the run.
judge_signoff() {
    local name=$1 log=$2 code=$3 wanted=$4 verdict bad missing="" check
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
    bad=$(grep -E '^\s*FAIL\b|^[A-Z/]+ +[a-z_]+ ' "$log" | grep -vE '^(PASS|N/A) ' | head -3 | tr -s ' ' | paste -sd ';')
    bad+=$(grep -E '^N/A ' "$log" | grep -vE '^N/A +lock ' | head -3 | tr -s ' ' | paste -sd ';')
    for check in $wanted; do
        grep -qE "^PASS +$check " "$log" || missing+=" $check"
    done
    if [[ $code -eq 0 && $verdict =~ ^SIGNOFF\ (PARTIAL|PASS) && -z $missing && -z $bad ]]; then
        result "$name" pass "$(echo $wanted | tr ' ' ',') passed; $(grep -E '^(N/A|figures:) ' "$log" | tr -s ' ' | paste -sd ';')"
    else
        result "$name" fail "exit $code; ${missing:+not passed:$missing; }${bad:+$bad; }${verdict:-no verdict} (log $log)"
    fi
}

# The whole sign-off passes only with exit 0 and SIGNOFF PASS. SIGNOFF OPEN,
# also exit 0, means that every failure stands in the pending list.
judge_verdict() {
    local name=$1 log=$2 code=$3 verdict
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
    if [[ $code -eq 0 && $verdict =~ ^SIGNOFF\ PASS ]]; then
        result "$name" pass "$verdict"
    elif [[ $code -eq 0 && $verdict =~ ^SIGNOFF\ OPEN ]]; then
        result "$name" open "$verdict"
    else
        result "$name" fail "exit $code; ${verdict:-no verdict} (log $log)"
    fi
}

# a make step passes on exit 0; its PASS and FAIL lines are shown
run_step() {
    local name=$1
    shift
    local code=0
    "$@" > "$logs/$name.log" 2>&1 || code=$?
    echo "$code" > "$logs/$name.code"
}

# The check results and figures of a log, each figure labelled by the stage
# that printed it and shown once, with its last value in that stage. Figures
# ahead of the first layout stage are synthesis counts. A layout stage or
# report run is named by its log, whose name starts with the stage number,
# and a report shown in place of the log by its own file name.
step_figures() {
    awk -v shown="${1##*/}" '
        function stage_name(stem) {
            if (stem ~ /^1_/) return "synthesis"
            if (stem ~ /^2_/) return "floorplan"
            if (stem ~ /^3_/) return "placed"
            if (stem ~ /^4_/) return "clock tree"
            if (stem ~ /^5_1_/) return "global route"
            if (stem ~ /^[56]_/) return "routed"
            gsub(/_/, " ", stem)
            return stem
        }
        function show(key, text) {
            if (!(key in value)) {
                order[++count] = key
            }
            value[key] = substr(text, 1, 260)
        }
        BEGIN {
            stage = shown ~ /^[0-9]_/ ? stage_name(shown) : "synthesis"
        }
        /^Running [^ ]+, stage [^ ]+$/ {
            stage = stage_name($4)
        }
        / tee [^ ]*\/logs\/[^ ]+\.log\)?$/ {
            stem = $NF
            sub(/\)$/, "", stem)
            sub(/.*\//, "", stem)
            sub(/\.log$/, "", stem)
            stage = stage_name(stem)
        }
        /^(PASS|FAIL) / {
            show(NR, $0)
            next
        }
        /Verdict:/ {
            sub(/.*Verdict: /, "")
            show(NR, $0)
            next
        }
        /^(cells|slvt_pct|worst slack|tns) / {
            show(stage SUBSEP $1, stage " " $0)
            next
        }
        /^Design area .* utilization/ {
            sub(/\.$/, "")
            show(stage SUBSEP "area", stage " design area " substr($0, 13))
            next
        }
        /utilization [0-9.]+% after growth/ {
            match($0, /utilization [0-9.]+%/)
            show(stage SUBSEP "estimate", stage " estimate " substr($0, RSTART, RLENGTH))
        }
        END {
            for (entry = 1; entry <= count; entry++) {
                print value[order[entry]]
            }
        }
    ' "$1"
}

# A project check that fails while signoff/pending lists its name (a key
# without a colon) is an open item: it is shown as OPEN and lets the run go
# on, as the sign-off rules allow.
report_step() {
    local name=$1 shown=${2:-$logs/$1.log} detail code pending
    code=$(cat "$logs/$name.code" 2>/dev/null || echo missing)
    if [[ $code == 0 ]]; then
        detail=$(step_figures "$shown" | paste -sd ';')
        result "$name" pass "${detail:-exit 0}"
        return
    fi
    detail=$(grep -E '^FAIL |Verdict:|Error|\*\*\*' "$logs/$name.log" | sed -E 's/.*Verdict: //' | cut -c1-200 | head -4 | paste -sd ';')
    pending=$(grep -sE "^$name[[:space:]]" signoff/pending | head -1)
    if [[ -n $pending ]]; then
        result "$name" open "exit $code, listed in signoff/pending; $detail"
    else
        result "$name" fail "exit $code; ${detail:-see $logs/$name.log}"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}
