#!/usr/bin/env bash
# Verilator build of the drop testbench
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
jobs=${2:-2}
mkdir -p "$out"

# Write models of the kit cells that the patched RTL instantiates
echo "build_drop_sim: cell models"
python3 scripts/models/asap7_models.py --two-state --out "$out/cells.v" \
  build/drop/src/rtl/xbar_clock_gate.sv build/drop/src/rtl/xbar_clock_mux.sv

# Take the design and bench files from the top's description
files=$(python3 -c 'import json; d = json.load(open("designs/xbar_top_drop.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# Build with the sign-off's timescale and assertions on
echo "build_drop_sim: verilating with $jobs jobs into $out/obj"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module xbar_tb -j "$jobs" --Mdir "$out/obj" -o sim \
  "$out/cells.v" scripts/models/asap7_icg.v macros/*.v $files
echo "build_drop_sim: $out/obj/sim written"
