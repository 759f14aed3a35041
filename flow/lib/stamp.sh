#!/usr/bin/env bash
# Stage stamps by content
set -euo pipefail

stamp=$1
shift
inputs=()
outputs=()
log=/dev/null
mode=
while [ $# -gt 0 ]; do
  case $1 in
    -i) mode=input ;;
    -o) mode=output ;;
    -l) shift; log=$1 ;;
    --) shift; break ;;
    *)
      if [ "$mode" = input ]; then inputs+=("$1"); else outputs+=("$1"); fi
      ;;
  esac
  shift
done
stage=$(basename "$stamp")

# Refuse to hash a missing input
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "== $stage: missing input $file" >&2
    exit 1
  fi
done

# Let one make at a time work on a stage: a second one waits, then finds
# the stage up to date
mkdir -p "$(dirname "$stamp")"
exec 9> "$stamp.lock"
flock 9

digest=$( { md5sum "${inputs[@]}"; printf '%s\n' "$*"; } | md5sum | cut -d' ' -f1)

# Skip when inputs, command line and outputs are unchanged
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  fresh=1
  for file in "${outputs[@]}"; do
    [ -f "$file" ] || fresh=0
  done
  if [ $fresh = 1 ]; then
    echo "== $stage: up to date"
    exit 0
  fi
fi

# Run and stamp on success
echo "== $stage: running, log in $log"
rm -f "$stamp"
mkdir -p "$(dirname "$log")"
start=$(date +%s)
set +e
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ]; then
  echo "== $stage: FAILED (exit $status)" >&2
  exit "$status"
fi
echo "$digest" > "$stamp"
echo "== $stage: done in $(( $(date +%s) - start )) s"
