#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
build=build/suppressor
mkdir -p "$build"

sources=(rtl/suppressor.v rtl/suppressor_prefilter.v rtl/suppressor_pair_queue.v rtl/suppressor_overlap.v
         rtl/regfile_64x64.v rtl/sram_256x128.v rtl/models/fakeregfile_64x64.v rtl/models/fakeram_256x128.v
         tests/unit/suppressor_clip_stub.v tests/unit/suppressor_tb.v)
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
# Each run is units, stub latency and seed. A short latency lets results meet the issue pipeline.
for run in 1,28,7 2,28,7 3,28,7 2,3,1 2,6,2 3,9,3 1,4,4; do
  IFS=, read -r units latency run_seed <<< "$run"
  name="icarus_${units}u_${latency}l_${run_seed}s"
  if ! iverilog -g2005 -o "$build/$name.vvp" -s suppressor_tb -P suppressor_tb.UNITS=$units -P suppressor_tb.LATENCY=$latency \
       "${sources[@]}" > "$build/$name.build.log" 2>&1; then
    cat "$build/$name.build.log"
    echo "$name: build FAIL"
    status=1
    continue
  fi
  vvp -n "$build/$name.vvp" +seed=$run_seed > "$build/$name.log" 2>&1
  grep -E '^64 disjoint|^workload' "$build/$name.log" | sed "s/^/  [$name] /"
  check "$name" "$build/$name.log"
done

# The bench must notice a wrong trailer count.
vvp -n "$build/icarus_2u_28l_7s.vvp" +bad_expectation > "$build/icarus_bad.log" 2>&1
if [ "$(verdict "$build/icarus_bad.log")" = "BENCH FAIL" ]; then
  echo "wrong expectation: caught"
else
  echo "wrong expectation: NOT caught, see $build/icarus_bad.log"
  status=1
fi

# VERILATOR
if verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module suppressor_tb --Mdir "$build/obj" -o suppressor_tb -Irtl "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
  "$build/obj/suppressor_tb" > "$build/verilator.log" 2>&1
  check "verilator, 2 units" "$build/verilator.log"
else
  grep -m 5 '%Error' "$build/verilator_build.log"
  echo "verilator: build FAIL, see $build/verilator_build.log"
  status=1
fi

exit $status
