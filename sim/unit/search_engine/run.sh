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
        status=1
    fi
}

for margin in 0 1; do
    # lint
    if verilator --lint-only -Wall -GMARGIN_ENABLE=$margin $rtl --top-module search_engine \
        > "$out/lint_$margin.log" 2>&1; then
        echo "PASS  lint margin $margin"
    else
        echo "FAIL  lint margin $margin"
        status=1
    fi

    # Icarus
    if iverilog -g2005 -Ptb_search_engine.MARGIN_ENABLE=$margin -s tb_search_engine \
        -o "$out/icarus_$margin.vvp" "$bench" $rtl > "$out/icarus_build_$margin.log" 2>&1; then
        vvp -n "$out/icarus_$margin.vvp" +seed=1 +rows=12 > "$out/icarus_$margin.log" 2>&1
    else
        echo "build failed" > "$out/icarus_$margin.log"
    fi
    check "icarus margin $margin" "$out/icarus_$margin.log"

    # Verilator
    if verilator --binary -Wno-fatal -Wno-lint -Wno-style -GMARGIN_ENABLE=$margin \
        --top-module tb_search_engine --Mdir "$out/verilator_$margin" -o tb -j 4 \
        "$bench" $rtl > "$out/verilator_build_$margin.log" 2>&1; then
        for seed in 1 2 3; do
            "$out/verilator_$margin/tb" +seed=$seed +rows=36 > "$out/verilator_${margin}_$seed.log" 2>&1
            check "verilator margin $margin seed $seed" "$out/verilator_${margin}_$seed.log"
        done
        "$out/verilator_$margin/tb" +seed=9 +rows=6 +width=1280 > "$out/verilator_${margin}_full.log" 2>&1
        check "verilator margin $margin full rows" "$out/verilator_${margin}_full.log"
    else
        echo "FAIL  verilator build margin $margin"
        status=1
    fi
done

exit $status
