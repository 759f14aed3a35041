#!/usr/bin/env python3
# Scan shift simulation of the top netlist

import argparse
import glob
import os
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "models"))
import asap7_models  # noqa: E402

CHAINS = 54
MARGIN = 200
COMPARED = 256


def say(text):
    print("scan shift: %s" % text, flush=True)


def fail(text):
    say("FAIL %s" % text)
    say("0 of %d chains pass" % CHAINS)
    sys.exit(1)


def read_chains(path, level):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "chain":
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail("cannot read %r in %s" % (line.strip(), path))
            lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        fail("no chain in %s for %s" % (path, level))
    return lengths


def expected_chains(tables):
    # Slice k serves bits 8k to 8k+7, the queueing partition 32 to 43, the top 44 to 53
    expected = {}
    for bit in range(CHAINS):
        if bit < 32:
            level, chain, owner = "xbar_slice", bit % 8, "u_slice%d" % (bit // 8)
        elif bit < 44:
            level, chain, owner = "xbar_queue", bit - 32, "u_queue"
        else:
            level, chain, owner = "xbar_top", bit, "top"
        if chain not in tables[level]:
            fail("%s has no chain %d in its scan_chains.txt" % (level, chain))
        expected[bit] = (owner, chain, tables[level][chain])
    return expected


def stop(group):
    try:
        os.killpg(group, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run(command, log, timeout, echo=None):
    start = time.time()
    with open(log, "w") as handle:
        # Kill the whole process group on a time-out, because iverilog and make leave children behind
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        timer = threading.Timer(timeout, stop, (process.pid,))
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if echo and line.startswith(echo):
                print("  " + line.rstrip(), flush=True)
        process.wait()
        timer.cancel()
    if time.time() - start >= timeout:
        fail("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if process.returncode != 0:
        fail("%s exited with %d, see %s" % (command[0], process.returncode, log))
    return time.time() - start


def find_delay(inputs, outputs, longest):
    # Try every delay up to the margin in both polarities over the whole trace
    flip = {"0": "1", "1": "0"}
    found = []
    for delay in range(1, longest + MARGIN + 1):
        span = len(inputs) - delay
        for inverted in (False, True):
            shifted = "".join(flip.get(bit, "x") for bit in inputs[:span]) if inverted else inputs[:span]
            if outputs[delay:] == shifted:
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every scan chain of the top netlist")
    parser.add_argument("--top", default="build/xbar_top/final.v")
    parser.add_argument("--slice", default="build/xbar_slice/final.v")
    parser.add_argument("--queue", default="build/xbar_queue/final.v")
    parser.add_argument("--top-chains", default="build/xbar_top/scan_chains.txt")
    parser.add_argument("--slice-chains", default="build/xbar_slice/scan_chains.txt")
    parser.add_argument("--queue-chains", default="build/xbar_queue/scan_chains.txt")
    parser.add_argument("--work", default="build/netsim/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    netlists = [args.top, args.slice, args.queue]
    macros = sorted(glob.glob("macros/*.v"))
    tables = {"xbar_top": args.top_chains, "xbar_slice": args.slice_chains, "xbar_queue": args.queue_chains}
    for path in netlists + list(tables.values()) + ["tests/netsim/scan_shift_tb.v", "scripts/models/asap7_icg.v"]:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    if not macros:
        fail("no macro model in macros/")
    expected = expected_chains({level: read_chains(path, level) for level, path in tables.items()})
    longest = max(length for _, _, length in expected.values())
    cycles = longest + MARGIN + COMPARED
    os.makedirs(args.work, exist_ok=True)
    say("netlists %s" % " ".join(netlists))
    say("longest chain %d, shifting %d cycles" % (longest, cycles))

    # Derive two-state cell models
    cells = os.path.join(args.work, "cells.v")
    try:
        count, physical = asap7_models.write_models(netlists, cells, two_state=True)
    except (asap7_models.ModelError, OSError) as error:
        fail("cell models: %s" % error)
    say("%d cell models in %s" % (count + physical, cells))

    # Build with Verilator
    say("building with Verilator")
    binary = os.path.join(args.work, "obj", "Vscan_shift_tb")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0",
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.work, "obj"),
               "tests/netsim/scan_shift_tb.v", "scripts/models/asap7_icg.v", cells] + macros + netlists
    elapsed = run(command, os.path.join(args.work, "verilator.log"), args.timeout)
    say("built in %.0f s" % elapsed)

    # Shift
    trace = os.path.join(args.work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    elapsed = run([binary, "+cycles=%d" % cycles, "+trace=%s" % trace, "+seed=%d" % args.seed],
                  os.path.join(args.work, "sim.log"), args.timeout, echo="scan_shift_tb:")
    say("simulated in %.0f s" % elapsed)

    # Read the trace
    if not os.path.isfile(trace):
        fail("no trace written")
    rows = []
    with open(trace) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != CHAINS or len(fields[1]) != CHAINS:
                fail("cannot read trace line %r" % line.strip())
            rows.append(fields)
    if len(rows) != cycles:
        fail("trace holds %d of %d cycles" % (len(rows), cycles))

    # Compare every chain with its table
    passed = 0
    say("%-4s %-9s %-6s %-14s %-14s %s" % ("bit", "owner", "chain", "expected", "seen", "result"))
    for bit in range(CHAINS):
        owner, chain, length = expected[bit]
        column = CHAINS - 1 - bit
        inputs = "".join(row[0][column] for row in rows)
        outputs = "".join(row[1][column] for row in rows)
        found = find_delay(inputs, outputs, longest)
        want = "%d %s" % (length, "inverted" if length % 2 else "direct")
        if len(found) == 1:
            seen = "%d %s" % (found[0][0], "inverted" if found[0][1] else "direct")
        else:
            seen = "several" if found else "none"
        ok = seen == want
        passed += ok
        say("%-4d %-9s %-6d %-14s %-14s %s" % (bit, owner, chain, want, seen, "pass" if ok else "FAIL"))
    say("finished in %.0f s" % (time.time() - started))
    say("%d of %d chains pass" % (passed, CHAINS))
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
