#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and simulate the search engine testbench
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/engine/sim
mkdir -p "$out"
rtl="$root/rtl/search/search_engine_eval.v $root/rtl/search/search_engine_tree.v $root/rtl/search/search_engine.v"
bench=$root/sim/unit/search_engine/tb_search_engine.v
status=0

# a run passes only on its own closing line with no failure
check() {
    local name=$1 log=$2
    if grep -Eq '^[0-9]+ passed, 0 failed$' "$log" && ! grep -q '^FAIL' "$log"; then
        echo "PASS  $name: $(grep -E '^[0-9]+ passed' "$log")"
    else
        echo "FAIL  $name: $(grep -E '^[0-9]+ passed' "$log" || echo 'no result line')"
        grep -m 5 -A 1 '^FAIL' "$log"
        status=1
    fi
    grep -E '^[0-9]+ margins compared' "$log" | sed 's/^/      /'
}

# lint
if verilator --lint-only -Wall $rtl --top-module search_engine > "$out/lint.log" 2>&1; then
    echo "PASS  lint"
else
    echo "FAIL  lint"
    head -20 "$out/lint.log"
    status=1
fi

# Icarus
if iverilog -g2005 -s tb_search_engine -o "$out/icarus.vvp" "$bench" $rtl > "$out/icarus_build.log" 2>&1; then
    vvp -n "$out/icarus.vvp" +seed=1 +rows=14 > "$out/icarus.log" 2>&1
else
    echo "build failed" > "$out/icarus.log"
fi
check "icarus" "$out/icarus.log"

# Verilator: short rows of every mode, then full 1,280-pixel rows of an
# 800-line image (top, middle and bottom rows)
if verilator --binary -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_search_engine --Mdir "$out/verilator" -o tb -j 4 \
    "$bench" $rtl > "$out/verilator_build.log" 2>&1; then
    for seed in 1 2 3; do
        "$out/verilator/tb" +seed=$seed +rows=42 > "$out/verilator_$seed.log" 2>&1
        check "verilator seed $seed" "$out/verilator_$seed.log"
    done
    "$out/verilator/tb" +seed=9 +rows=7 +width=1280 > "$out/verilator_full.log" 2>&1
    check "verilator full rows" "$out/verilator_full.log"
    "$out/verilator/tb" +seed=11 +rows=48 +width=1280 +image_height=800 > "$out/verilator_image.log" 2>&1
    check "verilator full rows of an 800-line image" "$out/verilator_image.log"
else
    echo "FAIL  verilator build"
    tail -20 "$out/verilator_build.log"
    status=1
fi

exit $status
