#!/usr/bin/env python3
# ASAP7 simulation models from Liberty

import argparse
import gzip
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
BRACES = re.compile(r"[{}]")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# The ICG statetable that the hand-written latch in asap7_icg.v implements
ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def block_end(text, start):
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.start()
    raise ModelError("unbalanced braces in Liberty")


def top_level(body):
    # Keep only this group's own attributes, without its nested groups
    kept = []
    depth = 0
    last = 0
    for match in BRACES.finditer(body):
        if depth == 0:
            kept.append(body[last:match.start()])
        depth += 1 if match.group(0) == "{" else -1
        last = match.end()
    if depth == 0:
        kept.append(body[last:])
    return "".join(kept)


def attributes(body):
    text = top_level(body).replace("\\\n", " ")
    found = {}
    for match in re.finditer(r'(\w+)\s*:\s*(?:"([^"]*)"|([^;]*?))\s*;', text):
        found[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3).strip()
    return found


def nested_only(body, kind):
    # Find groups of this kind one level down, not those inside pins or timing arcs
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    found = []
    depth = 0
    segment = 0
    for brace in BRACES.finditer(body):
        if depth == 0 and brace.group(0) == "{":
            for group in pattern.finditer(body, segment, brace.end()):
                if group.end() == brace.end():
                    names = [name.strip().strip('"') for name in group.group(1).split(",")]
                    found.append((names, body[group.end():block_end(body, brace.start())]))
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            segment = brace.end()
    return found


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            cells[name] = text[match.end():end]
    return cells


def tokens(function):
    position = 0
    found = []
    while position < len(function):
        char = function[position]
        if char.isspace():
            position += 1
            if found and found[-1] != " ":
                found.append(" ")
            continue
        match = re.match(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function[position:])
        if not match:
            raise ModelError("cannot read function %r" % function)
        found.append(match.group(0))
        position += len(match.group(0))
    # Turn a space between two operands into an implicit AND
    cleaned = []
    for index, token in enumerate(found):
        if token != " ":
            cleaned.append(token)
            continue
        before = found[index - 1] if index else None
        after = found[index + 1] if index + 1 < len(found) else None
        if before and after and (before[0].isalnum() or before[0] in "_)'") and (after[0].isalnum() or after[0] in "_(!"):
            cleaned.append("&")
    return cleaned


def to_verilog(function, names):
    stream = tokens(function)
    position = [0]

    def peek():
        return stream[position[0]] if position[0] < len(stream) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, both())
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&"):
            take()
            left = "(%s & %s)" % (left, exclusive())
        return left

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            return "~%s" % unary()
        value = primary()
        while peek() == "'":
            take()
            value = "~%s" % value
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ModelError("unbalanced parentheses in %r" % function)
            return value
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or token not in names:
            raise ModelError("unknown name %r in %r" % (token, function))
        return token

    result = either()
    if peek() is not None:
        raise ModelError("cannot read function %r" % function)
    return result


