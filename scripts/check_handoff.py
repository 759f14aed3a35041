#!/usr/bin/env python3
# Hand-off package check

import hashlib
import os
import re
import sys

folder = sys.argv[1]
setup = "flow/xbar_top/setup.tcl"
corners = ("ss", "tt", "ff")
levels = ("xbar_top", "xbar_slice", "xbar_queue")
expected = ["xbar_top.gds", "xbar_top.lef", "xbar_top.v", "xbar_top_pins.txt", "manifest.txt",
            "xbar_top.func.sdc", "xbar_top.shift.sdc"]
expected += [f"xbar_top_{corner}.lib" for corner in corners]
expected += [f"{level}_{corner}.spef" for level in levels for corner in corners]

failures = 0


def verdict(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL':4}  {item:22} {detail}")
    if not passed:
        failures += 1


# Load the text files; the layout and parasitics are only checked for size
print(f"check: hand-off in {folder}")
package = {}
for name in expected:
    path = os.path.join(folder, name)
    present = os.path.isfile(path) and os.path.getsize(path) > 0
    verdict("files", present, name)
    if present and not name.endswith((".gds", ".spef")):
        with open(path) as handle:
            package[name] = handle.read()
if failures:
    print(f"check: {failures} failures")
    sys.exit(1)

# Apply a deliberate fault to the loaded copy
if "CASE" in os.environ:
    print(f"check: applying {os.environ['CASE']}")
    with open(os.environ["CASE"]) as handle:
        exec(handle.read(), {"package": package})

# Corridors as the top's floorplan places them
with open(setup) as handle:
    settings = dict(re.findall(r"^set (\w+) ([0-9.]+)\s*$", handle.read(), re.M))
die_width = float(settings["die_width"])
offset = float(settings["corridor_offset"])
width = float(settings["corridor_width"])
pitch = float(settings["corridor_pitch"])
corridors = []
x = offset
while x + width <= die_width:
    corridors.append((x, x + width))
    x += pitch

# Obstructions of the physical view by layer
lef = package["xbar_top.lef"]
obstructions = {}
section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.M | re.S)
layer = None
for line in (section.group(1) if section else "").splitlines():
    found = re.match(r"\s*LAYER\s+(\S+)", line)
    if found:
        layer = found.group(1)
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if found and layer:
        obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))

# The corridors stay open on M7, and M7 is obstructed beside them
m7 = obstructions.get("M7", [])
verdict("lef_m7", len(m7) > 0, f"{len(m7)} M7 obstructions")
for low, high in corridors:
    blocked = [rect for rect in m7 if rect[0] < high - 1e-4 and rect[2] > low + 1e-4]
    verdict("lef_corridors", not blocked,
            f"x {low:.1f} to {high:.1f} um" + (f", blocked by {blocked[0]}" if blocked else " open"))

# M8 and up belong to the chip
chip_layers = sorted(name for name in obstructions if re.fullmatch(r"M(8|9)|Pad", name))
verdict("lef_chip_layers", not chip_layers, f"obstructions on {', '.join(chip_layers) or 'no chip layer'}")

# Pins: the pin order, the physical view and each timing view name the same ports
lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M)) - {"VDD", "VSS"}
order_rows = [line.split() for line in package["xbar_top_pins.txt"].splitlines()[1:] if line.strip()]
order_pins = {row[2] for row in order_rows}
verdict("pin_order", order_pins == lef_pins,
        f"{len(order_pins)} pins in the order, {len(lef_pins)} in the LEF"
        + (f", first difference {sorted(order_pins ^ lef_pins)[0]}" if order_pins != lef_pins else ""))
misplaced = []
for side, order, pin, *rest in order_rows:
    edge = "west" if pin.startswith("ing_") else "east" if pin.startswith("egr_") else "south"
    if side != edge:
        misplaced.append(f"{pin} on the {side} edge")
verdict("pin_sides", not misplaced, f"{len(misplaced)} pins off their edge"
        + (f", first {misplaced[0]}" if misplaced else ""))


def port_bases(names):
    return {re.sub(r"\[\d+\]$", "", name) for name in names}


for corner in corners:
    text = package[f"xbar_top_{corner}.lib"]
    cell = re.search(r'cell\s*\(\s*"?xbar_top"?\s*\)', text)
    names = set(re.findall(r'^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    names = {re.sub(r"\[\d+\]$", "", name) for name in names}
    missing = sorted(port_bases(lef_pins) - names)
    verdict("lib_pins", bool(cell) and not missing,
            f"xbar_top_{corner}.lib: {'cell xbar_top' if cell else 'no cell xbar_top'}"
            + (f", {len(missing)} ports missing, first {missing[0]}" if missing else ", every port"))

# Checksums in the manifest
rows = [line.split() for line in package["manifest.txt"].splitlines() if line and not line.startswith("#")]
listed = {row[0]: row[1] for row in rows}
for name in expected:
    if name == "manifest.txt":
        continue
    with open(os.path.join(folder, name), "rb") as handle:
        digest = hashlib.md5(handle.read()).hexdigest()
    verdict("manifest", listed.get(name) == digest, f"{name} {'matches' if listed.get(name) == digest else 'differs or missing'}")

print(f"check: {failures} failures")
sys.exit(1 if failures else 0)
