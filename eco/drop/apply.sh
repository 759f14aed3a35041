#!/usr/bin/env bash
# Drop revision RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/eco/drop/rtl.patch

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER (the drop revision's RTL is written to FOLDER/rtl)" >&2
  exit 2
fi
dest=$1

# Refuse to write over an earlier copy
if [ -e "$dest/rtl" ]; then
  echo "apply: $dest/rtl exists, remove it first" >&2
  exit 1
fi

# Work in a scratch folder beside the result, so that a failed patch leaves
# no half-patched rtl/ behind
mkdir -p "$dest"
work=$(mktemp -d "$dest/.rtl.XXXXXX")
trap 'rm -rf "$work"' EXIT

echo "apply: copying $root/rtl"
cp -r "$root/rtl" "$work/rtl"

# Apply without fuzz. patch still accepts a hunk at an offset and says so
# only in its output, so read that too.
echo "apply: patching with $patch_file"
if ! log=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$work" -i "$patch_file" 2>&1); then
  echo "$log" >&2
  echo "apply: FAILED, the patch does not apply to $root/rtl" >&2
  exit 1
fi
echo "$log"
if grep -qiE 'offset|fuzz|reversed|already applied' <<< "$log"; then
  echo "apply: FAILED, hunks found only at moved lines, so $root/rtl is not the frozen base" >&2
  exit 1
fi

mv "$work/rtl" "$dest/rtl"
echo "apply: drop revision RTL written to $dest/rtl"
