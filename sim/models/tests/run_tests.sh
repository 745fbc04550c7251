#!/bin/sh
# ============================================================================
# run_tests.sh : model self-tests, each also run on a bad input
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${MODEL_TESTS_BUILD:-$ROOT/build/simtop/model_tests}
MODELS=$ROOT/sim/models
TESTS=$MODELS/tests
mkdir -p "$OUT"
passed=0
failed=0

result() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "ok   $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

compile() {
    name=$1
    shift
    iverilog -g2012 -o "$OUT/$name" "$@" > "$OUT/$name.build" 2>&1 || {
        cat "$OUT/$name.build"
        result fail "$name builds"
        return 1
    }
}

# Expect PASS without +bad and no PASS with it
pair() {
    name=$1
    timeout 300 vvp -n "$OUT/$name" > "$OUT/$name.log" 2>&1
    if grep -q "^PASS" "$OUT/$name.log" && ! grep -q "^FAIL" "$OUT/$name.log"; then
        result ok "$name"
    else
        result fail "$name"
    fi
    timeout 300 vvp -n "$OUT/$name" +bad > "$OUT/$name.bad.log" 2>&1
    if grep -q "^FAIL" "$OUT/$name.bad.log" && ! grep -q "^PASS" "$OUT/$name.bad.log"; then
        result ok "$name fails on a bad input"
    else
        result fail "$name fails on a bad input"
    fi
}

# PLL
compile pll "$TESTS/tb_pll.v" "$MODELS/EHXPLLL.v" && pair pll

# Camera head through the deserializer models
compile link "$TESTS/tb_link.v" "$MODELS/camera_head_model.v" "$MODELS/EHXPLLL.v" \
    "$MODELS/ECLKSYNCB.v" "$MODELS/CLKDIVF.v" "$MODELS/IDDR71B.v" && pair link
if grep -q "MODEL ERROR" "$OUT/link.bad.log" && ! grep -q "MODEL ERROR" "$OUT/link.log"; then
    result ok "link sampling window check"
else
    result fail "link sampling window check"
fi

# Camera head faults: broken lines, frame delays, timed stops
compile head_faults "$TESTS/tb_head_faults.v" "$MODELS/camera_head_model.v" && pair head_faults

# PHY: known frames and command loopback
python3 "$TESTS/make_frames.py" "$OUT/frames.hex" "$OUT/payload.txt"
compile phy -DFRAME_FILE="\"$OUT/frames.hex\"" -DOUT_FILE="\"$OUT/received.txt\"" \
    "$TESTS/tb_phy.v" "$MODELS/rgmii_phy_model.v" && pair phy
if [ "$(cut -d' ' -f3 "$OUT/received.txt" 2>/dev/null)" = "$(cat "$OUT/payload.txt")" ]; then
    result ok "phy payload written"
else
    result fail "phy payload written"
fi

