#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh  Sign-off command and own checks, each to its end
# ==============================================================================
# usage: scripts/signoff_all.sh [-o OUT] [CHECK]...
# BACK_DIR (default build/back) names the back end, and OUT (default
# build/signoff) takes a log and a result line for each check. The sign-off
# command reads $SIGNOFF_CONFIG (default signoff/grodno_tc.toml), and with
# SIGNOFF_RECORD set it writes its figures to runs/signoff.csv. The RTL checks
# read the configuration's design file. The target check reads the placed
# database, or TARGETS_ODB with TARGETS_START as its start.
set -uo pipefail
cd "$(dirname "$0")/.."

all_checks=(signoff clock_slow clock_fast scan_flush reset_x gate_activity targets worst_paths abstract)
back=${BACK_DIR:-build/back}
out=build/signoff
config=${SIGNOFF_CONFIG:-signoff/grodno_tc.toml}
signoff_cores=${THREADS:-8}
openroad_threads=${BACK_THREADS:-4}

usage() {
  sed -n '5p' "$0" | cut -c3- >&2
  echo "checks: ${all_checks[*]}" >&2
  exit 2
}

checks=()
while [ $# -gt 0 ]; do
  case $1 in
    -o|--out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) echo "signoff_all: unknown option $1" >&2; usage ;;
    *)
      [[ " ${all_checks[*]} " == *" $1 "* ]] || { echo "signoff_all: unknown check $1" >&2; usage; }
      checks+=("$1")
      shift ;;
  esac
