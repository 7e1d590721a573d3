#!/usr/bin/env bash
# Usage: tests/unit/run_front_end.sh   (from anywhere; runs Icarus and Verilator on the front-end bench)
set -u

cd "$(dirname "$0")/../.."
build=build/front_end
mkdir -p "$build"

sources=(rtl/head_input.v rtl/row_buffers.v rtl/peak_picker.v
         rtl/sram_256x32.v rtl/sram_256x64.v rtl/models/fakeram7_256x32.v rtl/models/fakeram_256x64.v
         tests/unit/front_end_tb.v)
status=0

verdict() {
  grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -n 1
}

# check NAME LOG passes when the last verdict in LOG is BENCH PASS
check() {
  if [ "$(verdict "$2")" = "BENCH PASS" ]; then
    echo "$1: pass"
  else
    grep -m 5 ERROR "$2"
    echo "$1: FAIL, see $2"
    status=1
  fi
}

# ICARUS
if iverilog -g2005 -o "$build/tb.vvp" -s front_end_tb "${sources[@]}" > "$build/iverilog.log" 2>&1; then
  vvp -n "$build/tb.vvp" > "$build/icarus.log" 2>&1
  grep -E '^[0-9a-z].*:' "$build/icarus.log" | grep -v -e '^ERROR' -e 'finish called' | sed 's/^/  /'
  check "icarus" "$build/icarus.log"
  for seed in 2 3 4; do
    vvp -n "$build/tb.vvp" +seed=$seed > "$build/icarus_seed_$seed.log" 2>&1
    check "icarus, seed $seed" "$build/icarus_seed_$seed.log"
  done

  # The bench must notice one wrong bit in one entry.
  vvp -n "$build/tb.vvp" +bad_expectation > "$build/icarus_bad.log" 2>&1
  if [ "$(verdict "$build/icarus_bad.log")" = "BENCH FAIL" ]; then
    echo "wrong expectation: caught"
  else
    echo "wrong expectation: NOT caught, see $build/icarus_bad.log"
    status=1
  fi
else
  cat "$build/iverilog.log"
  echo "icarus: build FAIL"
  status=1
fi

# VERILATOR
if verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module front_end_tb --Mdir "$build/obj" -o front_end_tb "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
  "$build/obj/front_end_tb" > "$build/verilator.log" 2>&1
  check "verilator" "$build/verilator.log"
else
  grep -m 5 '%Error' "$build/verilator_build.log"
  echo "verilator: build FAIL, see $build/verilator_build.log"
  status=1
fi

exit $status
