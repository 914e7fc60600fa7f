#!/usr/bin/env bash
# ==============================================================================
# abstract_check.sh  Liberty abstract against flat timing, SS and FF
# ==============================================================================
# usage: scripts/abstract_check.sh   (ABSTRACT_DIR, ABSTRACT_VIEWS and
# ABSTRACT_CHECK_OUT name other folders than build/back, its views/ and
# build/checks/abstract_check)
set -euo pipefail
cd "$(dirname "$0")/.."

export ABSTRACT_DIR=${ABSTRACT_DIR:-build/back}
export ABSTRACT_VIEWS=${ABSTRACT_VIEWS:-$ABSTRACT_DIR/views}
out=${ABSTRACT_CHECK_OUT:-build/checks/abstract_check}
threads=${BACK_THREADS:-4}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "ABSTRACT_CHECK FAIL: $*"
  exit 1
}

for tool in openroad python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Sessions
# One corner and one view a session. A session that stops or runs past
# half an hour fails the check.
status=0
for corner in slow fast; do
  for view in flat abstract; do
    log=$out/${view}_$corner.log
    ABSTRACT_VIEW=$view ABSTRACT_CORNER=$corner ABSTRACT_OUT=$out/${view}_$corner.tsv \
      timeout 1800 openroad -exit -no_init -threads "$threads" scripts/abstract_check.tcl >"$log" 2>&1 \
      || { tail -n 5 "$log"; fail "the $view session at $corner stopped, log in $log"; }
    grep '^abstract_check:' "$log"
  done

  python3 scripts/abstract_check.py "$out/flat_$corner.tsv" "$out/abstract_$corner.tsv" "$corner" \
    | tee "$out/compare_$corner.txt" || status=1
done

if [ $status -ne 0 ]; then
  fail "the abstract differs from flat timing beyond the tolerance, tables in $out"
fi
echo "ABSTRACT_CHECK PASS"
