#!/usr/bin/env bash
# ==============================================================================
# scan_flush.sh  Shift a pattern through every chain of the netlist
# ==============================================================================
# usage: scripts/scan_flush.sh [DATABASE]   (default: make -s placed-odb)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${CHECKS_DIR:-build/checks}/scan_flush
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "SCAN_FLUSH FAIL: $*"
  exit 1
}

for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

database=${1:-$(make -s --no-print-directory placed-odb 2>/dev/null || true)}
[ -n "$database" ] && [ -f "$database" ] || fail "no scan-inserted database (${database:-none named})"

# Netlist and chains
SCAN_ODB=$database SCAN_OUT=$out openroad -exit -no_init scripts/scan_chains.tcl >"$out/chains.log" 2>&1 \
  || { tail -n 5 "$out/chains.log"; fail "the chains of $database could not be traced"; }
grep '^scan_chains:' "$out/chains.log"

# Cell models
# Yosys builds them from the kit's Liberty, which gives the clock gates no
# function, so those take the project's model under each name in use.
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$(ls $platform/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* | head -n 1)")
  done
done
yosys -q -l "$out/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") write_verilog -noattr $out/cells.v" \
  >/dev/null || fail "the cell models could not be built from the kit's Liberty"
: > "$out/icg.v"
while read -r master; do
  [ -n "$master" ] && sed "s/ICGx1_ASAP7_75t_L/$master/" scripts/asap7_icg.v >> "$out/icg.v"
done < "$out/icg_masters.txt"

# Shift
iverilog -g2012 -I "$out" -o "$out/scan_flush.vvp" -s scan_flush_tb \
  scripts/scan_flush_tb.sv "$out/netlist.v" "$out/cells.v" "$out/icg.v" \
  models/fakeregfile_128x64.v models/fakeram7_128x64.v >"$out/compile.log" 2>&1 \
  || { head -n 20 "$out/compile.log"; fail "the netlist does not compile"; }
vvp -n "$out/scan_flush.vvp" | tee "$out/sim.log" | grep '^SCAN_FLUSH' || true

grep -q '^SCAN_FLUSH PASS' "$out/sim.log" && exit 0
grep -q '^SCAN_FLUSH FAIL' "$out/sim.log" || echo "SCAN_FLUSH FAIL: the simulation ended without a verdict"
exit 1
