#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=build/sorter
mkdir -p "$build"
failures=0

sorter="rtl/candidate_sorter.v rtl/sorter_bitmap.v rtl/sram_256x32.v rtl/sram_256x128.v
        rtl/models/fakeram7_256x32.v rtl/models/fakeram_256x128.v"
decoder="rtl/box_decoder.v rtl/half_len_table.v rtl/half_wid_table.v rtl/size_z_table.v rtl/rsqrt_table.v"
sorter_tests="overflow empty back_to_back stop cycles"

# A run counts as passed only when it prints its TEST PASS line, so a crash or
# a time-out fails like a wrong answer.
expect() {
    local wanted=$1
    local name=$2
    shift 2
    local log="$build/$name.log"
    timeout 600 "$@" > "$log" 2>&1
    if grep -q "^TEST PASS" "$log"; then
        result=PASS
    else
        result=FAIL
    fi
    grep "^CYCLES" "$log"
    if [ "$result" = "$wanted" ]; then
        echo "ok    $name ($result as expected)"
    else
        echo "WRONG $name ($result, expected $wanted), see $log"
        failures=$((failures + 1))
    fi
}

# LINT
for top in candidate_sorter box_decoder; do
    if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module $top $sorter $decoder \
        > "$build/lint_$top.log" 2>&1; then
        echo "ok    lint $top"
    else
        echo "WRONG lint $top, see $build/lint_$top.log"
        failures=$((failures + 1))
    fi
done

# BUILD
iverilog -g2012 -o "$build/sorter_tb.vvp" tests/unit/sorter_tb.v $sorter || exit 1
iverilog -g2012 -o "$build/box_decoder_tb.vvp" tests/unit/box_decoder_tb.v $decoder || exit 1
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sorter_tb \
    -Mdir "$build/verilator_sorter" tests/unit/sorter_tb.v $sorter > "$build/verilator_sorter.log" 2>&1 || exit 1
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module box_decoder_tb \
    -Mdir "$build/verilator_decoder" tests/unit/box_decoder_tb.v $decoder > "$build/verilator_decoder.log" 2>&1 || exit 1

# SORTER
for test in $sorter_tests; do
    expect PASS "icarus_$test" vvp -n "$build/sorter_tb.vvp" +test=$test
    expect PASS "verilator_$test" "$build/verilator_sorter/Vsorter_tb" +test=$test
    expect FAIL "corrupt_$test" vvp -n "$build/sorter_tb.vvp" +test=$test +corrupt
done

# DECODER
expect PASS icarus_decoder vvp -n "$build/box_decoder_tb.vvp"
expect PASS icarus_decoder_full_rate vvp -n "$build/box_decoder_tb.vvp" +full_rate
expect PASS verilator_decoder "$build/verilator_decoder/Vbox_decoder_tb"
expect FAIL corrupt_decoder vvp -n "$build/box_decoder_tb.vvp" +corrupt
expect FAIL missing_vectors vvp -n "$build/box_decoder_tb.vvp" +vectors=tests/cases/none.vec

# SIZE
yosys -q -l "$build/yosys_stat.log" -p "
    read_verilog -lib rtl/models/fakeram7_256x32.v rtl/models/fakeram_256x128.v
    read_verilog rtl/sram_256x32.v rtl/sram_256x128.v rtl/sorter_bitmap.v rtl/candidate_sorter.v
    synth -top candidate_sorter -flatten
    tee -o $build/stat_candidate_sorter.txt stat
    design -reset
    read_verilog $decoder
    synth -top box_decoder -flatten
    tee -o $build/stat_box_decoder.txt stat" || failures=$((failures + 1))
for top in candidate_sorter box_decoder; do
    echo "cells $top: $(awk '/ cells$/ {print $1; exit}' "$build/stat_$top.txt")"
done

if [ $failures -ne 0 ]; then
    echo "run_sorter: $failures wrong"
    exit 1
fi
echo "run_sorter: all as expected"
