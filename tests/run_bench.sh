#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=build/bench
tests=(basic malformed evict frames geometry backpressure slow_sys fast_sys reset_traffic reset_sweep handshake workload)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# RTL FILES
sources=()
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a sources <<< "$RTL_FILES"
else
  if [ -f design.json ]; then
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  fi
  if [ ${#sources[@]} -eq 0 ]; then
    sources=(rtl/*.v)
  fi
  sources+=(rtl/models/*.v)
fi

# CELL MODELS
# signoff brings its own models of kit cells, so this one is written into the build folder only.
mkdir -p "$build"
cat > "$build/cells.v" <<'END'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
END

# BUILD
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module quay_nms_tb --Mdir "$build/obj" -o bench -Irtl \
  "${sources[@]}" "$build/cells.v" tb/quay_nms_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# RUNS
failed=0
for test in "${tests[@]}"; do
  log="$build/run.$test.log"
  start=$(date +%s.%N)
  "$build/obj/bench" "+test=$test" ${BENCH_ARGS:-} +period_ns=0.909 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$' "$log" | tail -n 1)
  printf '%-14s %6.1f s  %s\n' "$test" "$seconds" "$verdict"
  grep '^FIGURE ' "$log"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 3 '^ERROR' "$log"
    failed=1
  fi
done
exit $failed
