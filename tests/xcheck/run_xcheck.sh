#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."
build=build/xcheck
mkdir -p "$build"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$build/xcheck" -s xcheck_tb tests/xcheck/xcheck_tb.v $sources rtl/models/*.v tb/cells/ICGx1_ASAP7_75t_R.v
vvp -n "$build/xcheck" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"
