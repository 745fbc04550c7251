#!/bin/bash
# ============================================================================
# run_checker_mutants.sh : planted faults the checker tests must catch
# ============================================================================
# Each fault is applied to a copy of the checker RTL (or of the flow
# constraints) under build/checker/mutants and must make its check fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/checker/mutants
cases="holes stall pad hold"
lines=12
mkdir -p "$build/cases"

fifo=$root/rtl/common/async_fifo.v
if ! iverilog -g2012 -o /dev/null "$root/rtl/common/sync_bit.v" "$fifo" 2> /dev/null; then
    fifo=$build/async_fifo.v
    sed -e '/^    reg  \[PTR-1:0\] rd_gray;$/d' \
        -e 's/^    reg  \[PTR-1:0\] wr_gray;$/    reg  [PTR-1:0] wr_gray;\n    reg  [PTR-1:0] rd_gray;/' \
        "$root/rtl/common/async_fifo.v" > "$fifo"
fi

for case in $cases; do
    python3 "$root/sim/unit/checker/checker_cases.py" "$case" --lines $lines \
        --out "$build/cases/$case" > /dev/null || { echo "FAIL generator $case"; exit 1; }
done

# name | file | sed expression
mutants="
threshold|consistency_checker.v|s/distance <= {3'd0, frame_threshold}/distance < {3'd0, frame_threshold}/
priority|hole_fill.v|s/8'b???????1: first_vector = middle_left;/8'b???????1: first_vector = middle_right;/
pad_row|hole_fill.v|s/if (center_pad)/if (1'b0)/
ring_slack|consistency_checker.v|s/localparam AHEAD         = 6;/localparam AHEAD         = 8;/
fill_count|hole_fill.v|s/h3_count >= fill_min/h3_count > fill_min/
"

run_mutant() {
    local name=$1 file=$2 expression=$3
    local dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$root"/rtl/checker/*.v "$dir/"
    sed -i "$expression" "$dir/$file"
    if cmp -s "$dir/$file" "$root/rtl/checker/$file"; then
        echo "FAIL $name: mutation did not apply"
        return 1
    fi
    iverilog -g2012 -o "$dir/tb" -P checker_path_tb.FRAME_LINES=$lines \
        -P checker_path_tb.MAX_COMMANDS=1048576 -P checker_path_tb.MAX_EXPECTED=1048576 \
        "$root/sim/unit/checker/checker_path_tb.v" "$dir"/*.v "$root/rtl/common/sync_bit.v" \
        "$fifo" > "$dir/build.log" 2>&1 || { echo "FAIL $name: does not build"; return 1; }
    local caught=""
    for case in $cases; do
        ready=90
        extra=""
        [ "$case" = stall ] && ready=60
        [ "$case" = hold ] && { ready=95; extra="+hold_pass=3 +hold_cycles=6000"; }
        vvp -n "$dir/tb" +stimulus="$build/cases/$case/stimulus.hex" \
            +expected="$build/cases/$case/expected.hex" +ready=$ready +seed=7 $extra \
            > "$dir/$case.log" 2>&1
        result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/$case.log" | tail -1)
        if [ -z "$result" ] || [ "${result#*passed, }" != "0 failed" ]; then
            caught="$caught $case(${result:-no result})"
        fi
    done
    if [ -n "$caught" ]; then
        echo "caught $name:$caught"
        return 0
    fi
    echo "FAIL $name survived every case"
    return 1
}

status=0
pids=""
while IFS='|' read -r name file expression; do
    [ -n "$name" ] || continue
    run_mutant "$name" "$file" "$expression" > "$build/$name.result" 2>&1 &
    pids="$pids $!"
done <<< "$mutants"
for pid in $pids; do
    wait "$pid" || status=1
done
cat "$build"/*.result

# flow constraint: a loosened checker clock must be refused by the summary
mkdir -p "$build/flow"
sed 's/-period 10.000 -name clk/-period 12.000 -name clk/' \
    "$root/flow/ooc/checker/checker_clocks.sdc" > "$build/flow/loose.sdc"
yosys -q -p "read_verilog -defer $root/rtl/common/sync_bit.v $root/rtl/common/async_fifo.v \
    $root/rtl/checker/checker_ram.v $root/rtl/checker/checker_out_fifo.v \
    $root/rtl/checker/hole_fill.v $root/rtl/checker/consistency_checker.v \
    $root/rtl/checker/checker_path.v; synth_ecp5 -nowidelut -top checker_path \
    -json $build/flow/checker_path.json; tee -q -o $build/flow/synth_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$build/flow/checker_path.json" --sdc "$build/flow/loose.sdc" \
    --placer static --seed 1 --report "$build/flow/report_1.json" \
    --log "$build/flow/pnr_1.log" > /dev/null 2>&1
if python3 "$root/flow/ooc/checker/ooc_summary.py" "$build/flow" 1 > "$build/flow/summary.txt" 2>&1; then
    echo "FAIL loose_clock survived the summary"
    status=1
else
    echo "caught loose_clock: $(grep -m1 FAIL "$build/flow/summary.txt")"
fi

exit $status
