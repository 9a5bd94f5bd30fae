#!/usr/bin/env python3
"""Bank write cycle model of the Quillwort-BM ingress."""

import argparse
import random
from collections import deque

LINE_BPS = 100e9
CORE_HZ = 1.125e9
PARTITION_WORDS = 32
TRANSIT = 2
PORTS = 8


def packet_cells(size):
    """Return the word count of each cell of a packet of size bytes."""
    cells = []
    left = size
    while left > 0:
        cell_bytes = min(left, 256)
        beats = (cell_bytes + 31) // 32
        last = cell_bytes - 32 * (beats - 1)
        cells.append(2 * (beats - 1) + (2 if last > 16 else 1))
        left -= cell_bytes
    return cells


def packet_requests(cells, index):
    """Return the link requests of cell index: chain, append or both."""
    first = index == 0
    last = index == len(cells) - 1
    if first:
        return 1 if last else 0
    return 2 if last else 1


class Cell:
    def __init__(self, words, requests):
        self.id = None
        self.words = words
        self.written = 0
        self.complete_at = None
        self.requests = requests


class Slot:
    def __init__(self, cell, word, first, eligible_at, age):
        self.cell = cell
        self.word = word
        self.first = first
        self.eligible_at = eligible_at
        self.age = age
        self.bank = None


