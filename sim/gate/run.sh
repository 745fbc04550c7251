#!/bin/sh
# ============================================================================
# run.sh : smoke test of the synthesized netlist
# ============================================================================
# Usage: sim/gate/run.sh GATE_FOLDER --parameter NAME=VALUE ...
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
GATE=$(cd "$1" && pwd)
shift

# Parameter shell, and a copy with the consistency check's |dx| bit 4 inverted
PLANTED_NET='\camera_a.consistency.consistency.abs_x [4]'
python3 sim/gate/wrapper.py "$GATE/netlist.v" "$@" -o "$GATE/netlist_top.v"
python3 sim/gate/plant.py "$GATE/netlist.v" --net "$PLANTED_NET" -o "$GATE/planted.v"

# LUT4, TRELLIS_FF, TRELLIS_DPR16X4, CCU2C and yosys's own cells are read in
# place from the installed share folder. Its cells_sim.v is left out,
# because the DP16KD there has ports but no behaviour, and sim/gate/DP16KD.v
# stands in. The bench's own sim/models supply EHXPLLL, ECLKSYNCB, CLKDIVF,
# IDDR71B, IDDRX1F and ODDRX1F, which yosys has no simulation model for.
SHARE=$(yosys-config --datdir)
LIBRARY="-I$SHARE/ecp5 -v $SHARE/ecp5/common_sim.vh -v $SHARE/ecp5/ccu2c_sim.vh -v $SHARE/simcells.v \
    $ROOT/sim/gate/DP16KD.v $ROOT/sim/gate/TRELLIS_IO.v"

# DP16KD stand-in against RTL memories, then with two byte lanes crossed
yosys -q -l "$GATE/ram_shapes.log" -p "read_verilog sim/gate/ram_shapes.v; synth_ecp5 -nowidelut -top ram_shapes; \
    rename ram_shapes ram_shapes_netlist; write_verilog -noexpr $GATE/ram_shapes_netlist.v"
sed "s/2'd1)\], bytes\[byte_index(address, 2'd0)/2'd0)], bytes[byte_index(address, 2'd1)/" sim/gate/DP16KD.v \
    > "$GATE/DP16KD_crossed.v"
ram_check() {
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module tb_ram_shapes \
        -Mdir "$GATE/ram_$1" -I"$SHARE/ecp5" -v "$SHARE/ecp5/common_sim.vh" -v "$SHARE/ecp5/ccu2c_sim.vh" \
        -v "$SHARE/simcells.v" "$2" sim/gate/tb_ram_shapes.v sim/gate/ram_shapes.v "$GATE/ram_shapes_netlist.v" \
        > "$GATE/ram_$1.log" 2>&1 && "$GATE/ram_$1/Vtb_ram_shapes" >> "$GATE/ram_$1.log" 2>&1
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$GATE/ram_$1.log" || echo "no closing line"
}
ram_line=$(ram_check model sim/gate/DP16KD.v)
crossed_line=$(ram_check crossed "$GATE/DP16KD_crossed.v")
echo "DP16KD stand-in against RTL memories: $ram_line; with two byte lanes crossed: $crossed_line"

# Shortest CI case on both netlists, side by side
for netlist in netlist planted; do
    DESIGN_SOURCES="$LIBRARY $GATE/$netlist.v $GATE/netlist_top.v" TAG=_gate_$netlist \
        FRAMES=${FRAMES:-4} JOBS=3 sh sim/top/run.sh ci > "$GATE/$netlist.log" 2>&1 &
    eval "pid_$netlist=\$!"
done
netlist_code=0
planted_code=0
wait "$pid_netlist" || netlist_code=$?
wait "$pid_planted" || planted_code=$?

# The netlist passes, the planted copy fails on its datagrams
grep -E '^FAIL' "$GATE/netlist.log" | head -20 || true
netlist_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$GATE/netlist.log" | tail -n 1 || true)
planted_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$GATE/planted.log" | tail -n 1 || true)
planted_frames=$(grep -c '^FAIL camera a frame' "$GATE/planted.log" || true)
echo "netlist: ${netlist_line:-no closing line} (exit $netlist_code)"
echo "planted $PLANTED_NET: ${planted_line:-no closing line}, $planted_frames camera A frame comparisons failed"

failed=0
case $ram_line in
*" passed, 0 failed") ;;
*) failed=$((failed + 1)) ;;
esac
case $crossed_line in
*" passed, 0 failed"|"no closing line")
    echo "FAIL the crossed DP16KD stand-in was not caught"
    failed=$((failed + 1))
    ;;
esac
if [ "$netlist_code" -ne 0 ] || [ "${netlist_line#* passed, }" != "0 failed" ]; then
    failed=$((failed + 1))
fi
if [ "$planted_code" -eq 0 ] || [ "$planted_frames" -eq 0 ]; then
    echo "FAIL the planted netlist was not caught by the datagram comparison"
    failed=$((failed + 1))
fi
echo "$((4 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
