#!/usr/bin/env bash
# ============================================================================
# stage.sh : run one test stage and record its result
# ============================================================================
# A stage that fails, crashes or runs past its time limit is recorded as
# failed. The script itself always exits 0 so that make goes on to the next
# stage; the closing summary counts the result files.

set -u

# Closing summary: one line per stage, then the counts
if [ "${1:-}" = --summary ]; then
    results=$2
    shift 2
    passed=0
    failed=0
    echo
    for stage in "$@"; do
        result=fail
        seconds=-
        [ -f "$results/$stage.result" ] && read -r result seconds < "$results/$stage.result"
        [ -f "$results/$stage.result" ] || result="fail (did not run)"
        printf '%-6s %-24s %6s s\n' "$result" "$stage" "$seconds"
        if [ "$result" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

name=$1
results=$2
shift 2
limit=${STAGE_LIMIT:-2400}
log=$results/$name.log
mkdir -p "$results"
rm -f "$results/$name.result"

start=$(date +%s)
echo "start $name: $*"
timeout -k 30 "$limit" "$@" > "$log" 2>&1 < /dev/null
status=$?
seconds=$(( $(date +%s) - start ))

note=""
if [ $status -eq 0 ]; then
    result=pass
elif [ $status -eq 124 ] || [ $status -eq 137 ]; then
    result=fail
    note=" (over the $limit s limit)"
else
    result=fail
    note=" (exit $status)"
fi
echo "$result $seconds" > "$results/$name.result"

printf '%-4s  %-24s %5d s%s\n' "$result" "$name" "$seconds" "$note"
if [ $result = fail ]; then
    tail -n 30 "$log" | sed 's/^/      | /'
    echo "      | full log: $log"
fi
exit 0
