#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."
build=${CLIP_BUILD:-build/clip}
vectors=${1:-tests/cases/clip_pairs.vec}
sources="tests/unit/clip_unit_tb.v rtl/clip_unit.v rtl/clip_multiplier.v rtl/clip_denominator.v rtl/clip_vertex.v rtl/clip_crossing_lane.v rtl/clip_pieces.v rtl/recip_table.v"
mkdir -p "$build"

# ICARUS
iverilog -g2012 -o "$build/clip_unit_tb.vvp" -s clip_unit_tb $sources
vvp -n "$build/clip_unit_tb.vvp" +vectors="$vectors" > "$build/icarus.log"
grep -e "^FIGURE" -e "^ERROR" -e "^BENCH" "$build/icarus.log" | sed "s/^/icarus: /" | tail -n 24
status=0
grep -qx "BENCH PASS" "$build/icarus.log" || status=1

# VERILATOR
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module clip_unit_tb -Mdir "$build/verilator" -o clip_unit_tb $sources > "$build/verilator_build.log" 2>&1 || {
    tail -n 20 "$build/verilator_build.log"
    exit 1
}
"$build/verilator/clip_unit_tb" +vectors="$vectors" > "$build/verilator.log"
grep -e "^FIGURE" -e "^ERROR" -e "^BENCH" "$build/verilator.log" | sed "s/^/verilator: /" | tail -n 24
grep -qx "BENCH PASS" "$build/verilator.log" || status=1

exit $status