done
[ ${#checks[@]} -gt 0 ] || checks=("${all_checks[@]}")

mkdir -p "$out"
for name in "${all_checks[@]}"; do
  rm -f "$out/$name.log" "$out/$name.result"
done
rm -f "$out/summary.txt"

# Files of the sign-off configuration
# The configuration names its own database, which the sign-off command
# judges whatever BACK_DIR says. Another back end needs a configuration of
# its own, so a mismatch fails the check without running it.
signoff_files=()
while read -r file; do
  signoff_files+=("$file")
done < <(sed -n -E 's/^(synth|odb|def|gds) *= *"([^"]*)".*/\2/p' "$config" 2>/dev/null)
signoff_odb=$(sed -n -E 's/^odb *= *"([^"]*)".*/\1/p' "$config" 2>/dev/null)
design=$(sed -n -E 's/^design *= *"([^"]*)".*/\1/p' "$config" 2>/dev/null)
config_name=$(basename "$config" .toml)
export CHECKS_DIR=$out/checks

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
passed=0
failed=0
for name in "${checks[@]}"; do
  tools=()
  inputs=()
  limit=3600
  case $name in
    signoff)
      tools=(signoff)
      inputs=("$config" "${signoff_files[@]}")
      if [ "$(realpath -m "${signoff_odb:-none}")" != "$(realpath -m "$back/final.odb")" ]; then
        inputs+=("a configuration that names $back/final.odb ($config names ${signoff_odb:-no database})")
      fi
      verdict='^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)'
      limit=7200
      command=(signoff run "$config" -j "$signoff_cores" ${SIGNOFF_RECORD:+--record} --out "$out/$config_name")
      ;;
    clock_slow|clock_fast)
      corner=${name#clock_}
      tools=(openroad)
      inputs=("$back/final.odb" "$back/final_$corner.spef")
      verdict='^clock_layers: (PASS|FAIL)'
      command=(env BACK_DIR="$back" CLOCK_LAYERS_DB="$back/final.odb" CLOCK_LAYERS_CORNER="$corner"
               CLOCK_LAYERS_SPEF="$back/final_$corner.spef" BACK_THREADS="$openroad_threads"
               openroad -exit -no_init -threads "$openroad_threads" scripts/clock_layers.tcl)
      ;;
    scan_flush)
      tools=(openroad yosys iverilog vvp)
      inputs=("$back/final.odb")
      verdict='^SCAN_FLUSH (PASS|FAIL)'
      command=(scripts/scan_flush.sh "$back/final.odb")
      ;;
    reset_x)
      tools=(yosys iverilog vvp python3)
      inputs=("${design:-the design file that $config names}")
      verdict='^RESET_X (PASS|FAIL)'
      command=(env DESIGN_FILE="$design" scripts/reset_x.sh)
      ;;
    gate_activity)
      tools=(verilator make python3)
      inputs=("${design:-the design file that $config names}")
      verdict='^GATE_ACTIVITY (PASS|FAIL)'
      command=(env DESIGN_FILE="$design" scripts/gate_activity.sh)
      ;;
    targets)
      # The targets are those of the placed design, as in CI, unless
      # TARGETS_ODB names another database.
      placed=${TARGETS_ODB:-$(make -s --no-print-directory placed-odb 2>/dev/null)}
      start=${TARGETS_START:-$(dirname "${placed:-.}")/3_scan.odb}
      tools=(openroad)
      inputs=("${placed:-the database that make placed-odb names}" "$start")
      verdict='^TARGETS (PASS|FAIL)'
      command=(env CHECK_ODB="$placed" CHECK_START="$start" openroad -exit -no_init -threads "$openroad_threads" scripts/check_targets.tcl)
      ;;
    worst_paths)
      tools=(openroad)
      inputs=("$back/final.odb" "$back/final_slow.spef" "$back/final_fast.spef")
      verdict='^worst_paths: (PASS|FAIL)'
      command=(env BACK_DIR="$back" WORST_PATHS_OUT="$out/worst_paths.txt" WORST_PATHS_THREADS="$openroad_threads"
               openroad -exit -no_init scripts/worst_paths.tcl)
      ;;
    abstract)
      # The Liberty views that the run hands on, against the flat block at
      # SS and FF, in four sessions of at most half an hour each.
      tools=(openroad python3 timeout)
      inputs=("$back/final.v" "$back/final_slow.spef" "$back/final_fast.spef" "$back/grodno_tc.lef"
              "$back/views/grodno_tc_slow.lib" "$back/views/grodno_tc_fast.lib")
      verdict='^ABSTRACT_CHECK (PASS|FAIL)'
      limit=7500
      command=(env ABSTRACT_DIR="$back" ABSTRACT_VIEWS="$back/views" ABSTRACT_CHECK_OUT="$out/abstract_check"
               BACK_THREADS="$openroad_threads" scripts/abstract_check.sh)
      ;;
  esac

  log=$out/$name.log
  missing=()
  for tool in "${tools[@]}"; do
    command -v "$tool" >/dev/null || missing+=("tool $tool,")
  done
  for input in "${inputs[@]}"; do
    [ -n "$input" ] && [ -f "$input" ] || missing+=("${input:-an unnamed input},")
  done

  echo "signoff_all: $name running, log in $log"
  start=$SECONDS
  status=0
  if [ ${#missing[@]} -gt 0 ]; then
    detail="not run, missing ${missing[*]}"
    echo "signoff_all: $name ${detail%,}" > "$log"
  else
    timeout --kill-after=60 "$limit" "${command[@]}" > "$log" 2>&1 || status=$?
  fi
  elapsed=$((SECONDS - start))
  line=$(grep -E "$verdict" "$log" | tail -n 1)

  # Verdict
  # The sign-off command exits 0 on its OPEN verdict too, so its result
  # names the verdict, and only SIGNOFF PASS counts as passed. An own check
  # passes only on exit 0 with a PASS line.
  result=FAIL
  if [ ${#missing[@]} -gt 0 ]; then
    detail=${detail%,}
  elif [ $status -eq 124 ] || [ $status -eq 137 ]; then
    detail="timed out after $limit s"
  elif [ -z "$line" ]; then
    detail="exit $status, no verdict in the log"
  elif [ $status -ne 0 ]; then
    detail="exit $status, $line"
  elif [ "$name" != signoff ] && ! grep -q PASS <<< "$line"; then
    detail="exit 0 without PASS, $line"
  else
    result=PASS
    [ "$name" != signoff ] || result=$(awk '{print $2}' <<< "$line")
    detail=$line
  fi

  if [ $result = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-14s %-6s %6d s  %s\n' "$name" "$result" "$elapsed" "$detail" > "$out/$name.result"
  echo "signoff_all: $name $result in $elapsed s"
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
{
  echo "Checks of $back, logs in $out"
  printf '%-14s %-6s %8s  %s\n' Check Result Time Detail
  for name in "${checks[@]}"; do
    cat "$out/$name.result"
  done
  echo "signoff_all: $passed passed, $failed failed"
} > "$out/summary.txt"
echo
cat "$out/summary.txt"
[ "$failed" -eq 0 ]
