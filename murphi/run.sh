#!/bin/sh
# ============================================================================
# run.sh : check each protocol model and each design rule turned off
# ============================================================================
# Usage: run.sh BUILD_DIR. Exits non-zero when a model fails, when a design
# rule switched off is not caught, or when a run does not finish in time.
set -u
build=${1:?build folder}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"
status=0

check() {
    name=$1; source=$2; expect=$3
    rumur "$source" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1 || { echo "FAIL $name: rumur"; status=1; return; }
    gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1 || { echo "FAIL $name: gcc"; status=1; return; }
    timeout 300 "$build/$name" > "$build/$name.log" 2>&1
    code=$?
    if [ $code -eq 124 ]; then echo "FAIL $name: over five minutes"; status=1; return; fi
    states=$(grep -E '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | awk '{print $1}')
    if grep -q "No error found" "$build/$name.log"; then outcome=pass
    elif grep -q "error(s) found" "$build/$name.log"; then outcome=error
    else echo "FAIL $name: no verdict in the log"; status=1; return; fi
    detail=$(grep -m1 -E 'failed|deadlock|assertion|error:' "$build/$name.log" | sed 's/^[[:space:]]*//')
    if [ "$outcome" = "$expect" ]; then
        echo "ok   $name: $outcome, $states states ${detail:+($detail)}"
    else
        echo "FAIL $name: expected $expect, got $outcome ${detail:+($detail)}"
        status=1
    fi
}

for model in frame_store checker_ring; do
    [ -f "$here/$model.m" ] || { echo "FAIL $model: model missing"; status=1; continue; }
    check "$model" "$here/$model.m" pass
    for rule in $(sed -n 's/^  \([A-Z_]*\) *: true;.*/\1/p' "$here/$model.m"); do
        sed "s/^  $rule *: true;/  $rule : false;/" "$here/$model.m" > "$build/${model}_no_$rule.m"
        check "${model}_no_$rule" "$build/${model}_no_$rule.m" error
    done
done
exit $status
