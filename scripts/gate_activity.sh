#!/usr/bin/env bash
# ==============================================================================
# gate_activity.sh  Clock-gate activity of the RTL under the testbench
# ==============================================================================
# usage: scripts/gate_activity.sh [RTL_DIR]
# RTL_DIR replaces the RTL's folder (a mutated copy, for instance). DESIGN_FILE
# (default design.json) names the RTL, the testbench and its runs, and
# CHECKS_DIR (default build/checks) the output folder.
set -uo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_FILE:-design.json}
rtl=${1:-$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["files"][0]))' "$design")}
out=${CHECKS_DIR:-build/checks}/gate_activity
rm -rf "$out"
mkdir -p "$out"

for tool in verilator make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "GATE_ACTIVITY FAIL: $tool is not installed"
    exit 1
  fi
done

# Build
mapfile -t sources < <(python3 -c '
import json, os, sys
print("\n".join(os.path.join(sys.argv[1], os.path.basename(f)) for f in json.load(open(sys.argv[2]))["files"]))' "$rtl" "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --Mdir "$out/obj" --top-module grodno_tc_tb -o bench -j 4 \
    -I"$(dirname "${bench[0]}")" -I"$rtl" scripts/asap7_icg.v models/fakeram7_128x64.v models/fakeregfile_128x64.v \
    "${sources[@]}" "${bench[@]}" scripts/gate_activity_monitor.sv \
    >"$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "GATE_ACTIVITY FAIL: the testbench does not build"
  exit 1
fi

# Runs
failed=0
request_edges=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  "$out/obj/bench" $args >"$out/$name.log" 2>&1
  request=$(grep -m1 '^GATE_ACTIVITY request' "$out/$name.log")
  rewrite=$(grep -m1 '^GATE_ACTIVITY rewrite' "$out/$name.log")
  parser=$(grep -m1 '^GATE_ACTIVITY parser' "$out/$name.log")
  if [ -z "$request" ] || [ -z "$rewrite" ] || [ -z "$parser" ]; then
    echo "GATE_ACTIVITY FAIL: run $args printed no monitor summary"
    failed=1
    continue
  fi
  errors=$(( $(echo "$request" | awk '{print $5}') + $(echo "$rewrite" | awk '{print $8}') \
             + $(echo "$parser" | awk '{print $8}') ))
  rewrite_closed=$(echo "$rewrite" | awk '{print $5}')
  parser_closed=$(echo "$parser" | awk '{print $5}')
  request_edges=$(( request_edges + $(echo "$request" | awk '{print $3}') ))
  printf '%-22s %s | %s | %s\n' "$args" "$request" "$rewrite" "$parser"
  if [ "$errors" -ne 0 ] || [ "$rewrite_closed" -eq 0 ] || [ "$parser_closed" -eq 0 ]; then
    failed=1
  fi
done

if [ "$request_edges" -eq 0 ]; then
  echo "GATE_ACTIVITY FAIL: no run opened the request gate"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "GATE_ACTIVITY FAIL"
  exit 1
fi
echo "GATE_ACTIVITY PASS: ${#runs[@]} runs, no gate opened with its enable terms low"
