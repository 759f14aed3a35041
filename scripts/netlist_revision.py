#!/usr/bin/env python3
# Revision of a queueing partition netlist, read from its content
#
# The drop revision changes only the queueing partition. Its netlist holds
# the drop counters' registers (drop_count in their instance names); the
# base revision's holds none. The own checks that take a hierarchy report
# the revision that this reads, and fail when it is not the one asked for.

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+xbar_queue\b", re.M)
# An instance whose name holds drop_count[N], such as \drop_count[5]$_SDFF_PN0_
DROP_REGISTER = re.compile(r"^\s*\w+\s+\\(\S*drop_count\[\d+\]\S*)\s", re.M)


class RevisionError(Exception):
    pass


def read_revision(path):
    """Return (revision, count of drop counter instances) of a queue netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RevisionError("cannot read %s: %s" % (path, error.strerror))
    if not MODULE.search(text):
        raise RevisionError("%s holds no module xbar_queue" % path)
    count = len(set(DROP_REGISTER.findall(text)))
    return ("drop" if count else "base"), count


def check(path, expect=None):
    """Return the line to report, or raise RevisionError on a fault or a mismatch."""
    revision, count = read_revision(path)
    line = "revision %s (%d drop counter registers in %s)" % (revision, count, path)
    if expect and revision != expect:
        raise RevisionError("%s, where the run asks for the %s revision" % (line, expect))
    return line


def main():
    parser = argparse.ArgumentParser(description="Read the revision of a queueing partition netlist")
    parser.add_argument("netlist")
    parser.add_argument("--expect", choices=("base", "drop"), help="fail unless the netlist is of this revision")
    args = parser.parse_args()
    try:
        print(check(args.netlist, args.expect))
    except RevisionError as error:
        print("FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
