# Tangram-XBAR cycle model

import collections
import os
import re

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "xbar_pkg.sv")

# pipeline offsets of the idle path, in cycles
WRITE_REQUEST_DELAY = 8
ROOT_DELAY = 2
HEAD_DELAY = 1
POP_DELAY = 1
HEAD_REFILL_DELAY = 2
REQUEST_DELAY = 2
SHIFT_DELAY = 2
PIN_DELAY = 3
RELEASE_DELAY = 2

# return paths between the partitions, each through an output and a pin register
CREDIT_DELAY = 2
ALLOC_DELAY = 2
PREFER_DELAY = 2

# replication tree
MIDDLE_NODES = 2
LEAF_NODES = 4
NODE_COPIES = 2
LEAF_PUSHES = 2
MIDDLE_DEPTH = 4
LEAF_DEPTH = 4

# egress row buffers per port
EGRESS_ROWS = 2

POINTER_ROW_BITS = 64
NEVER = 1 << 62


def read_sizes(path=PACKAGE):
    sizes = {}
    pattern = re.compile(r"\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                sizes[match.group(1)] = int(match.group(2))
    return sizes


class Cell:
    __slots__ = ("source", "outputs", "multi", "offered_at", "sequence", "arrival",
                 "buffer", "write_ready", "bank", "row", "root_cycle", "init_cycle")

    def __init__(self, source, fanout, offered_at, ports):
        self.source = source
        self.outputs = [o for o in range(ports) if fanout >> o & 1]
        self.multi = len(self.outputs) > 1
        self.offered_at = offered_at
        self.sequence = {}
        self.arrival = None
        self.buffer = None
        self.write_ready = None
        self.bank = None
        self.row = None
        self.root_cycle = None
        self.init_cycle = None


class Stats:
    def __init__(self, ports, banks, macros):
        self.ingress_window = (0, NEVER)
        self.egress_window = (0, NEVER)
        self.ingress_cells = [0] * ports
        self.egress_beats = [0] * ports
        self.copies_delivered = 0
        self.latency = []
        self.bank_reads = [0] * banks
        self.macro_inits = [0] * macros
        self.macro_decrements = [0] * macros
        self.peak_merge = [0] * macros
        self.peak_pending = [0] * macros
        self.init_delays = []
        self.early_decrements = 0
        self.count_faults = 0
        self.order_faults = 0
        self.faults = []

    def fault(self, text):
        if len(self.faults) < 10:
            self.faults.append(text)


class Switch:
    def __init__(self, sizes, combining=True, steering="pending"):
        self.ports = sizes["NUM_PORTS"]
        self.beats = sizes["NUM_BEATS"]
        self.banks = sizes["NUM_BANKS"]
        self.bank_rows = sizes["BANK_ROWS"]
        self.macros = sizes["COUNT_MACROS"]
        self.write_limit = sizes["DESC_LANES"]
        self.alloc_depth = sizes["ALLOC_DEPTH"]
        self.store_depth = sizes["EGRESS_FIFO_DEPTH"]
        # pack as many pointers as fit in one pointer-bank row
        cell_bits = sizes["ROW_ADDR_BITS"] + (self.banks - 1).bit_length()
        self.queue_capacity = sizes["QUEUE_ROWS"] * (POINTER_ROW_BITS // cell_bits)
        self.outputs_per_middle = self.ports // MIDDLE_NODES
        self.outputs_per_leaf = self.ports // LEAF_NODES
        self.combining = combining
        self.steering = steering
        self.cycle = 0
        self.sequence = collections.Counter()
        self.copies_offered = 0
        self.stats = Stats(self.ports, self.banks, self.macros)

        # ingress
        self.offered = [collections.deque() for _ in range(self.ports)]
        self.next_beat0 = [0] * self.ports
        self.buffer_ready = [[0, 0] for _ in range(self.ports)]
        self.write_queue = [collections.deque() for _ in range(self.ports)]
        self.write_pointer = 0
        self.credits = sizes["DESC_CREDITS"]
        self.credit_returns = collections.deque()

        # free rows
        self.free_rows = [collections.deque((row, 0) for row in range(self.bank_rows))
                          for _ in range(self.banks)]
        self.room = [self.alloc_depth] * self.banks
        self.room_returns = [collections.deque() for _ in range(self.banks)]
        self.held_rows = [collections.deque() for _ in range(self.banks)]

        # replication tree and pointer queues
        self.root_arrivals = collections.deque()
        self.root = []
        self.middle = [[] for _ in range(MIDDLE_NODES)]
        self.leaves = [[] for _ in range(LEAF_NODES)]
        self.queues = [collections.deque() for _ in range(2 * self.ports)]
        self.head_block = [0] * (2 * self.ports)

        # count engine
        self.inits = [collections.deque() for _ in range(self.macros)]
        self.merge = [{} for _ in range(self.macros)]
        self.counts = {}
        self.releases = collections.deque()
        self.pending_history = []

        # egress
        self.egress_ready = [True] * self.ports
        self.class_pointer = [0] * self.ports
        self.request = [None] * self.ports
        self.committed = [0] * self.ports
        self.loaded = [collections.deque() for _ in range(self.ports)]
        self.outstanding = [0] * self.ports
        self.returning = [0] * self.ports
        self.store = [collections.deque() for _ in range(self.ports)]
        self.delivered_sequence = {}

        # data-bank scheduler
        self.bank_pointer = [0] * self.banks

    # traffic

    def offer(self, source, fanout, offered_at):
        cell = Cell(source, fanout, offered_at, self.ports)
        for output in cell.outputs:
            key = (source, output, cell.multi)
            cell.sequence[output] = self.sequence[key]
            self.sequence[key] += 1
        self.copies_offered += len(cell.outputs)
        self.offered[source].append(cell)
        return cell

    def run(self, until):
        while self.cycle < until:
            self.step()

    def drain(self, limit):
        while self.stats.copies_delivered < self.copies_offered and self.cycle < limit:
            self.step()
        return self.stats.copies_delivered == self.copies_offered

    def step(self):
        now = self.cycle
        self._return_credits(now)
        self._hand_rows(now)
        self._transfer_egress(now)
        self._enter_root(now)
        self._count_engine(now)
        self._replicate(now)
        self._shift(now)
        self._arbitrate(now)
        self._schedule(now)
        self._accept(now)
        self.cycle = now + 1

    # descriptor credits and free rows

    def _return_credits(self, now):
        returns = self.credit_returns
        while returns and returns[0] <= now:
            returns.popleft()
            self.credits += 1

    def _hand_rows(self, now):
        for bank in range(self.banks):
            returns = self.room_returns[bank]
            while returns and returns[0] <= now:
                returns.popleft()
                self.room[bank] += 1

            free = self.free_rows[bank]
            if self.room[bank] and free and free[0][1] <= now:
                row = free.popleft()[0]
                self.room[bank] -= 1
                self.held_rows[bank].append((now + ALLOC_DELAY, row))

    # egress pins

    def _transfer_egress(self, now):
        stats = self.stats
        low, high = stats.egress_window
        for output in range(self.ports):
            # return last cycle's credits
            self.outstanding[output] -= self.returning[output]
            self.returning[output] = 0

            store = self.store[output]
            if not self.egress_ready[output] or not store or store[0][0] > now:
                continue
            _, cell, beat = store.popleft()
            self.returning[output] = 1
            if low <= now < high:
                stats.egress_beats[output] += 1
            if beat:
                continue

            stats.copies_delivered += 1
            stats.latency.append((cell, output, now - cell.arrival))
            key = (cell.source, output, cell.multi)
            expected = self.delivered_sequence.get(key, 0)
            if cell.sequence[output] != expected:
                stats.order_faults += 1
                stats.fault(f"cycle {now}: output {output} got cell {cell.sequence[output]} of {key}, "
                            f"expected {expected}")
            self.delivered_sequence[key] = cell.sequence[output] + 1

    # replication tree root and count engine

    def _enter_root(self, now):
        arrivals = self.root_arrivals
        while arrivals and arrivals[0][0] <= now:
            cell = arrivals.popleft()[1]
            cell.root_cycle = now
            children = sorted({o // self.outputs_per_middle for o in cell.outputs})
            self.root.append([cell, children])
            if cell.multi:
                self.inits[cell.bank % self.macros].append(cell)

    def _count_engine(self, now):
        stats = self.stats

        # run one operation per macro, initialisations first
        for macro in range(self.macros):
            inits = self.inits[macro]
            entries = self.merge[macro]
            if inits:
                cell = inits.popleft()
                self.counts[cell] = len(cell.outputs)
                cell.init_cycle = now
                stats.macro_inits[macro] += 1
                stats.init_delays.append(now - cell.root_cycle)
                continue
            if not entries:
                continue
            # Leave every release one cycle in the merge buffer before its decrement,
            # which keeps the occupancy on the safe side for sizing.
            cell = next(iter(entries))
            copies, entered = entries[cell]
            if entered >= now:
                continue
            del entries[cell]
            self._decrement(now, macro, cell, copies)

        # merge releases sampled this cycle
        releases = self.releases
        while releases and releases[0][0] <= now:
            _, cell, copies = releases.popleft()
            if not cell.multi:
                self.free_rows[cell.bank].append((cell.row, now + 1))
                continue
            macro = cell.bank % self.macros
            entries = self.merge[macro]
            if cell in entries:
                entries[cell][0] += copies
            else:
                entries[cell] = [copies, now]

        # record occupancy and pending operations
        pending = []
        for macro in range(self.macros):
            held = len(self.merge[macro])
            stats.peak_merge[macro] = max(stats.peak_merge[macro], held)
            waiting = held + len(self.inits[macro])
            stats.peak_pending[macro] = max(stats.peak_pending[macro], waiting)
            pending.append(waiting)
        self.pending_history.append(pending)

    def _decrement(self, now, macro, cell, copies):
        stats = self.stats
        stats.macro_decrements[macro] += 1
        if cell.init_cycle is None or cell.init_cycle >= now:
            stats.early_decrements += 1
            stats.fault(f"cycle {now}: count of bank {cell.bank} row {cell.row} decremented "
                        f"before its initialisation")
            return
        count = self.counts[cell]
        if copies > count:
            stats.count_faults += 1
            stats.fault(f"cycle {now}: release of {copies} copies exceeds count {count}")
            copies = count
        count -= copies
        if count:
            self.counts[cell] = count
            return
        del self.counts[cell]
        self.free_rows[cell.bank].append((cell.row, now + 1))

    # replication tree

    def _replicate(self, now):
        # Every node stops at the first copy for a child that cannot go, so a younger
        # descriptor never passes an older one and the queues keep their order.

        # send root copies, oldest first per middle node
        for child in range(MIDDLE_NODES):
            node = self.middle[child]
            sent = 0
            for cell, children in self.root:
                if child not in children:
                    continue
                if sent == NODE_COPIES or len(node) >= MIDDLE_DEPTH:
                    break
                if cell.multi and (cell.init_cycle is None or cell.init_cycle > now):
                    break
                low = child * self.outputs_per_middle
                leaves = sorted({o // self.outputs_per_leaf for o in cell.outputs
                                 if low <= o < low + self.outputs_per_middle})
                node.append([cell, leaves, now + 1])
                children.remove(child)
                sent += 1

        # free root entries and return their credits
        kept = [entry for entry in self.root if entry[1]]
        for _ in range(len(self.root) - len(kept)):
            self.credit_returns.append(now + CREDIT_DELAY)
        self.root = kept

        # send middle node copies
        leaves_per_middle = LEAF_NODES // MIDDLE_NODES
        for index, node in enumerate(self.middle):
            for leaf in range(index * leaves_per_middle, (index + 1) * leaves_per_middle):
                target = self.leaves[leaf]
                sent = 0
                for cell, leaves, ready in node:
                    if ready > now:
                        break
                    if leaf not in leaves:
                        continue
                    if sent == NODE_COPIES or len(target) >= LEAF_DEPTH:
                        break
                    low = leaf * self.outputs_per_leaf
                    outputs = [o for o in cell.outputs if low <= o < low + self.outputs_per_leaf]
                    target.append([cell, outputs, now + 1])
                    leaves.remove(leaf)
                    sent += 1
            node[:] = [entry for entry in node if entry[1]]

        # push leaf pointers into the queues
        for leaf in self.leaves:
            pushed = 0
            for cell, outputs, ready in leaf:
                if ready > now:
                    break
                while outputs and pushed < LEAF_PUSHES:
                    queue = self.queues[2 * outputs[0] + cell.multi]
                    if len(queue) >= self.queue_capacity:
                        break
                    queue.append((now + HEAD_DELAY, cell))
                    outputs.pop(0)
                    pushed += 1
                if outputs:
                    break
            leaf[:] = [entry for entry in leaf if entry[1]]

    # egress row buffers

    def _shift(self, now):
        for output in range(self.ports):
            rows = self.loaded[output]
            if not rows:
                continue
            entry = rows[0]
            if entry[1] > now or self.outstanding[output] >= self.store_depth:
                continue
            self.store[output].append((now + PIN_DELAY, entry[0], entry[2]))
            self.outstanding[output] += 1
            entry[2] += 1
            if entry[2] == self.beats:
                rows.popleft()
                self.committed[output] -= 1

    def _arbitrate(self, now):
        for output in range(self.ports):
            if self.request[output] is not None or self.committed[output] >= EGRESS_ROWS:
                continue
            first = self.class_pointer[output]
            for kind in (first, 1 - first):
                index = 2 * output + kind
                queue = self.queues[index]
                if queue and queue[0][0] <= now and self.head_block[index] <= now:
                    break
            else:
                continue
            cell = queue.popleft()[1]
            self.head_block[index] = now + POP_DELAY + HEAD_REFILL_DELAY
            self.class_pointer[output] = 1 - kind
            self.committed[output] += 1
            self.request[output] = (now + REQUEST_DELAY, cell)

    # data-bank scheduler

    def _schedule(self, now):
        stats = self.stats
        busy = set()

        # collect read requests per bank
        waiting = [[] for _ in range(self.banks)]
        for output in range(self.ports):
            request = self.request[output]
            if request is not None and request[0] <= now:
                waiting[request[1].bank].append(output)

        # grant one read per bank, round-robin among egress ports
        for bank, outputs in enumerate(waiting):
            if not outputs:
                continue
            pointer = self.bank_pointer[bank]
            winner = min(outputs, key=lambda o: (o - pointer) % self.ports)
            cell = self.request[winner][1]
            if self.combining:
                served = [o for o in outputs if self.request[o][1] is cell]
            else:
                served = [winner]
            self.bank_pointer[bank] = (winner + 1) % self.ports
            for output in served:
                self.request[output] = None
                self.loaded[output].append([cell, now + SHIFT_DELAY, 0])
            self.releases.append((now + RELEASE_DELAY, cell, len(served)))
            stats.bank_reads[bank] += 1
            busy.add(bank)

        # grant up to two writes, round-robin among ingress ports
        prefer_odd = False
        if now >= PREFER_DELAY:
            pending = self.pending_history[now - PREFER_DELAY]
            prefer_odd = pending[1] < pending[0]
        granted = 0
        last = None
        for offset in range(self.ports):
            if granted == self.write_limit or self.credits == 0:
                break
            port = (self.write_pointer + offset) % self.ports
            queue = self.write_queue[port]
            if not queue or queue[0].write_ready > now:
                continue
            cell = queue[0]
            bank = self._pick_bank(now, cell, busy, prefer_odd)
            if bank is None:
                continue
            queue.popleft()
            cell.bank = bank
            cell.row = self.held_rows[bank].popleft()[1]
            self.room_returns[bank].append(now + 1)
            self.credits -= 1
            self.buffer_ready[port][cell.buffer] = now + 1
            self.root_arrivals.append((now + ROOT_DELAY, cell))
            busy.add(bank)
            granted += 1
            last = port
        if last is not None:
            self.write_pointer = (last + 1) % self.ports

    def _pick_bank(self, now, cell, busy, prefer_odd):
        order = range(self.banks)
        if cell.multi and self.steering == "pending":
            preferred = 1 if prefer_odd else 0
            order = sorted(order, key=lambda b: (b % self.macros != preferred, b))
        for bank in order:
            held = self.held_rows[bank]
            if bank not in busy and held and held[0][0] <= now:
                return bank
        return None

    # ingress

    def _accept(self, now):
        low, high = self.stats.ingress_window
        for port in range(self.ports):
            queue = self.offered[port]
            if not queue or queue[0].offered_at > now or now < self.next_beat0[port]:
                continue
            buffers = self.buffer_ready[port]
            if buffers[0] <= now:
                buffer = 0
            elif buffers[1] <= now:
                buffer = 1
            else:
                continue
            cell = queue.popleft()
            cell.arrival = now
            cell.buffer = buffer
            cell.write_ready = now + WRITE_REQUEST_DELAY
            buffers[buffer] = NEVER
            self.next_beat0[port] = now + self.beats
            self.write_queue[port].append(cell)
            if low <= now < high:
                self.stats.ingress_cells[port] += 1
