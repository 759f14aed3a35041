#!/usr/bin/env python3
# Tangram-XBAR model runs

import argparse
import random
import sys
import time

import cycle_model

LATENCY_LIMIT = 22
CARRIED_LIMIT = 0.99
MERGE_ENTRIES = 8
SPEC_LATENCY = 20
IDLE_GAP = 64
PLACEMENT_GAP = 30

switches = []


def new_switch(sizes, **options):
    model = cycle_model.Switch(sizes, **options)
    switches.append(model)
    return model


class Table:
    def __init__(self):
        self.lines = []

    def add(self, run, case, target, result, status):
        self.lines.append((run, case, target, result, status))
        print(f"  {run:<3} {status:<4} {result}", flush=True)

    def failed(self):
        return [line for line in self.lines if line[4] == "FAIL"]

    def show(self):
        header = ("Run", "Case", "Target", "Result", "Status")
        widths = [max(len(str(row[i])) for row in self.lines + [header]) for i in range(5)]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in self.lines:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)


def verdict(passed):
    return "pass" if passed else "FAIL"


def report_faults(stats):
    total = stats.order_faults + stats.count_faults + stats.early_decrements
    for text in stats.faults:
        print(f"      {text}")
    return total


# traffic patterns, one list of (input, fanout) per cell slot

def unicast_slot(rng, ports):
    outputs = rng.sample(range(ports), ports)
    return [(port, 1 << outputs[port]) for port in range(ports)]