class Port:
    def __init__(self, index, size, depth, rng, paced):
        self.index = index
        self.size = size
        self.paced = paced
        self.cells = packet_cells(size)
        self.period = (size + 20) * 8 / LINE_BPS * CORE_HZ
        self.next_start = rng.uniform(0, self.period)
        self.last_beat = -2
        self.source = deque()
        self.partition = deque()
        self.partition_max = 0
        self.full_cycles = 0
        self.credits = depth
        self.credit_returns = []
        self.transit = deque()
        self.slots = []
        self.ring = deque()
        self.spare = None
        self.age = 0
        self.blocked_banks = set()
        self.accept_pointer = 0
        self.buffer_max = 0

    def generate(self, cycle):
        while self.next_start <= cycle:
            # beats at exactly line rate on clk_half edges, or back to back
            offset = 0
            for index, words in enumerate(self.cells):
                requests = packet_requests(self.cells, index)
                for word in range(words):
                    if self.paced:
                        wire = (256 * index + 16 * (word - word % 2)) * 8 / LINE_BPS * CORE_HZ
                        beat = max(2 * ((self.next_start + wire + 1) // 2), self.last_beat + 2 * (word % 2 == 0))
                        self.last_beat = beat
                    else:
                        beat = self.next_start + offset
                        offset += 1
                    self.source.append((beat, index, word, words, requests))
            self.next_start += self.period
        while self.source and self.source[0][0] <= cycle:
            self.partition.append(self.source.popleft()[1:])
        self.partition_max = max(self.partition_max, len(self.partition))
        if len(self.partition) >= PARTITION_WORDS:
            self.full_cycles += 1


def bank_of(cell_id, word, num_banks):
    return (cell_id % 16 + word) % num_banks


def oldest(slots):
    return min(slots, key=lambda slot: slot.age) if slots else None


def allocate(kind, ports, eligible, claim, num_banks, state):
    """Return (port, slot) grants for one slot; at most one per port and per bank."""
    grants = []
    taken = set(claim)
    if kind == "greedy":
        # rotating priority over ports, each takes its oldest word on a free bank
        for step in range(PORTS):
            p = (state["port_pointer"] + step) % PORTS
            choice = oldest([s for s in eligible[p] if s.bank not in taken])
            if choice:
                taken.add(choice.bank)
                grants.append((p, choice))
        state["port_pointer"] = (state["port_pointer"] + 1) % PORTS
        return grants
    if kind.startswith("input_first"):
        # each port asks for its oldest word on an unclaimed bank, banks pick round-robin
        iterations = 2 if kind.endswith("2") else 1
        done = set()
        for _ in range(iterations):
            asks = {}
            for p in range(PORTS):
                if p in done:
                    continue
                choice = oldest([s for s in eligible[p] if s.bank not in taken])
                if choice:
                    asks.setdefault(choice.bank, []).append((p, choice))
            for bank, askers in asks.items():
                pointer = state["bank_pointer"][bank]
                if "urgent" in kind:
                    top = max(len(ports[q].slots) >= 6 for q, _ in askers)
                    askers = [a for a in askers if (len(ports[a[0]].slots) >= 6) == top]
                p, choice = min(askers, key=lambda item: (item[0] - pointer) % PORTS)
                state["bank_pointer"][bank] = (p + 1) % PORTS
                grants.append((p, choice))
                taken.add(bank)
                done.add(p)
        return grants
    if kind == "pipelined":
        return allocate_pipelined(eligible, claim, num_banks, state)
    # output first: banks pick a port round-robin, each port accepts one bank
    offers = {}
    for bank in range(num_banks):
        if bank in taken:
            continue
        askers = [p for p in range(PORTS) if any(s.bank == bank for s in eligible[p])]
        if not askers:
            continue
        pointer = state["bank_pointer"][bank]
        p = min(askers, key=lambda q: (q - pointer) % PORTS)
        offers.setdefault(p, []).append(bank)
    for p, banks in offers.items():
        if kind == "output_first_oldest":
            choice = oldest([s for s in eligible[p] if s.bank in banks])
        else:
            pointer = ports[p].accept_pointer
            bank = min(banks, key=lambda b: (b - pointer) % num_banks)
            ports[p].accept_pointer = (bank + 1) % num_banks
            choice = oldest([s for s in eligible[p] if s.bank == bank])
        state["bank_pointer"][choice.bank] = (p + 1) % PORTS
        grants.append((p, choice))
    return grants


def rotate_pick(banks, start, num_banks):
    """Return the first bank of banks at or after start, in bank order."""
    return min(banks, key=lambda b: (b - start) % num_banks) if banks else None


def allocate_pipelined(eligible, claim, num_banks, state):
    """Match a cycle early against the predicted claims, then once more against the real ones."""
    has = [set(s.bank for s in words) for words in eligible]
    start = [oldest(words).bank if words else 0 for words in eligible]
    prematch = state.get("prematch", {})

    # keep early matches on unclaimed banks, then let the other ports ask for one bank each
    won = {p: b for p, b in prematch.items() if b not in claim and b in has[p]}
    asks = {}
    for p in range(PORTS):
        if p in won:
            continue
        bank = rotate_pick(has[p] - set(claim) - set(won.values()), start[p], num_banks)
        if bank is not None and bank not in won.values():
            asks.setdefault(bank, []).append(p)
    for bank, askers in asks.items():
        p = min(askers, key=lambda q: (q - state["bank_pointer"][bank]) % PORTS)
        state["bank_pointer"][bank] = (p + 1) % PORTS
        won[p] = bank

    # match the next slot against this slot's claims moved on by four banks
    predicted = set((b + 4) % num_banks for b in claim)
    asks = {}
    for p in range(PORTS):
        bank = rotate_pick(has[p] - {prematch.get(p)} - predicted, start[p], num_banks)
        if bank is not None:
            asks.setdefault(bank, []).append(p)
    state["prematch"] = {}
    pointers = state.setdefault("early_pointer", [0] * num_banks)
    for bank, askers in asks.items():
        p = min(askers, key=lambda q: (q - pointers[bank]) % PORTS)
        pointers[bank] = (p + 1) % PORTS
        state["prematch"][p] = bank

    return [(p, oldest([s for s in eligible[p] if s.bank == bank])) for p, bank in won.items()]


def run(num_banks, size, depth, loop, kind, cycles, seed, paced):
    rng = random.Random(seed)
    ports = [Port(p, size, depth, rng, paced) for p in range(PORTS)]
    free_ids = deque(i for i in range(16 * 32) if i % 16 < num_banks)
    released = deque()
    state = {"port_pointer": 0, "bank_pointer": [0] * num_banks}
    refill_pointer = 0
    link_pointer = 0
    deq_bank = 0
    deq_beat = 0
    writes = 0
    pipelined = kind.startswith("output_first") or kind == "pipelined"
    removal_delay = 1 if pipelined else 0

    for cycle in range(cycles):
        for port in ports:
            port.generate(cycle)

        # claims of the streaming dequeue, four banks from the cell's bank
        claim = set((deq_bank + 4 * deq_beat + i) % num_banks for i in range(4))
        deq_beat += 1
        if deq_beat == 4:
            deq_beat = 0
            deq_bank = rng.randrange(num_banks)

        # find eligible words, the pipelined allocator skips banks granted last cycle
        eligible = []
        for port in ports:
            words = [s for s in port.slots if s.bank is not None and s.eligible_at <= cycle]
            if pipelined:
                words = [s for s in words if s.bank not in port.blocked_banks]
            eligible.append(words)

        # grant bank writes
        grants = allocate(kind, ports, eligible, claim, num_banks, state)
        for port in ports:
            port.blocked_banks = set()
        for p, slot in grants:
            port = ports[p]
            port.slots.remove(slot)
            port.blocked_banks.add(slot.bank)
            writes += 1
            slot.cell.written += 1
            if slot.cell.written == slot.cell.words:
                slot.cell.complete_at = cycle + removal_delay + 1
            if not slot.first:
                port.credit_returns.append(cycle + removal_delay + loop - TRANSIT)

        # release cells that need no link request
        for port in ports:
            while port.ring and port.ring[0].requests == 0 and port.ring[0].complete_at is not None and port.ring[0].complete_at <= cycle:
                released.append((cycle + 64, port.ring.popleft().id))
                port.credit_returns.append(cycle + loop - TRANSIT)

        # issue one chain or append request a cycle
        for step in range(PORTS):
            port = ports[(link_pointer + step) % PORTS]
            head = port.ring[0] if port.ring else None
            if head and head.requests and head.complete_at is not None and head.complete_at <= cycle:
                head.requests -= 1
                if head.requests == 0:
                    port.ring.popleft()
                    released.append((cycle + 64, head.id))
                    port.credit_returns.append(cycle + loop - TRANSIT)
                link_pointer = (port.index + 1) % PORTS
                break
        while released and released[0][0] <= cycle:
            free_ids.append(released.popleft()[1])

        # refill one spare id a cycle, then give spares to cells waiting for one
        for step in range(PORTS):
            port = ports[(refill_pointer + step) % PORTS]
            if port.spare is None and free_ids:
                port.spare = free_ids.popleft()
                refill_pointer = (port.index + 1) % PORTS
                break
        for port in ports:
            waiting = [c for c in port.ring if c.id is None]
            if waiting and port.spare is not None:
                waiting[0].id = port.spare
                port.spare = None
                for slot in port.slots:
                    if slot.cell is waiting[0]:
                        slot.bank = bank_of(slot.cell.id, slot.word, num_banks)

        # return credits and send one word a cycle
        for port in ports:
            while port.credit_returns and min(port.credit_returns) <= cycle:
                port.credit_returns.remove(min(port.credit_returns))
                port.credits += 1
            if port.partition and port.credits:
                port.credits -= 1
                port.transit.append((cycle + TRANSIT, port.partition.popleft()))

        # words land in the top buffer
        for port in ports:
            while port.transit and port.transit[0][0] <= cycle:
                _, (index, word, words, requests) = port.transit.popleft()
                if word == 0:
                    cell = Cell(words, requests)
                    port.ring.append(cell)
                    if port.spare is not None and all(c.id is not None for c in port.ring if c is not cell):
                        cell.id = port.spare
                        port.spare = None
                cell = port.ring[-1]
                slot = Slot(cell, word, word == 0, cycle + 1, port.age)
                port.age += 1
                if cell.id is not None:
                    slot.bank = bank_of(cell.id, word, num_banks)
                port.slots.append(slot)
                assert len(port.slots) <= depth
                port.buffer_max = max(port.buffer_max, len(port.slots))

    return {
        "full": sum(p.full_cycles for p in ports),
        "partition_max": max(p.partition_max for p in ports),
        "buffer_max": max(p.buffer_max for p in ports),
        "writes": writes / cycles,
    }


class SlotPort(Port):
    """A port with an in-order word FIFO that issues into one write slot a bank."""

    def __init__(self, index, size, depth, rng, paced, num_banks):
        super().__init__(index, size, depth, rng, paced)
        self.fifo = deque()
        self.slot_free_at = [0] * num_banks
        self.spares = deque()
        self.refill_count = 0
        self.open_cell = None
        self.ring_max = 0
        self.fifo_max = 0
        self.link_ready_at = 0


def run_slots(num_banks, size, depth, cycles, seed, paced, spare_depth=1, loop=5, urgent=False):
    """Model a FIFO a port that issues one word a cycle into its slot at the word's bank, each bank writing one slot a cycle."""
    rng = random.Random(seed)
    ports = [SlotPort(p, size, depth, rng, paced, num_banks) for p in range(PORTS)]
    free_ids = deque(i for i in range(16 * 32) if i % 16 < num_banks)
    released = deque()
    arriving_spares = []
    used_seen = []
    slots = [dict() for _ in range(num_banks)]
    bank_pointer = [0] * num_banks
    refill_pointer = 0
    link_pointer = 0
    deq_bank = 0
    deq_beat = 0
    writes = 0
    waits = {"slot": 0, "spare": 0}
    blocked = {}

    for cycle in range(cycles):
        for port in ports:
            port.generate(cycle)

        claim = set((deq_bank + 4 * deq_beat + i) % num_banks for i in range(4))
        deq_beat += 1
        if deq_beat == 4:
            deq_beat = 0
            deq_bank = rng.randrange(num_banks)

        # each bank writes one visible slot round-robin unless the dequeue reads it
        for bank in range(num_banks):
            if bank in claim:
                continue
            ready = [p for p, entry in slots[bank].items() if entry[0] <= cycle]
            if not ready:
                continue
            if urgent:
                pressed = [p for p in ready if blocked.get((p, bank), cycles) <= cycle - 2]
                ready = pressed or ready
            p = min(ready, key=lambda q: (q - bank_pointer[bank]) % PORTS)
            bank_pointer[bank] = (p + 1) % PORTS
            _, cell = slots[bank].pop(p)
            ports[p].slot_free_at[bank] = cycle + 2
            writes += 1
            cell.written += 1
            if cell.written == cell.words:
                cell.complete_at = cycle + 3

        # release cells without a request and issue one link request a cycle, a port at most every fourth cycle
        for port in ports:
            while port.ring and port.ring[0].requests == 0 and port.ring[0].complete_at is not None and port.ring[0].complete_at <= cycle:
                released.append((cycle + 64, port.ring.popleft().id))
                port.credit_returns.append(cycle)
        for step in range(PORTS):
            port = ports[(link_pointer + step) % PORTS]
            head = port.ring[0] if port.ring else None
            if head and head.requests and head.complete_at is not None and head.complete_at <= cycle and port.link_ready_at <= cycle:
                head.requests -= 1
                port.link_ready_at = cycle + 4
                if head.requests == 0:
                    port.ring.popleft()
                    released.append((cycle + 64, head.id))
                    port.credit_returns.append(cycle + 1)
                link_pointer = (port.index + 1) % PORTS
                break
        while released and released[0][0] <= cycle:
            free_ids.append(released.popleft()[1])

        # refill spares from a count that sees uses two cycles late
        for when, p in [item for item in used_seen if item[0] <= cycle]:
            ports[p].refill_count -= 1
        used_seen = [item for item in used_seen if item[0] > cycle]
        for step in range(PORTS):
            port = ports[(refill_pointer + step) % PORTS]
            if port.refill_count < spare_depth and free_ids:
                port.refill_count += 1
                arriving_spares.append((cycle + 2, port.index, free_ids.popleft()))
                refill_pointer = (port.index + 1) % PORTS
                break
        for item in [a for a in arriving_spares if a[0] <= cycle]:
            ports[item[1]].spares.append(item[2])
        arriving_spares = [a for a in arriving_spares if a[0] > cycle]

        # bind the spare to a first word as it lands, if every earlier one holds its id
        for port in ports:
            for entry in port.fifo:
                if entry[0] == cycle and entry[2] == 0:
                    if port.spares and not any(e[2] == 0 and e[5] is None and e[0] < cycle for e in port.fifo):
                        entry[5] = port.spares.popleft()
                        used_seen.append((cycle + 2, port.index))

        # issue the FIFO head into its slot
        for port in ports:
            if not port.fifo or port.fifo[0][0] > cycle:
                continue
            _, index, word, words, requests, bound = port.fifo[0]
            if word == 0:
                if bound is None and not port.spares:
                    waits["spare"] += 1
                    continue
                bank = bank_of(bound if bound is not None else port.spares[0], 0, num_banks)
                if port.slot_free_at[bank] > cycle or port.index in slots[bank]:
                    waits["slot"] += 1
                    blocked.setdefault((port.index, bank), cycle)
                    continue
                cell = Cell(words, requests)
                if bound is None:
                    cell.id = port.spares.popleft()
                    used_seen.append((cycle + 2, port.index))
                else:
                    cell.id = bound
                port.ring.append(cell)
                port.open_cell = cell
                port.ring_max = max(port.ring_max, len(port.ring))
            else:
                cell = port.open_cell
                bank = bank_of(cell.id, word, num_banks)
                if port.slot_free_at[bank] > cycle or port.index in slots[bank]:
                    waits["slot"] += 1
                    blocked.setdefault((port.index, bank), cycle)
                    continue
                port.credit_returns.append(cycle)
            port.fifo.popleft()
            blocked.pop((port.index, bank), None)
            port.slot_free_at[bank] = cycles + 1
            slots[bank][port.index] = (cycle + 2, cell)

        # return credits and send one word a cycle, a credit returned in cycle c lands a word in c + loop
        for port in ports:
            while port.credit_returns and min(port.credit_returns) <= cycle:
                port.credit_returns.remove(min(port.credit_returns))
                port.credits += 1
            if port.partition and port.credits:
                port.credits -= 1
                port.fifo.append([cycle + loop - 1, *port.partition.popleft(), None])
                assert len(port.fifo) <= depth
                port.fifo_max = max(port.fifo_max, len(port.fifo))

    return {
        "full": sum(p.full_cycles for p in ports),
        "partition_max": max(p.partition_max for p in ports),
        "buffer_max": max(p.fifo_max for p in ports),
        "ring_max": max(p.ring_max for p in ports),
        "writes": writes / cycles,
        "waits": waits,
    }


def main_slots(args):
    print("%-6s %5s %5s %5s %6s %9s %5s %5s %7s %11s %11s" % ("burst", "banks", "bytes", "depth", "full", "partition", "fifo", "ring", "writes", "slot waits", "spare waits"))
    for num_banks in (11, 12):
        for size in [int(x) for x in args.sizes.split(",")]:
            for depth in [int(x) for x in args.depths.split(",")]:
                results = [run_slots(num_banks, size, depth, args.cycles, seed, not args.burst, args.spares, args.slot_loop, args.urgent) for seed in range(args.seeds)]
                print("%-6s %5d %5d %5d %6d %9d %5d %5d %7.3f %11d %11d" % (
                    "yes" if args.burst else "no", num_banks, size, depth,
                    sum(r["full"] for r in results),
                    max(r["partition_max"] for r in results),
                    max(r["buffer_max"] for r in results),
                    max(r["ring_max"] for r in results),
                    min(r["writes"] for r in results),
                    sum(r["waits"]["slot"] for r in results),
                    sum(r["waits"]["spare"] for r in results)), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--allocators", default="greedy,input_first,output_first_rotate,output_first_oldest")
    parser.add_argument("--depths", default="6,8,10,12,16")
    parser.add_argument("--loops", default="4,5,6")
    parser.add_argument("--burst", action="store_true", help="send each packet's beats back to back")
    parser.add_argument("--slots", action="store_true", help="model the FIFO and per-bank write slots instead")
    parser.add_argument("--sizes", default="72,1500")
    parser.add_argument("--spares", type=int, default=1, help="spare cell ids a port holds (slots only)")
    parser.add_argument("--urgent", action="store_true", help="banks serve first a port whose FIFO head waits on them (slots only)")
    parser.add_argument("--slot-loop", type=int, default=5, help="cycles from a credit return to the word in the FIFO (slots only)")
    args = parser.parse_args()
    if args.slots:
        main_slots(args)
        return

    rows = []
    for kind in args.allocators.split(","):
        for num_banks in (11, 12):
            for size in (72, 1500):
                for loop in [int(x) for x in args.loops.split(",")]:
                    for depth in [int(x) for x in args.depths.split(",")]:
                        results = [run(num_banks, size, depth, loop, kind, args.cycles, seed, not args.burst) for seed in range(args.seeds)]
                        full = sum(r["full"] for r in results)
                        row = (kind, num_banks, size, loop, depth, full,
                               max(r["partition_max"] for r in results),
                               max(r["buffer_max"] for r in results),
                               min(r["writes"] for r in results))
                        rows.append(row)
                        print("run %-20s banks %2d size %4d loop %d depth %2d: full cycles %d" % row[:6], flush=True)

    print()
    print("%-20s %5s %5s %4s %5s %6s %9s %7s %7s" % ("allocator", "banks", "bytes", "loop", "depth", "full", "partition", "buffer", "writes"))
    for row in rows:
        print("%-20s %5d %5d %4d %5d %6d %9d %7d %7.3f" % row)


if __name__ == "__main__":
    main()
