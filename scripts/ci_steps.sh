#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh   Run make targets in lanes and tally the results
# ==============================================================================

# Targets run in turn. "--lane N" starts a new lane with N threads, and lanes
# run side by side, each with its output kept in a log that is printed when
# every lane has ended. Without --lane the targets run in one lane with the
# caller's THREADS.

set -u

lanes=()
current=""
for word in "$@"; do
    if [ "$word" = "--lane" ]; then
        [ -z "$current" ] || lanes+=("$current")
        current="threads="
        continue
    fi
    if [ "$current" = "threads=" ]; then
        current="threads=$word"
        continue
    fi
    [ -n "$current" ] || current="threads=${THREADS:-}"
    current="$current $word"
done
[ -z "$current" ] || lanes+=("$current")

run_lane() {
    local threads=$1
    shift
    local passed=0 failed=0 target
    local start=$SECONDS began
    for target in "$@"; do
        echo "=== $target"
        began=$SECONDS
        if make --no-print-directory "$target" ${threads:+THREADS=$threads}; then
            echo "=== $target: PASS ($((SECONDS - began)) s)"
            echo "$target" >> "$passed_file"
            passed=$((passed + 1))
        else
            echo "=== $target: FAIL ($((SECONDS - began)) s)"
            failed=$((failed + 1))
            echo "$target" >> "$missed_file"
        fi
    done
    echo "lane: $passed passed, $failed failed ($((SECONDS - start)) s)"
}

logs=$(mktemp -d)
missed_file=$logs/missed
passed_file=$logs/passed
: > "$missed_file"
: > "$passed_file"

# One lane runs in the foreground, so its output streams as before
if [ "${#lanes[@]}" -eq 1 ]; then
    read -r spec targets <<< "${lanes[0]}"
    run_lane "${spec#threads=}" $targets
else
    index=0
    pids=()
    for lane in "${lanes[@]}"; do
        read -r spec targets <<< "$lane"
        run_lane "${spec#threads=}" $targets > "$logs/lane$index.log" 2>&1 &
        pids+=($!)
        index=$((index + 1))
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done
    for log in "$logs"/lane*.log; do
        cat "$log"
    done
fi

failed=$(grep -c . "$missed_file")
passed=$(grep -c . "$passed_file")
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(tr '\n' ' ' < "$missed_file")"
fi
echo "ci: $passed passed, $failed failed"
rm -rf "$logs"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
