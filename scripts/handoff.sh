#!/usr/bin/env bash
# Hand-off package of one revision
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 2 ]; then
  echo "usage: $0 REVISION FOLDER (FOLDER/build holds the revision's levels)" >&2
  exit 2
fi
revision=$1
root=$2
threads=${THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=build/handoff/$revision
top=$root/build/xbar_top
mkdir -p "$out/logs"
out_dir=$(cd "$out" && pwd)
echo "handoff: $revision from $root/build into $out"

# Refuse to hand off an incomplete build
levels="xbar_top xbar_slice xbar_queue"
for level in $levels; do
  for file in final.odb final.v final.spef final.gds; do
    if [ ! -f "$root/build/$level/$file" ]; then
      echo "handoff: FAILED, $root/build/$level/$file is missing" >&2
      exit 1
    fi
  done
done

# Timing view of each corner in a session of its own; the slow one also
# writes the physical view and the pin order
for corner in ss tt ff; do
  outputs=("$out/xbar_top_$corner.lib")
  if [ "$corner" = ss ]; then
    outputs+=("$out/xbar_top.lef" "$out/xbar_top_pins.txt")
  fi
  flow/lib/stamp.sh "$out/stamps/views_$corner" -l "$out/logs/views_$corner.log" \
    -i "$top/final.odb" "$top/final.spef" constraints/xbar_top.func.sdc scripts/handoff_views.tcl \
       flow/lib/*.tcl flow/xbar_top/*.tcl \
       "$root/build/xbar_slice/abstract/xbar_slice_$corner.lib" \
       "$root/build/xbar_queue/abstract/xbar_queue_$corner.lib" \
    -o "${outputs[@]}" \
    -- sh -c "cd $root && env LEVEL=xbar_top THREADS=$threads CORNER=$corner HANDOFF_DIR=$out_dir \
              FLOW_HOME=$flow_home PLATFORM_DIR=$flow_home/platforms/asap7 \
              openroad -exit -no_init -threads $threads scripts/handoff_views.tcl"
done

# Layout and constraints as built and committed
echo "handoff: copying layout, netlists, parasitics and constraints"
cp "$top/final.gds" "$out/xbar_top.gds"
for mode in func shift; do
  cp "constraints/xbar_top.$mode.sdc" "$out/xbar_top.$mode.sdc"
done

# One netlist with the partitions below the top
{
  echo "// xbar_top ($revision revision) with its partitions, from $root/build"
  for level in $levels; do
    cat "$root/build/$level/final.v"
  done
} > "$out/xbar_top.v"

# Parasitics of each level at each corner. The kit has one set of RC
# rules, so the three corners' files are the same extraction.
for level in $levels; do
  for corner in ss tt ff; do
    cp "$root/build/$level/final.spef" "$out/${level}_$corner.spef"
  done
done

# Manifest with each file's source and checksum
{
  echo "# Hand-off of the $revision revision, written by scripts/handoff.sh"
  echo "# file  md5  source"
  for file in "$out"/*.gds "$out"/*.lef "$out"/*.lib "$out"/*.v "$out"/*.spef "$out"/*.sdc "$out"/*_pins.txt; do
    name=$(basename "$file")
    case $name in
      xbar_top.gds) source=$top/final.gds ;;
      xbar_top.v) source="$(for level in $levels; do printf '%s ' "$root/build/$level/final.v"; done)" ;;
      *.spef) source=$root/build/${name%_*}/final.spef ;;
      *.sdc) source=constraints/$name ;;
      *) source="$top/final.odb, scripts/handoff_views.tcl" ;;
    esac
    echo "$name  $(md5sum "$file" | cut -d' ' -f1)  $source"
  done
} > "$out/manifest.txt"
echo "handoff: $revision written to $out ($(ls "$out" | grep -vc '^\(logs\|stamps\|work\|manifest.txt\)$') files)"
