#!/usr/bin/env bash
# ==============================================================================
# stage.sh  Runs a flow stage when its inputs' content changes
# ==============================================================================
# usage: flow/stage.sh NAME DIR [-i INPUT]... [-o OUTPUT]... -- COMMAND [ARG]...
#
# COMMAND runs from the repository root, with its output in DIR/NAME.log, when
# the SHA-256 of the inputs (files, or every file under a folder) and of the
# command line differs from the one kept in DIR/NAME.key, or when an output is
# missing. File dates are never read, because a checkout laid anew over an old
# build/ folder has new dates and old content. The elapsed seconds go to
# DIR/NAME.time, and a failed run leaves no key behind.
set -euo pipefail

if [ $# -lt 4 ]; then
  sed -n '5p' "$0" >&2
  exit 2
fi

name=$1
dir=$2
shift 2

inputs=()
outputs=()
while [ $# -gt 0 ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    --) shift; break ;;
    *)  echo "stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command for stage $name" >&2
  exit 2
fi

cd "$(dirname "$0")/.."
mkdir -p "$dir"

# Content key
key=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      if [ -d "$input" ]; then
        find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
      elif [ -f "$input" ]; then
        sha256sum "$input"
      else
        echo "stage.sh: input $input of stage $name is missing" >&2
        exit 1
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

# Up to date
fresh=1
[ -f "$dir/$name.key" ] && [ "$(cat "$dir/$name.key")" = "$key" ] || fresh=0
for output in "${outputs[@]}"; do
  [ -e "$output" ] || fresh=0
done
if [ $fresh = 1 ]; then
  echo "stage $name: up to date"
  exit 0
fi

# A dry run of make still runs this script, since its recipe calls make. It
# must then leave the stage's log, time and key alone.
if [[ "${MAKEFLAGS:-}" =~ ^[A-Za-z]*n ]]; then
  echo "stage $name: would run $*"
  exit 0
fi

# Run
rm -f "$dir/$name.key"
echo "stage $name: running, log in $dir/$name.log"
start=$(date +%s)
status=0
"$@" > "$dir/$name.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
echo "$elapsed" > "$dir/$name.time"
if [ $status -ne 0 ]; then
  tail -n 30 "$dir/$name.log" >&2
  echo "stage $name: failed with status $status after $elapsed s" >&2
  exit $status
fi
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "stage $name: output $output was not written" >&2
    exit 1
  fi
done
echo "$key" > "$dir/$name.key"
echo "stage $name: done in $elapsed s"
