#!/bin/sh
# ============================================================================
# watch_plants.sh : the FIFO reset watch on good and planted FIFOs
# ============================================================================
# The watch of port_watch.v is bound to the asynchronous FIFO of the common
# cell testbench. It must pass on the FIFO as written and fail on each
# planted copy: a writer that ignores the reader's reset, and a reader that
# keeps its output word through its own reset.
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/watch_plants
mkdir -p "$OUT"
cd "$ROOT"

# The FIFO watch and its bind, without the binds to units not in this bench
awk '/^\/\/ Single-domain ports/{exit} {print}' sim/top/port_watch.v | sed '$d' > "$OUT/fifo_watch.v"
awk '/^bind async_fifo/,/^\);/' sim/top/port_watch.v >> "$OUT/fifo_watch.v"

cp rtl/common/async_fifo.v "$OUT/async_fifo_good.v"
sed 's/wr_in_reset <= wr_hold || rd_rst_seen;/wr_in_reset <= wr_hold;/' \
    rtl/common/async_fifo.v > "$OUT/async_fifo_writer.v"
sed "s/            out_valid        <= 1'b0;/            out_valid        <= out_valid;/" \
    rtl/common/async_fifo.v > "$OUT/async_fifo_reader.v"

passed=0
failed=0
for variant in good writer reader; do
    if cmp -s "$OUT/async_fifo_good.v" "$OUT/async_fifo_$variant.v" && [ "$variant" != good ]; then
        echo "FAIL plant $variant did not change the FIFO"
        failed=$((failed + 1))
        continue
    fi
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_async_fifo \
            -Mdir "$OUT/obj_$variant" -Isim/unit/common sim/unit/common/tb_async_fifo.v \
            "$OUT/async_fifo_$variant.v" rtl/common/sync_bit.v "$OUT/fifo_watch.v" -o tb \
            > "$OUT/build_$variant.log" 2>&1; then
        echo "FAIL $variant does not build"
        failed=$((failed + 1))
        continue
    fi
    timeout 600 "$OUT/obj_$variant/tb" +wr_period=25000 +rd_period=11111 > "$OUT/$variant.log" 2>&1 || true
    passes=$(grep -c '^@@CHECK PASS' "$OUT/$variant.log" || true)
    fails=$(grep -c '^@@CHECK FAIL' "$OUT/$variant.log" || true)
    if [ "$variant" = good ] && [ "$passes" -eq 1 ] && [ "$fails" -eq 0 ]; then
        passed=$((passed + 1))
    elif [ "$variant" != good ] && [ "$fails" -gt 0 ]; then
        passed=$((passed + 1))
    else
        echo "FAIL $variant: $passes watch passes, $fails watch failures"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
