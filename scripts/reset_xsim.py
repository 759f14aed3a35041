#!/usr/bin/env python3
# Four-state reset simulation of the top netlist

import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "models"))
import asap7_models  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_revision  # noqa: E402

LINE = re.compile(r"^reset_xsim_tb: cycle (\d+) rst_n ([01xz]) ing_ready ([01xz]{8}) egr_valid ([01xz]{8}) egr_data_unknown (\d+)$")


def say(text):
    print("reset xsim: %s" % text, flush=True)


def fail(text):
    say("FAIL %s" % text)
    sys.exit(1)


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
        output = []
        for line in process.stdout:
            handle.write(line)
            output.append(line.rstrip("\n"))
            if echo and echo(line):
                print("  " + line.rstrip(), flush=True)
        process.wait()
        timer.cancel()
    if time.time() - start >= timeout:
        fail("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if process.returncode != 0:
        fail("%s exited with %d, see %s" % (command[0], process.returncode, log))
    return time.time() - start, output


def ranges(cycles):
    spans = []
    for cycle in sorted(cycles):
        if spans and cycle == spans[-1][1] + 1:
            spans[-1][1] = cycle
        else:
            spans.append([cycle, cycle])
    return ", ".join(str(first) if first == last else "%d-%d" % (first, last) for first, last in spans)


def main():
    parser = argparse.ArgumentParser(description="Check that reset leaves no control output of the top netlist unknown")
    parser.add_argument("--top", default="build/xbar_top/final.v")
    parser.add_argument("--slice", default="build/xbar_slice/final.v")
    parser.add_argument("--queue", default="build/xbar_queue/final.v")
    parser.add_argument("--work", default="build/netsim/reset_xsim")
    parser.add_argument("--revision", choices=("base", "drop"),
                        help="fail unless the queue netlist is of this revision")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--settle", type=int, default=10, help="cycles after rst_n rises before the first check")
    parser.add_argument("--window", type=int, default=100, help="cycles checked after the first")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    netlists = [args.top, args.slice, args.queue]
    macros = sorted(glob.glob("macros/*.v"))
    for path in netlists + ["tests/netsim/reset_xsim_tb.v", "scripts/models/asap7_icg.v"]:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    if not macros:
        fail("no macro model in macros/")
    os.makedirs(args.work, exist_ok=True)
    rise = args.reset_cycles
    first_check = rise + args.settle
    cycles = first_check + args.window
    say("netlists %s" % " ".join(netlists))
    try:
        say(netlist_revision.check(args.queue, args.revision))
    except netlist_revision.RevisionError as error:
        fail(str(error))
    say("rst_n low in cycles 0 to %d, checks in cycles %d to %d" % (rise - 1, first_check, cycles))

    # Derive four-state cell models
    cells = os.path.join(args.work, "cells.v")
    try:
        count, physical = asap7_models.write_models(netlists, cells)
    except (asap7_models.ModelError, OSError) as error:
        fail("cell models: %s" % error)
    say("%d cell models in %s" % (count + physical, cells))

    # Compile with Icarus
    binary = os.path.join(args.work, "reset_xsim.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    say("compiling with Icarus")
    elapsed, _ = run(["iverilog", "-g2005", "-o", binary, "-s", "reset_xsim_tb", "tests/netsim/reset_xsim_tb.v",
                      "scripts/models/asap7_icg.v", cells] + macros + netlists,
                     os.path.join(args.work, "iverilog.log"), args.timeout)
    say("compiled in %.0f s" % elapsed)

    # Simulate, echoing every tenth cycle
    elapsed, output = run(["vvp", "-n", binary, "+reset_cycles=%d" % rise, "+cycles=%d" % cycles],
                          os.path.join(args.work, "sim.log"), args.timeout,
                          echo=lambda line: re.search(r"cycle \d*0 |ran|ERROR", line) is not None)
    say("simulated in %.0f s" % elapsed)

    # Read the samples
    samples = {}
    for line in output:
        match = LINE.match(line)
        if match:
            samples[int(match.group(1))] = (match.group(2), match.group(3), match.group(4), int(match.group(5)))
    if sorted(samples) != list(range(1, cycles + 1)) or "reset_xsim_tb: ran %d cycles" % cycles not in output:
        fail("the simulation log does not hold cycles 1 to %d" % cycles)
    for cycle, (rst_n, _, _, _) in samples.items():
        if rst_n != ("1" if cycle >= rise else "0"):
            fail("rst_n reads %s in cycle %d" % (rst_n, cycle))

    # Collect unknown control bits and wrong reset values, by port bit
    unknown = {}
    wrong = {}
    for cycle, (_, ing_ready, egr_valid, _) in samples.items():
        for name, value in (("ing_ready", ing_ready), ("egr_valid", egr_valid)):
            for bit in range(8):
                level = value[7 - bit]
                port = "%s[%d]" % (name, bit)
                if first_check <= cycle <= cycles and level not in "01":
                    unknown.setdefault(port, []).append(cycle)

                # Expect ing_ready at 0 up to cycle r+1, and egr_valid at 0 throughout because no cell enters
                if (name == "egr_valid" or cycle <= rise + 1) and level != "0":
                    wrong.setdefault((port, level), []).append(cycle)

    # Report
    for port, found in sorted(unknown.items()):
        say("X %s unknown in cycles %s" % (port, ranges(found)))
    for (port, level), found in sorted(wrong.items()):
        say("RESET %s reads %s in cycles %s, where it must be 0" % (port, level, ranges(found)))
    risen = [cycle for cycle, sample in sorted(samples.items()) if sample[1] == "11111111"]
    say("ing_ready is all 1 from cycle %s (rst_n rose in cycle %d)" % (risen[0] if risen else "never", rise))
    data_first = samples[first_check][3]
    data_last = samples[cycles][3]
    if data_first or data_last:
        say("note: egr_data has %d unknown bits in cycle %d and %d in cycle %d (not judged)" % (data_first, first_check, data_last, cycles))
    else:
        say("note: egr_data is known from cycle %d (not judged)" % first_check)
    say("finished in %.0f s" % (time.time() - started))
    if unknown or wrong:
        say("FAIL %d control bits unknown after reset, %d with a wrong reset value" % (len(unknown), len({port for port, _ in wrong})))
        return 1
    say("pass, ing_ready and egr_valid known in cycles %d to %d" % (first_check, cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