def cell_model(name, body, two_state=False):
    pins = []
    for pin_names, pin_body in nested_only(body, "pin"):
        attrs = attributes(pin_body)
        for pin in pin_names:
            pins.append((pin, attrs))
    cell_attrs = attributes(body)
    inputs = [pin for pin, attrs in pins if attrs.get("direction") == "input"]
    outputs = [(pin, attrs) for pin, attrs in pins if attrs.get("direction") == "output"]
    ports = [pin for pin, attrs in pins if attrs.get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    if inputs:
        lines.append("  input %s;" % ", ".join(inputs))
    if outputs:
        lines.append("  output %s;" % ", ".join(pin for pin, _ in outputs))

    # Check that the clock gate is the latch that asap7_icg.v models
    if "clock_gating_integrated_cell" in cell_attrs:
        kind = cell_attrs["clock_gating_integrated_cell"]
        tables = nested_only(body, "statetable")
        table = " ".join(attributes(tables[0][1]).get("table", "").split()) if tables else ""
        table = re.sub(r"\s*,\s*", " , ", table).strip()
        gclk = [attrs.get("state_function") for pin, attrs in outputs]
        if kind != "latch_posedge_precontrol" or table != ICG_TABLE or sorted(inputs) != ["CLK", "ENA", "SE"] \
                or [pin for pin, _ in outputs] != ["GCLK"] or gclk != ["CLK & IQ"]:
            raise ModelError("%s is not the latch_posedge_precontrol gate that asap7_icg.v models" % name)
        lines.append("  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));")
        lines.append("endmodule")
        return "\n".join(lines)

    if nested_only(body, "latch") or nested_only(body, "statetable"):
        raise ModelError("%s has a latch or statetable, which is not modelled" % name)
    names = set(inputs)
    flops = nested_only(body, "ff")
    if len(flops) > 1:
        raise ModelError("%s has more than one ff group" % name)
    for (state, state_inverse), ff_body in flops:
        ff_attrs = attributes(ff_body)
        for unsupported in ("clear", "preset"):
            if unsupported in ff_attrs:
                raise ModelError("%s has a %s pin, which is not modelled" % (name, unsupported))
        clock = to_verilog(ff_attrs["clocked_on"], names)
        next_state = to_verilog(ff_attrs["next_state"], names)

        if two_state:
            lines += [
                "  reg %s;" % state,
                "  wire %s = ~%s;" % (state_inverse, state),
                "  always @(posedge %s)" % clock,
                "    %s <= %s;" % (state, next_state),
            ]
            names |= {state, state_inverse}
            continue

        # An X or Z clock edge keeps the state only where it equals the next state, as in a vendor UDP model
        lines += [
            "  reg %s;" % state,
            "  reg clock_last;",
            "  wire clock = %s;" % clock,
            "  wire next_state = %s;" % next_state,
            "  wire %s = ~%s;" % (state_inverse, state),
            "  always @(clock)",
            "    clock_last <= clock;",
            "  always @(posedge clock)",
            "    if (clock_last === 1'b0 && clock === 1'b1)",
            "      %s <= next_state;" % state,
            "    else if (%s !== next_state)" % state,
            "      %s <= 1'bx;" % state,
        ]
        names |= {state, state_inverse}
    for pin, attrs in outputs:
        if "function" not in attrs:
            raise ModelError("%s output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, to_verilog(attrs["function"], names)))
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(paths):
    used = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for path in paths:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                if match.group(1) not in VERILOG_WORDS:
                    used.add(match.group(1))
    return used


def default_libs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    names = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for family, version in (("AO", "211120"), ("OA", "211120"), ("INVBUF", "220122"),
                                ("SIMPLE", "211120"), ("SEQ", "220123")):
            names.append("asap7sc7p5t_%s_%s_TT_nldm_%s.lib" % (family, flavour, version))
    paths = []
    for name in names:
        for candidate in (os.path.join("build", "lib", name), os.path.join(nldm, name), os.path.join(nldm, name + ".gz")):
            if os.path.exists(candidate):
                paths.append(candidate)
                break
        else:
            raise ModelError("no Liberty for %s in build/lib or %s" % (name, nldm))
    return paths


def write_models(netlists, output, libs=None, two_state=False):
    used = sorted(cell for cell in netlist_cells(netlists) if CELL_SUFFIX.search(cell))
    physical = [cell for cell in used if PHYSICAL_ONLY.match(cell)]
    logical = [cell for cell in used if cell not in physical]
    libs = libs or default_libs()
    cells = read_cells(libs, set(logical))
    missing = [cell for cell in logical if cell not in cells]
    if missing:
        raise ModelError("no Liberty cell for %s" % ", ".join(missing))
    parts = ["// ASAP7 cell models derived from %s" % ", ".join(os.path.basename(path) for path in libs), ""]
    for cell in logical:
        parts.append(cell_model(cell, cells[cell], two_state))
        parts.append("")
    for cell in physical:
        parts.append("module %s ();\nendmodule\n" % cell)
    with open(output, "w") as handle:
        handle.write("\n".join(parts))
    return len(logical), len(physical)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the ASAP7 cells that the netlists use")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", help="Liberty file (default: TT of every flavour)")
    parser.add_argument("--two-state", action="store_true", help="plain flops for Verilator")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        logical, physical = write_models(args.netlists, args.out, args.lib, args.two_state)
    except (ModelError, OSError) as error:
        print("asap7_models: %s" % error)
        return 1
    print("asap7_models: %d cells, %d physical-only, in %s" % (logical, physical, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