# SDRAM: clean script, then each planted violation must stop the model
compile sdram "$TESTS/tb_sdram.v" "$MODELS/sdram_model.v" &&
compile sdram_trc -DSDRAM_T_RC=10 "$TESTS/tb_sdram.v" "$MODELS/sdram_model.v" &&
compile sdram_return -DSDRAM_T_RETURN=4350.0 "$TESTS/tb_sdram.v" "$MODELS/sdram_model.v" && {
    timeout 300 vvp -n "$OUT/sdram" > "$OUT/sdram.log" 2>&1
    if grep -q "^PASS" "$OUT/sdram.log" && ! grep -q "^FAIL\|MODEL ERROR" "$OUT/sdram.log"; then
        result ok "sdram"
    else
        result fail "sdram"
    fi

    # A return delay 0.2 ns short moves the read window off the bench's probes
    timeout 300 vvp -n "$OUT/sdram_return" > "$OUT/sdram_return.log" 2>&1
    if grep -q "^FAIL read beat" "$OUT/sdram_return.log" && ! grep -q "^PASS" "$OUT/sdram_return.log"; then
        result ok "sdram read window moved"
    else
        result fail "sdram read window moved"
    fi
    for case in "init:power-up wait" "noactive:without an open row" "trcd:tRCD" "twr:tWR" \
                "contention:both sides" "tras:tRAS" "trp:tRP" "trfc:tRFC" "refresh:refresh interval" \
                "trc:tRC"; do
        violation=${case%%:*}
        message=${case#*:}
        binary=sdram
        [ "$violation" = trc ] && binary=sdram_trc
        timeout 300 vvp -n "$OUT/$binary" +violation="$violation" > "$OUT/sdram_$violation.log" 2>&1
        status=$?
        if [ $status -ne 0 ] && grep -q "MODEL ERROR.*$message" "$OUT/sdram_$violation.log"; then
            result ok "sdram stops on $violation"
        else
            result fail "sdram stops on $violation"
        fi
    done
}

# SDRAM pin and stored-word faults. Each case must show its effect, must
# fail when the healthy read-back is expected, and its expected read-back
# must fail on a healthy model.
fault_cases="
dq_stuck0|dq|+sdram_fault=dq_stuck0 +sdram_line=5
dq_stuck1|dq|+sdram_fault=dq_stuck1 +sdram_line=30
dq_and|dq|+sdram_fault=dq_and +sdram_line=3 +sdram_other=17
dq_or|dq|+sdram_fault=dq_or +sdram_line=3 +sdram_other=17
dq_open|dq|+sdram_fault=dq_open +sdram_line=12
dqm_stuck0|dqm|+sdram_fault=dqm_stuck0 +sdram_line=2
dqm_stuck1|dqm|+sdram_fault=dqm_stuck1 +sdram_line=1
address_stuck0|address|+sdram_fault=address_stuck0 +sdram_line=4
address_stuck1|address|+sdram_fault=address_stuck1 +sdram_line=12
address_stuck1|address|+sdram_fault=address_stuck1 +sdram_line=4 +column_lines
address_and|address|+sdram_fault=address_and +sdram_line=3 +sdram_other=4
address_or|address|+sdram_fault=address_or +sdram_line=3 +sdram_other=4
bank_stuck1|address|+sdram_fault=bank_stuck1 +sdram_line=0 +bank_lines
bank_or|address|+sdram_fault=bank_or +sdram_line=0 +sdram_other=1 +bank_lines
unopened|unopened|+sdram_fault=address_or +sdram_line=3 +sdram_other=13
remap|remap|+sdram_fault=bank_stuck0 +sdram_line=1 +sdram_fault_us=20
flip|flip|+sdram_flip=0,3,16,9 +sdram_flip_us=20
drop|drop|+sdram_drop=0,4,8 +sdram_drop_us=20
"

verdict() {
    log=$1
    grep -q "^$2" "$log" && ! grep -q "^$3" "$log"
}

if compile sdram_faults "$TESTS/tb_sdram_faults.v" "$MODELS/sdram_model.v"; then
    for step in dq dqm address unopened remap flip drop; do
        timeout 60 vvp -n "$OUT/sdram_faults" +step=$step > "$OUT/sdram_healthy_$step.log" 2>&1
        verdict "$OUT/sdram_healthy_$step.log" PASS FAIL && result ok "sdram healthy, $step step" ||
            result fail "sdram healthy, $step step"
    done
    number=0
    echo "$fault_cases" | grep -v '^$' > "$OUT/sdram_fault_cases.txt"
    while IFS='|' read -r effect step arguments; do
        number=$((number + 1))
        name="sdram fault $effect ($arguments)"
        lines=$(echo "$arguments" | tr ' ' '\n' | grep -E '^\+(sdram_line|sdram_other|column_lines|bank_lines)' | tr '\n' ' ')
        log=$OUT/sdram_fault_$number
        timeout 60 vvp -n "$OUT/sdram_faults" +step=$step +expect=$effect $arguments > "$log.log" 2>&1
        verdict "$log.log" PASS FAIL && result ok "$name" || result fail "$name"
        timeout 60 vvp -n "$OUT/sdram_faults" +step=$step +expect=none $arguments > "$log.acts.log" 2>&1
        verdict "$log.acts.log" FAIL PASS && result ok "$name changes the read-back" ||
            result fail "$name changes the read-back"
        timeout 60 vvp -n "$OUT/sdram_faults" +step=$step +expect=$effect $lines > "$log.healthy.log" 2>&1
        verdict "$log.healthy.log" FAIL PASS && result ok "$name expected read-back fails on a healthy model" ||
            result fail "$name expected read-back fails on a healthy model"
    done < "$OUT/sdram_fault_cases.txt"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
