#!/usr/bin/env bash
# ============================================================================
# test_routed_checks.sh : planted faults for the crossing and pin checks
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/crossing
work=${ROUTED_CHECKS_BUILD:-$root/build/routed_checks}
crossing="python3 $root/scripts/crossing_check.py"
pins="python3 $root/scripts/io_delays.py --only-listed"
rm -rf "$work"
mkdir -p "$work" || { echo "test_routed_checks: cannot create $work"; exit 1; }
failures=0

# Place and route of the test design, clean and with the planted path
for variant in clean unsynchronized reply result; do
    mkdir -p "$work/$variant"
    define=""
    [ $variant = unsynchronized ] && define="-DUNSYNCHRONIZED"
    [ $variant = reply ] && define="-DREPLY"
    [ $variant = result ] && define="-DRESULT"
    yosys -q -l "$work/$variant/yosys.log" -p "read_verilog $define $cases/crossing_case.v; synth_ecp5 -nowidelut -top crossing_case -json $work/$variant/synth.json" \
        > /dev/null 2>&1 || { echo "FAIL  synthesis of $variant"; exit 1; }
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$cases/crossing_case.lpf" --placer static --seed 1 \
        --json "$work/$variant/synth.json" --write "$work/$variant/routed.json" --sdf "$work/$variant/routed.sdf" \
        --report "$work/$variant/report.json" --log "$work/$variant/nextpnr.log" --quiet > /dev/null 2>&1 \
        || { echo "FAIL  place and route of $variant"; exit 1; }
done

# name, expected exit (pass or fail), expected line, command
expect() {
    local name=$1 outcome=$2 line=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $outcome = pass ] && [ $status -ne 0 ]; then
        echo "FAIL  $name: exit $status on a clean input"
        tail -n 5 "$work/$name.log" | sed 's/^/      /'
        failures=$((failures + 1))
    elif [ $outcome = fail ] && [ $status -eq 0 ]; then
        echo "FAIL  $name: passed a faulty input"
        failures=$((failures + 1))
    elif ! grep -qF -- "$line" "$work/$name.log"; then
        echo "FAIL  $name: exit $status without '$line'"
        tail -n 5 "$work/$name.log" | sed 's/^/      /'
        failures=$((failures + 1))
    else
        echo "ok    $name: exit $status, $(grep -F -m1 -- "$line" "$work/$name.log" | cut -c1-110)"
    fi
}

# copy of a run (clean unless named), with one file changed by a sed script
variant() {
    local name=$1 file=$2 script=$3 base=${4:-clean}
    cp -r "$work/$base" "$work/$name"
    sed -i -e "$script" "$work/$name/$file"
    cmp -s "$work/$name/$file" "$work/$base/$file" && echo "FAIL  $name: the planted fault changed nothing" \
        && failures=$((failures + 1))
}

# table with one sed script applied
table() {
    sed -e "$2" "$cases/crossings.rst" > "$work/$1.rst"
    cmp -s "$work/$1.rst" "$cases/crossings.rst" && echo "FAIL  $1: the planted fault changed nothing" \
        && failures=$((failures + 1))
}

# ----------------------------------------------------------------------------
# Crossing check
# ----------------------------------------------------------------------------
spec=$cases/crossings.rst
expect crossing-clean pass "crossing check: pass" $crossing "$work/clean" --specification "$spec"
expect crossing-unsynchronized fail "flag_direct_TRELLIS_FF_Q/DI: neither a synchronizer's first stage" \
    $crossing "$work/unsynchronized" --specification "$spec"

table tight 's/8\.0 ns/0.1 ns/'
expect crossing-tight-bound fail "over the bound of 0.1 ns" $crossing "$work/clean" --specification "$work/tight.rst"
table reversed 's/^1   eth_a_rx          eth_b_rx/1   eth_b_rx          eth_a_rx/'
expect crossing-unknown-pair fail "eth_a_rx -> eth_b_rx: no row of the crossing table lists this pair" \
    $crossing "$work/clean" --specification "$work/reversed.rst"
table unparsed 's/8\.0 ns/8.0   /'
expect crossing-unparsed-row fail "unparsed bound '8.0'" $crossing "$work/clean" --specification "$work/unparsed.rst"
table domain 's/eth_b_rx    /eth_c_rx    /'
expect crossing-unknown-domain fail "unknown domain 'eth_c_rx'" $crossing "$work/clean" --specification "$work/domain.rst"
table untitled 's/Clock Crossings/Crossings/'
expect crossing-no-section fail "section 'Clock Crossings' missing" $crossing "$work/clean" --specification "$work/untitled.rst"

