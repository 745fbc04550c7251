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

# ECP5 cells and yosys's internal cells from the installed share folder. The
# bench's own models of sim/models supply EHXPLLL, ECLKSYNCB, CLKDIVF,
# IDDR71B, IDDRX1F and ODDRX1F, which yosys has no simulation model for.
SHARE=$(yosys-config --datdir)
LIBRARY="-I$SHARE/ecp5 -v $SHARE/ecp5/cells_sim.v -v $SHARE/simcells.v"

# Shortest CI case on both netlists, side by side
for netlist in netlist planted; do
    DESIGN_SOURCES="$LIBRARY $GATE/$netlist.v $GATE/netlist_top.v" TAG=_gate_$netlist \
        FRAMES=${FRAMES:-4} JOBS=2 sh sim/top/run.sh ci > "$GATE/$netlist.log" 2>&1 &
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
if [ "$netlist_code" -ne 0 ] || [ "${netlist_line#* passed, }" != "0 failed" ]; then
    failed=$((failed + 1))
fi
if [ "$planted_code" -eq 0 ] || [ "$planted_frames" -eq 0 ]; then
    echo "FAIL the planted netlist was not caught by the datagram comparison"
    failed=$((failed + 1))
fi
echo "$((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
