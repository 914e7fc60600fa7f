#!/usr/bin/env bash
# ==============================================================================
# reset_x.sh  Four-state reset check of the RTL in Icarus
# ==============================================================================
# DESIGN_FILE (default design.json) names the RTL, and CHECKS_DIR (default
# build/checks) the output folder.
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_FILE:-design.json}
out=${CHECKS_DIR:-build/checks}/reset_x
rm -rf "$out"
mkdir -p "$out"

for tool in yosys iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "RESET_X FAIL: $tool is not installed"
    exit 1
  fi
done

# Plain Verilog of the RTL
# Icarus rejects the unpacked array parameters of the RTL, so slang elaborates
# it first. Only proc and the mux maps run, which keep don't-care bits, so no
# unknown is optimized away.
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
cat > "$out/elaborate.ys" <<YOSYS
read_verilog -lib scripts/asap7_icg.v
read_slang ${sources[*]} models/fakeregfile_128x64.v models/fakeram7_128x64.v --top grodno_tc
hierarchy -top grodno_tc
proc
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $out/grodno_tc_rtl.v
YOSYS
if ! yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" >/dev/null; then
  tail -n 20 "$out/elaborate.log"
  echo "RESET_X FAIL: elaboration of the RTL failed"
  exit 1
fi

# Simulation
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
    scripts/reset_x_tb.sv scripts/asap7_icg.v "$out/grodno_tc_rtl.v" >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "RESET_X FAIL: the testbench does not compile"
  exit 1
fi
vvp -n "$out/reset_x.vvp" | tee "$out/sim.log" | grep '^RESET_X' || true

if grep -q '^RESET_X PASS' "$out/sim.log"; then
  exit 0
fi
grep -q '^RESET_X FAIL' "$out/sim.log" || echo "RESET_X FAIL: the simulation ended without a verdict"
exit 1