variant sdf-delay routed.sdf '/INTERCONNECT flag_TRELLIS_FF_Q\/Q flag_meta/d'
expect crossing-missing-delay fail "no SDF delay from flag_TRELLIS_FF_Q/Q" $crossing "$work/sdf-delay" --specification "$spec"
variant cell-type routed.json '0,/"type": "TRELLIS_FF"/s//"type": "TRELLIS_FF_SPARE"/'
expect crossing-unknown-cell fail "unknown cell types TRELLIS_FF_SPARE" $crossing "$work/cell-type" --specification "$spec"
variant longer report.json 's/"delay": \([0-9]\)/"delay": 1\1/g'
expect crossing-nextpnr-longer fail "eth_a_rx -> eth_b_rx: nextpnr reports" $crossing "$work/longer" --specification "$spec"
variant extra-pair nextpnr.log 's/Max delay posedge eth_a_rxc\(.*\)-> posedge eth_b_rxc/Max delay posedge eth_b_rxc\1-> posedge eth_a_rxc/'
expect crossing-nextpnr-extra fail "eth_b_rx -> eth_a_rx: nextpnr lists a path that the traversal did not find" \
    $crossing "$work/extra-pair" --specification "$spec"
variant no-report nextpnr.log 's/^Info: Max delay/Info: Max delays/'
rm "$work/no-report/report.json"
expect crossing-missing-report fail "report.json missing" $crossing "$work/no-report" --specification "$spec"

# A held reply captured without a synchronizer is guarded only in the
# Ethernet port's own file and only under its own register name. Every
# cell's source is set to that file for the guarded case.
reply_spec=$cases/reply_crossings.rst
variant reply-port routed.json 's#"src": "[^"|]*crossing_case\.v#"src": "rtl/net/ethernet_port.v#g' reply
expect crossing-reply-guarded pass "crossing check: pass" $crossing "$work/reply-port" --specification "$reply_spec"
expect crossing-reply-other-file fail "nor guarded by rows 1,2 (from reply_TRELLIS_FF_Q" $crossing "$work/reply" --specification "$reply_spec"
variant reply-renamed routed.json 's/reply_copy_TRELLIS_FF_Q/reply_held_TRELLIS_FF_Q/g' reply-port
sed -i -e 's/reply_copy_TRELLIS_FF_Q/reply_held_TRELLIS_FF_Q/g' "$work/reply-renamed/routed.sdf"
expect crossing-reply-renamed fail "reply_held_TRELLIS_FF_Q" \
    $crossing "$work/reply-renamed" --specification "$reply_spec"
sed -e 's/handshake, copied whole/exchange, copied whole /' "$reply_spec" > "$work/reply_method.rst"
cmp -s "$work/reply_method.rst" "$reply_spec" && echo "FAIL  reply_method: the planted fault changed nothing" \
    && failures=$((failures + 1))
expect crossing-reply-method fail "nor guarded by rows 1,2 (from reply_TRELLIS_FF_Q" \
    $crossing "$work/reply-port" --specification "$work/reply_method.rst"

# The interface test result is sampled without a synchronizer of its own
# while its done is synchronized high. It is guarded only in the register
# bank's file, under its own register name and with its own method word.
result_spec=$cases/result_crossings.rst
variant result-bank routed.json 's#"src": "[^"|]*crossing_case\.v#"src": "rtl/system/register_bank.v#g' result
expect crossing-result-guarded pass "crossing check: pass" $crossing "$work/result-bank" --specification "$result_spec"
expect crossing-result-other-file fail "nor guarded by rows 1,2 (from result_TRELLIS_FF_Q" \
    $crossing "$work/result" --specification "$result_spec"
variant result-renamed routed.json 's/store_read_TRELLIS_FF_Q/store_held_TRELLIS_FF_Q/g' result-bank
sed -i -e 's/store_read_TRELLIS_FF_Q/store_held_TRELLIS_FF_Q/g' "$work/result-renamed/routed.sdf"
expect crossing-result-renamed fail "store_held_TRELLIS_FF_Q" \
    $crossing "$work/result-renamed" --specification "$result_spec"
sed -e 's/word quasi-static/word held        /' "$result_spec" > "$work/result_method.rst"
cmp -s "$work/result_method.rst" "$result_spec" && echo "FAIL  result_method: the planted fault changed nothing" \
    && failures=$((failures + 1))
expect crossing-result-method fail "nor guarded by rows 1,2 (from result_TRELLIS_FF_Q" \
    $crossing "$work/result-bank" --specification "$work/result_method.rst"

# ----------------------------------------------------------------------------
# Pin delays
# ----------------------------------------------------------------------------
lpf=$cases/crossing_case.lpf
expect pins-clean pass "pin delays: pass" $pins "$work/clean" --lpf "$lpf"
variant pad-delay routed.sdf '/INTERCONNECT \S* led\\\$tr_io\/I /d'
expect pins-missing-delay fail "no SDF delay from" $pins "$work/pad-delay" --lpf "$lpf"
sed -e 's/"eth_a_rx_ctl"/"eth_a_rxd[3]"/' "$lpf" > "$work/renamed.lpf"
expect pins-unplaced fail "pin eth_a_rxd[3] has no pad cell" $pins "$work/clean" --lpf "$work/renamed.lpf"
sed -e 's/"led"/"status"/' "$lpf" > "$work/outside.lpf"
expect pins-no-interface fail "pin status falls in 0 interfaces" $pins "$work/clean" --lpf "$work/outside.lpf"
expect pins-all-interfaces fail "SDRAM: no pin measured" python3 "$root/scripts/io_delays.py" "$work/clean" --lpf "$lpf"

echo
if [ $failures -ne 0 ]; then
    echo "routed checks: $failures cases wrong"
    exit 1
fi
echo "routed checks: every case right"