def fanout2_slot(rng, ports):
    inputs = rng.sample(range(ports), ports // 2)
    outputs = rng.sample(range(ports), ports)
    return [(inputs[i], (1 << outputs[2 * i]) | (1 << outputs[2 * i + 1])) for i in range(ports // 2)]


def broadcast_slot(rng, ports):
    return [(rng.randrange(ports), (1 << ports) - 1)]


# run 1

def idle_latency(sizes, fanouts, combining=True):
    model = new_switch(sizes, combining=combining)
    for index, (source, fanout) in enumerate(fanouts):
        model.offer(source, fanout, index * IDLE_GAP)
    drained = model.drain(len(fanouts) * IDLE_GAP + 200)
    return model, drained


def run_idle(sizes, table):
    ports = sizes["NUM_PORTS"]
    everyone = (1 << ports) - 1
    cases = [
        ("1a", "idle unicast, every input to every output",
         [(source, 1 << output) for source in range(ports) for output in range(ports)]),
        ("1b", "idle multicast, every pair of outputs",
         [((first + second) % ports, (1 << first) | (1 << second))
          for first in range(ports) for second in range(first + 1, ports)]),
        ("1c", "idle broadcast from every input",
         [(source, everyone) for source in range(ports)]),
    ]
    for run, case, fanouts in cases:
        print(f"run {run}: {case}, {len(fanouts)} cells", flush=True)
        model, drained = idle_latency(sizes, fanouts)
        latencies = [latency for _, _, latency in model.stats.latency] or [None]
        faults = report_faults(model.stats)
        result = f"{min(latencies)} to {max(latencies)} cycles over {len(latencies)} copies"
        table.add(run, case, f"<= {LATENCY_LIMIT} cycles", result,
                  verdict(drained and not faults and max(latencies) <= LATENCY_LIMIT))

    print("run 1d: idle broadcast without read combining", flush=True)
    model, drained = idle_latency(sizes, [(0, everyone)], combining=False)
    latencies = sorted(latency for _, _, latency in model.stats.latency)
    spread = latencies[-1] - latencies[0]
    result = f"outputs at {', '.join(str(value) for value in latencies)}, eighth +{spread}"
    table.add("1d", "idle broadcast, no read combining", "eighth output +7 cycles", result,
              verdict(drained and spread == ports - 1))


# runs 2 and 3

def sustained(sizes, pattern, seed, slots, warmup, steering="pending", stagger=False):
    ports = sizes["NUM_PORTS"]
    beats = sizes["NUM_BEATS"]
    rng = random.Random(seed)
    model = new_switch(sizes, steering=steering)
    phases = [rng.randrange(beats) if stagger else 0 for _ in range(ports)]

    # offer every slot up front so that a source never runs dry
    low = warmup * beats
    high = (warmup + slots) * beats
    offered_in = [0] * ports
    offered_out = [0] * ports
    for slot in range(warmup + slots + 8):
        for source, fanout in pattern(rng, ports):
            cell = model.offer(source, fanout, slot * beats + phases[source])
            if low <= slot * beats < high:
                offered_in[source] += 1
                for output in cell.outputs:
                    offered_out[output] += 1

    # shift the egress window by the idle latency
    model.stats.ingress_window = (low, high)
    model.stats.egress_window = (low + SPEC_LATENCY, high + SPEC_LATENCY)
    model.run(high + SPEC_LATENCY + beats)

    stats = model.stats
    carried_in = min(stats.ingress_cells[p] / offered_in[p] for p in range(ports) if offered_in[p])
    carried_out = min(stats.egress_beats[o] / beats / offered_out[o] for o in range(ports))
    latencies = [latency for cell, _, latency in stats.latency if low <= cell.offered_at - phases[cell.source] < high]
    return model, carried_in, carried_out, latencies


def throughput_line(table, run, case, model, carried_in, carried_out, latencies):
    faults = report_faults(model.stats)
    if not latencies:
        table.add(run, case, f">= {100 * CARRIED_LIMIT:.0f}% every port", "no cell delivered", "FAIL")
        return
    mean = sum(latencies) / len(latencies)
    result = (f"in {100 * carried_in:.2f}%, out {100 * carried_out:.2f}%, "
              f"latency mean {mean:.1f} max {max(latencies)}")
    passed = not faults and min(carried_in, carried_out) >= CARRIED_LIMIT
    table.add(run, case, f">= {100 * CARRIED_LIMIT:.0f}% every port", result, verdict(passed))


def macro_line(table, run, case, model):
    stats = model.stats
    faults = report_faults(stats)
    load = [(stats.macro_inits[m] + stats.macro_decrements[m]) / model.cycle for m in range(model.macros)]
    late = [delay for delay in stats.init_delays if delay]
    result = (f"ops/cycle {load[0]:.2f}/{load[1]:.2f}, "
              f"peak pending {stats.peak_pending[0]}/{stats.peak_pending[1]}, "
              f"inits late {len(late)} of {len(stats.init_delays)} (max {max(late, default=0)})")
    table.add(run, case, "shown", result, "FAIL" if faults else "info")


def sustained_run(sizes, run, case, pattern, arguments, stagger, steering, merge_peaks):
    print(f"run {run}: {case}, {steering} steering, {arguments.slots} slots after {arguments.warmup}, "
          f"seed {arguments.seed}", flush=True)
    start = time.time()
    outcome = sustained(sizes, pattern, arguments.seed, arguments.slots, arguments.warmup, steering, stagger)
    print(f"      {outcome[0].cycle} cycles in {time.time() - start:.1f} s", flush=True)
    merge_peaks.append((run, outcome[0].stats.peak_merge))
    return outcome


def run_sustained(sizes, table, arguments, merge_peaks):
    cases = [
        ("2a", "uniform unicast, full load, aligned", unicast_slot, False),
        ("2b", "uniform unicast, full load, staggered", unicast_slot, True),
        ("3a", "fanout 2, 0.5 cells/cycle, aligned", fanout2_slot, False),
        ("3b", "fanout 2, 0.5 cells/cycle, staggered", fanout2_slot, True),
        ("3c", "broadcast, 1 cell per 8 cycles, aligned", broadcast_slot, False),
        ("3d", "broadcast, 1 cell per 8 cycles, staggered", broadcast_slot, True),
    ]
    models = {}
    for run, case, pattern, stagger in cases:
        outcome = sustained_run(sizes, run, case, pattern, arguments, stagger, "pending", merge_peaks)
        throughput_line(table, run, case, *outcome)
        models[run] = outcome[0]

    # contrast the count macro load against lowest-bank steering
    contrasts = [
        ("3e", "3f", "3a", "fanout 2, aligned", fanout2_slot, False),
        ("3g", "3h", "3b", "fanout 2, staggered", fanout2_slot, True),
        ("3i", "3j", "3d", "broadcast, staggered", broadcast_slot, True),
    ]
    for pending_run, lowest_run, reference, case, pattern, stagger in contrasts:
        lowest = sustained_run(sizes, lowest_run, case, pattern, arguments, stagger, "lowest", merge_peaks)[0]
        macro_line(table, pending_run, f"count macros, {case}, pending-op steering", models[reference])
        macro_line(table, lowest_run, f"count macros, {case}, lowest-bank steering", lowest)


# run 4

def run_single_bank(sizes, table, seed, merge_peaks):
    ports = sizes["NUM_PORTS"]
    beats = sizes["NUM_BEATS"]
    copies_per_output = 30
    window = 200
    settle = 20
    rng = random.Random(seed)
    cases = [("4a", "all outputs read bank 0, unicast", False),
             ("4b", "all outputs read bank 0, fanout 2", True)]
    for run, case, multicast in cases:
        print(f"run {run}: {case}, {copies_per_output} copies per output", flush=True)
        model = new_switch(sizes)

        # store the cells one at a time while every output is stalled
        fanouts = []
        for _ in range(copies_per_output):
            if multicast:
                outputs = rng.sample(range(ports), ports)
                fanouts += [(1 << outputs[2 * i]) | (1 << outputs[2 * i + 1]) for i in range(ports // 2)]
            else:
                fanouts += [1 << output for output in range(ports)]
        model.egress_ready = [False] * ports
        cells = [model.offer(index % ports, fanout, index * PLACEMENT_GAP)
                 for index, fanout in enumerate(fanouts)]
        model.run(len(fanouts) * PLACEMENT_GAP + 2 * beats)
        placed = sum(1 for cell in cells if cell.bank == 0)
        print(f"      {placed} of {len(cells)} cells in bank 0 at cycle {model.cycle}", flush=True)

        # release every output and measure while all of them still hold cells
        release = model.cycle
        model.egress_ready = [True] * ports
        model.stats.egress_window = (release + settle, release + settle + window)
        reads_before = model.stats.bank_reads[0]
        model.run(release + settle + window)
        reads = model.stats.bank_reads[0] - reads_before
        drained = model.drain(release + 4 * copies_per_output * beats)
        rates = [model.stats.egress_beats[o] / window for o in range(ports)]
        merge_peaks.append((run, model.stats.peak_merge))
        faults = report_faults(model.stats)

        result = (f"{placed}/{len(cells)} in bank 0, outputs at {100 * min(rates):.1f}% "
                  f"to {100 * max(rates):.1f}% of full rate, {reads / (settle + window):.2f} reads/cycle")
        passed = drained and not faults and placed == len(cells)
        table.add(run, case, "all in bank 0, rate shown", result, verdict(passed))


# run 5

def run_count_engine(table, merge_peaks):
    macros = len(merge_peaks[0][1])
    peaks = [max(peak[m] for _, peak in merge_peaks) for m in range(macros)]
    detail = ", ".join(f"{run} {'/'.join(str(value) for value in peak)}" for run, peak in merge_peaks)
    print(f"run 5a: peak merge-buffer entries per macro: {detail}", flush=True)
    result = f"macro 0 {peaks[0]}, macro 1 {peaks[1]} entries"
    table.add("5a", "peak merge-buffer occupancy, runs 2 to 4", f"<= {MERGE_ENTRIES} entries", result,
              verdict(max(peaks) <= MERGE_ENTRIES))

    early = sum(model.stats.early_decrements for model in switches)
    decrements = sum(sum(model.stats.macro_decrements) for model in switches)
    result = f"{early} of {decrements} decrements"
    table.add("5b", "decrement before initialisation, all runs", "none", result, verdict(early == 0))


def main():
    parser = argparse.ArgumentParser(description="Tangram-XBAR cycle model runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=2000, help="measured cell slots per sustained run")
    parser.add_argument("--warmup", type=int, default=125, help="cell slots before measurement")
    arguments = parser.parse_args()

    sizes = cycle_model.read_sizes()
    print(f"sizes: {sizes['NUM_PORTS']} ports, {sizes['NUM_BANKS']} banks x {sizes['BANK_ROWS']} rows, "
          f"{sizes['DESC_CREDITS']} descriptor credits", flush=True)
    table = Table()
    merge_peaks = []
    start = time.time()

    run_idle(sizes, table)
    run_sustained(sizes, table, arguments, merge_peaks)
    run_single_bank(sizes, table, arguments.seed, merge_peaks)
    run_count_engine(table, merge_peaks)

    print(f"\nfinished in {time.time() - start:.1f} s\n")
    table.show()
    failed = table.failed()
    if failed:
        print(f"\n{len(failed)} target(s) missed: {', '.join(line[0] for line in failed)}")
        return 1
    print("\nall targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
