#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Landing checks: function, flow to placement, early sign-off
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $((SECONDS - start)) s"
        tail -n 30 "$out/$name.log"
    fi
}

# Function checks beside the flow
groups=$(cat .ci/function_groups)
signoff run signoff/grodno_tc.toml --only "$groups" --out "$out/function" >"$out/function.log" 2>&1 &
function_pid=$!

# Flow through global placement
step flow make global_place FRONT_THREADS="$threads"
step early signoff run signoff/grodno_tc.toml --early "$(make -s placed-odb)" --out "$out/early"
step targets openroad -exit -no_init scripts/check_targets.tcl
step reset_x scripts/reset_x.sh
step gate_activity scripts/gate_activity.sh

if wait $function_pid; then
    passed=$((passed + 1))
    echo "ci: function ($groups) passed"
else
    failed=$((failed + 1))
    echo "ci: function ($groups) FAILED"
fi
tail -n 40 "$out/function.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
