#!/usr/bin/env bash
# Drop revision RTL, testbench and model
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_patch=$root/eco/drop/rtl.patch
tb_patch=$root/eco/drop/tb.patch

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER (the drop revision is written to FOLDER/rtl, FOLDER/tb and FOLDER/model)" >&2
  exit 2
fi
dest=$1

# Refuse to write over an earlier copy
for part in rtl tb model; do
  if [ -e "$dest/$part" ]; then
    echo "apply: $dest/$part exists, remove it first" >&2
    exit 1
  fi
done

# Work in a scratch folder beside the result, so that a failed patch leaves
# nothing half-patched behind
mkdir -p "$dest"
work=$(mktemp -d "$dest/.drop.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Apply without fuzz. patch still accepts a hunk at an offset and says so
# only in its output, so read that too.
apply_patch() {
  local patch_file=$1 parts=$2 log
  echo "apply: patching with $patch_file"
  if ! log=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work" -i "$patch_file" 2>&1); then
    echo "$log" >&2
    echo "apply: FAILED, the patch does not apply to $parts in $root" >&2
    exit 1
  fi
  echo "$log"
  if grep -qiE 'offset|fuzz|reversed|already applied' <<< "$log"; then
    echo "apply: FAILED, hunks found only at moved lines, so $parts in $root is not the frozen base" >&2
    exit 1
  fi
}

echo "apply: copying $root/rtl"
cp -r "$root/rtl" "$work/rtl"
apply_patch "$rtl_patch" "rtl/"

echo "apply: copying $root/tb and $root/model"
cp -r "$root/tb" "$work/tb"
cp -r "$root/model" "$work/model"
rm -rf "$work/model/__pycache__"
apply_patch "$tb_patch" "tb/ and model/"

for part in rtl tb model; do
  mv "$work/$part" "$dest/$part"
done
echo "apply: drop revision RTL, testbench and model written to $dest"
