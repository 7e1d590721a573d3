#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/infra
mkdir -p "$build"

sources=(
    tests/unit/infra_tb.v
    rtl/clock_gate.v
    rtl/bit_synchronizer.v
    rtl/reset_synchronizer.v
    rtl/sram_256x32.v
    rtl/sram_256x64.v
    rtl/sram_256x128.v
    rtl/regfile_64x64.v
    rtl/voxelizer_handshake.v
    rtl/box_output.v
    rtl/models/fakeram7_256x32.v
    rtl/models/fakeram_256x64.v
    rtl/models/fakeram_256x128.v
    rtl/models/fakeregfile_64x64.v
    tb/cells/ICGx1_ASAP7_75t_R.v
)

# BUILD
iverilog -g2012 -o "$build/infra_tb.vvp" "${sources[@]}"
verilator --binary --timing --no-sched-zero-delay -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module infra_tb -Mdir "$build/verilator" -o infra_tb "${sources[@]}" > "$build/verilator.log"

# RUNS
# Clock pairs in ps: the product's clocks, a much faster and a much slower
# clk_sys, equal and nearly equal periods, and a slow clk_core.
pairs=("909 1250" "909 300" "909 5000" "1000 1000" "909 911" "2000 700")
failures=0
seed=1

for pair in "${pairs[@]}"; do
    read -r core_ps sys_ps <<< "$pair"
    for simulator in icarus verilator; do
        log="$build/${simulator}_${core_ps}_${sys_ps}.log"
        arguments=(+core_ps="$core_ps" +sys_ps="$sys_ps" +seed="$seed")
        if [ "$simulator" = icarus ]; then
            vvp -n "$build/infra_tb.vvp" "${arguments[@]}" > "$log" 2>&1 || true
        else
            "$build/verilator/infra_tb" "${arguments[@]}" > "$log" 2>&1 || true
        fi
        if grep -q "^INFRA PASS" "$log" && ! grep -q "FAIL" "$log"; then
            echo "pass  $simulator core $core_ps ps sys $sys_ps ps seed $seed"
        else
            echo "FAIL  $simulator core $core_ps ps sys $sys_ps ps seed $seed (see $log)"
            failures=$((failures + 1))
        fi
        seed=$((seed + 1))
    done
done

if [ "$failures" -ne 0 ]; then
    echo "infrastructure unit test: $failures runs failed"
    exit 1
fi
echo "infrastructure unit test: all runs passed"
