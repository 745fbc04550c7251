#!/usr/bin/env bash
# ============================================================================
# test_check_pins.sh : planted pinout faults that the pin check must reject
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="python3 $root/scripts/check_pins.py"
lpf=$root/constraints/risnjak.lpf
doc=$root/doc/pinout.rst
work=${PINOUT_BUILD:-$root/build/pinout}/mutants
rm -rf "$work"
mkdir -p "$work" || { echo "test_check_pins: cannot create $work"; exit 1; }

failures=0

# name, expected message, file to change (lpf or doc), sed script, extra checker options
mutant() {
    local name=$1 expect=$2 target=$3 script=$4
    shift 4
    local dir=$work/$name
    mkdir -p "$dir"
    cp "$lpf" "$dir/risnjak.lpf"
    cp "$doc" "$dir/pinout.rst"
    local file=$dir/risnjak.lpf
    [ "$target" = doc ] && file=$dir/pinout.rst
    sed -i -e "$script" "$file"
    if cmp -s "$file" "$( [ "$target" = doc ] && echo "$doc" || echo "$lpf" )"; then
        echo "FAIL  $name: the planted fault did not change the file"
        failures=$((failures + 1))
        return
    fi
    $check --lpf "$dir/risnjak.lpf" --doc "$dir/pinout.rst" "$@" > "$dir/check.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL  $name: check passed a faulty pinout"
        failures=$((failures + 1))
    elif ! grep -qF -- "$expect" "$dir/check.log"; then
        echo "FAIL  $name: exit $status without '$expect'"
        sed 's/^/      /' "$dir/check.log"
        failures=$((failures + 1))
    else
        echo "ok    $name: exit $status, $(grep -F -m1 -- "$expect" "$dir/check.log")"
    fi
}

# originals pass
if $check --lpf "$lpf" --doc "$doc" > "$work/original.log" 2>&1; then
    echo "ok    original: $(tail -n 1 "$work/original.log")"
else
    echo "FAIL  original pinout rejected"
    sed 's/^/      /' "$work/original.log"
    failures=$((failures + 1))
fi

# planted faults
mutant moved_pin        "eth_b_txd[0]: Ball is 'A14', the LPF gives 'A17'" \
    lpf 's/"eth_b_txd\[0\]" *SITE "A14"/"eth_b_txd[0]" SITE "A17"/'
mutant lvds_on_pio_b    "the true pin of a pair must be PIO A" \
    lpf 's/SITE "D2"/SITE "E1"/'
mutant complement_used  "ball C1 used twice" \
    lpf 's/SITE "C4"/SITE "C1"/'
mutant ball_twice       "ball V24 used twice" \
    lpf 's/SITE "W26"/SITE "V24"/'
mutant wrong_bank       "mixes VCCIO 2.5 and 3.3" \
    lpf 's/SITE "AA24"/SITE "H4"/'
mutant rxc_off_pclk     "eth_a_rxc: on ball D8" \
    lpf 's/SITE "A12"/SITE "D8"/'
mutant osc_off_pll      "clk_25m: ball V3 has function 'none'" \
    lpf 's/SITE "W2"/SITE "V3"/'
mutant byte_split       "SDRAM byte 0 spread over" \
    lpf 's/SITE "P3"/SITE "N3"/'
mutant no_termination   "cam_b_data_p[2]: LVDS input without DIFFRESISTOR=100" \
    lpf '/"cam_b_data_p\[2\]"/s/ DIFFRESISTOR=100//'
mutant port_missing     "port sdram_dq[17] has no LOCATE" \
    lpf '/LOCATE COMP "sdram_dq\[17\]"/d'
mutant not_a_ball       "ball A1 is not a CABGA554 I/O ball" \
    lpf 's/SITE "A16"/SITE "A1"/'
mutant clock_value      "clock clk_search: FREQUENCY NET 100.0 MHz" \
    lpf '/"clk_search"/s/ 90.0 MHz/100.0 MHz/'
mutant clock_missing    "no FREQUENCY constraint for net cam_b_clk_edge" \
    lpf '/"cam_b_clk_edge"/d'
mutant drive_on_2v5     "eth_a_txc: DRIVE is applied on 3.3 V pins only" \
    lpf '/IOBUF  PORT "eth_a_txc"/s/IO_TYPE=LVCMOS25/IO_TYPE=LVCMOS25 DRIVE=8/'
mutant i2c_push_pull    "cam_a_sda: I2C pin needs OPENDRAIN=ON" \
    lpf '/IOBUF  PORT "cam_a_sda"/s/ OPENDRAIN=ON//'
mutant unparsed_line    "unparsed line" \
    lpf '$a LOCATE COMP sdram_clk SITE U2;'
mutant doc_ball         "cam_b_clk_p: Ball is 'C24', the LPF gives 'C25'" \
    doc 's/^cam_b_clk_p      C25 /cam_b_clk_p      C24 /'
mutant doc_region       "generated region 'pins' missing" \
    doc '/begin generated: pins/d'
mutant no_database      "package database not found" \
    lpf '$a # copy' --iodb "$work/absent/iodb.json"

if [ $failures -ne 0 ]; then
    echo "test_check_pins: FAIL, $failures cases"
    exit 1
fi
echo "test_check_pins: PASS"
