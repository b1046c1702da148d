#!/usr/bin/env python3
"""Throughput and seq_hold figures from the reference model, on the testbench's workloads."""

import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mce_model as m

# Testbench timeline. In tb/mce_top_tb.sv div_sync is sampled at edge 7,
# rst_n rises at edge 38 and both readys return at 51. We release the model at
# 50 and pulse its sync at 7, so every window below falls on the bench's edges.
SYNC_EDGE = 7
RESET_RISE = 38
RELEASE = 50

# Timing sets of the bench's set_timing calls, in core cycles
WORKLOAD_TIMING = {"tRCD": 12, "tRP": 12, "tRAS": 27, "tRC": 39, "tRRD": 5, "tFAW": 24,
                   "tCCD": 2, "tWTR": 6, "tWR": 12, "tRTP": 6, "tREFI": 1560, "tRFC": 208,
                   "act_budget": 64, "act_window": 16}
ONE_BANK_TIMING = dict(WORKLOAD_TIMING, tREFI=6240, tRFC=160)
RANDOM_TIMING = {"tRCD": 10, "tRP": 10, "tRAS": 24, "tRC": 34, "tRRD": 4, "tFAW": 20,
                 "tCCD": 2, "tWTR": 5, "tWR": 10, "tRTP": 5, "tREFI": 1200, "tRFC": 160,
                 "act_budget": 48, "act_window": 16}


class Source:
    """A request source. The packet a stream was offering when drive() stopped is
    offered again first, as the bench's stream queues hold it."""

    held = None


class Sustained(Source):
    """Request i goes to channel i mod 8 and bank (i / 8) mod BANKS. Every fourth
    visit to a bank opens a new row and every fourth is a write."""

    def __init__(self, banks):
        self.banks = banks
        self.visits = {}
        self.count = [0, 0]

    def next(self, stream):
        i = 2 * self.count[stream] + stream
        self.count[stream] += 1
        channel = i % m.CHANNELS
        bank = (i // m.CHANNELS) % self.banks
        visit = self.visits.get((channel, bank), 0)
        self.visits[(channel, bank)] = visit + 1
        row = (channel * 4096 + bank * 128 + visit // 4) % 32768
        return m.request_packet(visit % 4 == 1, i % 1024, row, bank, channel, visit % 256), 0


class OneBank(Source):
    """Every channel reads one open row of bank 5."""

    def __init__(self, banks):
        self.count = [0, 0]

    def next(self, stream):
        i = 2 * self.count[stream] + stream
        self.count[stream] += 1
        channel = i % m.CHANNELS
        column = (i // m.CHANNELS) % 256
        return m.request_packet(False, i % 1024, 300 + channel, 5, channel, column), 0


class RandomTraffic(Source):
    """The bench's random traffic: a stream repeats its last channel with 20% and
    its last bank with 30%, 65% row hits, 30% writes, a bank field above BANKS
    for a tenth of the requests, and a gap of 1 to 4 cycles before a quarter."""

    def __init__(self, seed, banks):
        self.random = random.Random(seed)
        self.banks = banks
        self.last = [(0, 0), (0, 0)]
        self.rows = {}
        self.count = 0

    def next(self, stream):
        r = self.random
        channel = self.last[stream][0] if r.randrange(100) < 20 else r.randrange(m.CHANNELS)
        bank = self.last[stream][1] if r.randrange(100) < 30 else r.randrange(self.banks)
        self.last[stream] = (channel, bank)
        if r.randrange(100) >= 65:
            self.rows[(channel, bank)] = r.randrange(32768)
        row = self.rows.get((channel, bank), channel * 4096 + bank * 128)
        column = r.randrange(256)
        write = r.randrange(100) < 30
        field = bank + self.banks if r.randrange(100) < 10 and bank + self.banks < 64 else bank
        gap = r.randint(1, 4) if r.randrange(100) < 25 else 0
        self.count += 1
        return m.request_packet(write, self.count % 1024, row, field, channel, column), gap


def bench_block(banks):
    block = m.Block(banks=banks)
    block.reset(RELEASE)
    return block


def step(block, n):
    if n == SYNC_EDGE:
        block.sync(n)
    block.step(n)


def configure(block, timing, n):
    """Configuration packets on stream 0, then eight idle cycles, as set_timing does."""
    packets = deque(m.config_packet(name, value) for name, value in timing.items())
    while packets:
        if block.offer(n, 0, packets[0]):
            packets.popleft()
        step(block, n)
        n += 1
    for _ in range(8):
        step(block, n)
        n += 1
    return n


def drive(block, source, n, stop, window=None):
    """Both streams offer from the source every cycle until edge stop.

    Returns the next edge, the requests accepted in the window and the
    stream-cycles in the window on which a request was offered and refused.
    """
    if source.held:
        pending, hold = source.held
    else:
        pending = [source.next(0), source.next(1)]
        hold = [pending[0][1], pending[1][1]]
    accepted = 0
    stalled = 0
    while n < stop:
        inside = window is None or window[0] <= n < window[1]
        for stream in (0, 1):
            if hold[stream] > 0:
                hold[stream] -= 1
                continue
            if block.offer(n, stream, pending[stream][0]):
                accepted += inside
                pending[stream] = source.next(stream)
                hold[stream] = pending[stream][1]
            else:
                stalled += inside
        step(block, n)
        n += 1
    source.held = (pending, hold)
    return n, accepted, stalled


def command_counts(block, start, stop):
    counts = {}
    for channel in block.commands:
        for command in channel:
            if start <= command.edge < stop:
                counts[command.op] = counts.get(command.op, 0) + 1
    return counts


def sustained(timing, label, banks):
    block = bench_block(banks)
    n = configure(block, timing, 0)
    start = RESET_RISE + 2400
    stop = start + 3 * timing["tREFI"]
    n, accepted, stalled = drive(block, Sustained(banks), n, stop, (start, stop))
    counts = command_counts(block, start, stop)
    columns = counts.get("RD", 0) + counts.get("WR", 0)
    share = 1 - counts.get("ACT", 0) / columns if columns else 0.0
    note = (f"edges {start} to {stop}, {accepted} accepted, {stalled} stream-cycles stalled, "
            f"{columns} column commands, row-hit share {share:.3f}, {counts.get('REF', 0)} REF")
    return f"workload {label}", accepted / (stop - start), note, m.check_dram(block, timing)


def one_bank(timing, banks):
    block = bench_block(banks)
    n = configure(block, timing, 0)
    source = OneBank(banks)
    n, _, _ = drive(block, source, n, RESET_RISE + 1500)
    total = 0
    span = 0
    windows = []
    for _ in range(3):
        refs = sum(1 for c in block.commands for x in c if x.op == "REF")
        while sum(1 for c in block.commands for x in c if x.op == "REF") == refs:
            n, _, _ = drive(block, source, n, n + 1)
        n, _, _ = drive(block, source, n, n + 300)
        start = n + 1
        n, accepted, _ = drive(block, source, n, start + 380, (start, start + 380))
        windows.append(f"{start}")
        total += accepted
        span += 380
    note = f"three 380-cycle windows from edges {', '.join(windows)}, {total} accepted"
    return "one_bank", total / span, note, m.check_dram(block, timing)


def random_run(timing, seed, banks):
    block = bench_block(banks)
    n = configure(block, timing, 0)
    start = RESET_RISE + 1500
    stop = start + 3000
    n, accepted, stalled = drive(block, RandomTraffic(seed, banks), n, stop, (start, stop))
    note = f"edges {start} to {stop}, {accepted} accepted, {stalled} stream-cycles stalled"
    return f"random seed {seed}", accepted / (stop - start), note, m.check_dram(block, timing)


HOLD_CHANNEL = 3


def budget_off(timing, banks, hold_delay, closed=()):
    """A block with row 100 open in every bank of HOLD_CHANNEL but bank 0 and
    the banks in closed, clear of refresh, and act_budget just set to 0."""
    channel = HOLD_CHANNEL
    block = m.Block(banks=banks, hold_delay=hold_delay)

    def send(packets, n):
        packets = deque(packets)
        while packets:
            if block.offer(n, 0, packets[0]):
                packets.popleft()
            block.step(n)
            n += 1
        return n

    def idle(cycles, n):
        for _ in range(cycles):
            block.step(n)
            n += 1
        return n

    n = send([m.config_packet(name, value) for name, value in timing.items()], 1)

    # Start clear of refresh, which would close the open rows
    while sum(c.op == "REF" for c in block.commands[channel]) < 1:
        n = idle(1, n)
    n = idle(timing["tRFC"] + 40, n)
    n = send([m.request_packet(False, 900 + bank, 100, bank, channel, 0)
              for bank in range(1, banks) if bank not in closed], n)
    n = idle(600, n)
    n = send([m.config_packet("act_budget", 0)], n)
    return block, idle(20, n)


def starved_miss(hits, behind, banks, hold_delay, refresh=6240):
    """Budget 0, one row miss with `behind` more requests to its bank, then row
    hits to the other banks of the channel on both streams in turn, and last the
    packet that restores the budget on each stream."""
    channel = HOLD_CHANNEL
    timing = dict(WORKLOAD_TIMING, tREFI=refresh)
    block, n = budget_off(timing, banks, hold_delay)
    first = len(block.commands[channel])

    streams = [deque(), deque()]
    for k in range(behind + 1):
        streams[0].append(m.request_packet(False, 1000 + k, 7, 0, channel, k))
    expected = {}
    for i in range(hits):
        bank = 1 + i % (banks - 1)
        streams[i % 2].append(m.request_packet(i % 5 == 0, i % 1000, 100, bank, channel, i % 256))
        expected.setdefault(bank, []).append(i % 1000)
    restore = m.config_packet("act_budget", timing["act_budget"])
    streams[0].append(restore)
    streams[1].append(restore)

    partition = block.partitions[channel]
    held_from = None
    restored = []
    problem = None
    limit = n + 20 * hits + 4000
    try:
        while n < limit:
            for stream in (0, 1):
                if streams[stream] and block.offer(n, stream, streams[stream][0]):
                    if streams[stream].popleft() == restore:
                        restored.append(n)
            block.step(n)
            if held_from is None and partition.hold_out:
                held_from = n
            n += 1
            if not streams[0] and not streams[1] and n > restored[-1] + 3000:
                break
    except AssertionError as error:
        problem = f"{error} at edge {n}"

    issued = [c for c in block.commands[channel][first:] if c.op in ("RD", "WR")]
    per_bank = {}
    for command in issued:
        if command.bank != 0:
            per_bank.setdefault(command.bank, []).append(command.tag)
    return {
        "block": block,
        "held_from": held_from,
        "freezes": [edge for c, edge, _ in block.stats.freezes if c == channel],
        "restored": restored,
        "unsent": len(streams[0]) + len(streams[1]),
        "misses": [c.edge for c in issued if c.bank == 0],
        "hits": sum(len(tags) for tags in per_bank.values()),
        "in_order": per_bank == expected,
        "problem": problem,
        "dram": m.check_dram(block, timing),
    }


def trailing_pair(banks, other=5, freeze=False):
    """A row miss with a read queued behind it, and a younger row miss in another bank.

    With the budget at 0, stream 0 sends a WR to bank 0 (row 7, tag 1000), a RD
    to the same row behind it (tag 1001), a RD to closed bank `other` (row 9,
    tag 1002), and then row hits to the open banks. tWTR 8 makes both reads
    ready for the same column slot. Stream 1 restores the budget 300 cycles
    after seq_hold rises, or with freeze set, once the hold has run out and
    500 more hits have issued.
    """
    channel = HOLD_CHANNEL
    timing = dict(WORKLOAD_TIMING, tREFI=8191 if freeze else 6240, tWTR=8)
    block, n = budget_off(timing, banks, m.HOLD_DELAY, closed=(other,))
    first = len(block.commands[channel])

    stream = deque([m.request_packet(True, 1000, 7, 0, channel, 0),
                    m.request_packet(False, 1001, 7, 0, channel, 1),
                    m.request_packet(False, 1002, 9, other, channel, 2)])
    others = [bank for bank in range(1, banks) if bank != other]
    hits = 1000 if freeze else 400
    expected = {}
    for i in range(hits):
        bank = others[i % len(others)]
        stream.append(m.request_packet(False, i, 100, bank, channel, i % 256))
        expected.setdefault(bank, []).append(i)
    restore = m.config_packet("act_budget", timing["act_budget"])

    partition = block.partitions[channel]
    held_from = None
    restored = None
    frozen_at = None
    after_freeze = 0
    seen = first
    contested = False
    problem = None
    limit = n + (8000 if freeze else 6000)
    try:
        while n < limit:
            if stream and block.offer(n, 0, stream[0]):
                stream.popleft()
            if restored is None and held_from is not None:
                due = after_freeze >= 500 if freeze else n >= held_from + 300
                if due and block.offer(n, 1, restore):
                    restored = n
            block.step(n)
            if held_from is None and partition.hold_out:
                held_from = n
            if frozen_at is None and any(c == channel for c, _, _ in block.stats.freezes):
                frozen_at = n
            commands = block.commands[channel]
            if frozen_at is not None and restored is None:
                after_freeze += sum(c.op == "RD" and c.tag < 1000 for c in commands[seen:])
            seen = len(commands)
            heads = (partition.head[0], partition.head[other])
            if (None not in heads and [h.tag for h in heads] == [1001, 1002]
                    and {0, other} <= set(partition.col_vector)):
                contested = True
            n += 1
    except AssertionError as error:
        problem = f"{error} at edge {n}"

    issued = [c for c in block.commands[channel][first:] if c.op in ("RD", "WR")]
    tagged = {c.tag: c.edge for c in issued if c.tag >= 1000}
    per_bank = {}
    for command in issued:
        if command.tag < 1000:
            per_bank.setdefault(command.bank, []).append(command.tag)
    return {
        "block": block,
        "held_from": held_from,
        "restored": restored,
        "freezes": [edge for c, edge, _ in block.stats.freezes if c == channel],
        "after_freeze": after_freeze,
        "issued": [tagged.get(tag) for tag in (1000, 1001, 1002)],
        "contested": contested,
        "hits": sum(len(tags) for tags in per_bank.values()),
        "in_order": per_bank == expected,
        "unsent": len(stream),
        "problem": problem,
        "dram": m.check_dram(block, timing),
    }


def refill_on_leave():
    """A refill that lands in a head on the edge the old head leaves.

    At 32 banks with the budget at 0, stream 0 sends a RD, a WR and two RD to
    row 7 of bank 0, then 900 row hits go to banks 1 to 31 on random streams
    (seed 232, a tenth of them to banks 24 to 31, a fifth writes), and last
    the packet that restores the budget on each stream. The fourth request to
    bank 0 lands in the head as the third leaves, 384 stamps behind.
    """
    channel = HOLD_CHANNEL
    banks = 32
    timing = dict(WORKLOAD_TIMING, tREFI=8191, tWTR=8)
    block, n = budget_off(timing, banks, m.HOLD_DELAY)
    first = len(block.commands[channel])
    source = random.Random(232)
    streams = [deque(), deque()]
    for k, write in enumerate((False, True, False, False)):
        streams[0].append(m.request_packet(write, 1000 + k, 7, 0, channel, k))
    for i in range(900):
        bank = source.choice(range(24, 32)) if source.random() < 0.1 else source.choice(range(1, 24))
        stream = source.randrange(2)
        streams[stream].append(m.request_packet(source.random() < 0.2, i, 100, bank, channel, i % 256))
    restore = m.config_packet("act_budget", timing["act_budget"])
    streams[0].append(restore)
    streams[1].append(restore)

    problem = None
    limit = n + 22000
    try:
        while n < limit and (streams[0] or streams[1]):
            for stream in (0, 1):
                if streams[stream] and block.offer(n, stream, streams[stream][0]):
                    streams[stream].popleft()
            block.step(n)
            n += 1
        for _ in range(3000):
            block.step(n)
            n += 1
    except AssertionError as error:
        problem = f"{error} at edge {n}"
    issued = [c for c in block.commands[channel][first:] if c.op in ("RD", "WR") and c.bank != 0]
    return {
        "block": block,
        "problem": problem,
        "unsent": len(streams[0]) + len(streams[1]),
        "hits": len(issued),
        "dram": m.check_dram(block, timing),
    }


def epoch_window(banks, seed=5, requests=6000, budget_off_cycles=20000):
    """A long run at a zero budget with many row misses, for the epoch window.

    Stream 0 sends HOLD_CHANNEL one or more requests for each of `requests`
    draws. Most are row hits to the banks that are still open. One in 60 is a
    row miss that closes one of them, with up to two more requests to its new
    row behind it, and one in 40 a read
    that joins a bank already waiting for its ACT, as long as the bank has
    room. No row opens again at a budget of 0, so a refresh leaves every bank
    waiting. After `budget_off_cycles` cycles stream 1 restores the budget
    and every request must issue in its bank's order.
    """
    channel = HOLD_CHANNEL
    timing = dict(WORKLOAD_TIMING, tREFI=8191)
    block, n = budget_off(timing, banks, m.HOLD_DELAY)
    first = len(block.commands[channel])
    source = random.Random(seed)
    start = n

    stream = deque()
    expected = {}
    open_banks = list(range(1, banks))
    waiting = {0: 0}
    room = 128 // banks + 2
    for i in range(requests):
        tag = i % 1000
        roll = source.random()
        if roll < 1 / 60 and len(open_banks) > 4:
            bank = open_banks.pop(source.randrange(len(open_banks)))
            waiting[bank] = 1 + source.randrange(3)
            sent = [(bank, 200 + bank, tag + k) for k in range(waiting[bank])]
        elif roll < 1 / 60 + 1 / 40 and any(count < room for count in waiting.values()):
            bank = source.choice([b for b, count in waiting.items() if count < room])
            waiting[bank] += 1
            sent = [(bank, 200 + bank, tag)]
        else:
            sent = [(source.choice(open_banks), 100, tag)]
        for bank, row, label in sent:
            stream.append(m.request_packet(source.random() < 0.2, label % 1000, row, bank, channel, label % 256))
            expected.setdefault(bank, []).append(label % 1000)
    sent_total = sum(len(tags) for tags in expected.values())
    restore = m.config_packet("act_budget", timing["act_budget"])

    partition = block.partitions[channel]
    restored = None
    emptied = None
    widest = (0, None)
    problem = None
    limit = start + budget_off_cycles + 4 * requests + 5000
    try:
        while n < limit:
            if stream and block.offer(n, 0, stream[0]):
                stream.popleft()
                emptied = None if stream else n
            if restored is None and n >= start + budget_off_cycles and block.offer(n, 1, restore):
                restored = n
            block.step(n)
            live = [(partition.epoch - r.epoch) % m.EPOCH_MOD for r in partition.head if r is not None]
            if live and max(live) > widest[0]:
                widest = (max(live), n)
            n += 1
            if restored is not None and emptied is not None and n > emptied + 3000:
                break
    except AssertionError as error:
        problem = f"{error} at edge {n}"

    issued = [c for c in block.commands[channel][first:] if c.op in ("RD", "WR")]
    per_bank = {}
    for command in issued:
        per_bank.setdefault(command.bank, []).append(command.tag)
    freezes = [edge for c, edge, _ in block.stats.freezes if c == channel]
    return {
        "block": block,
        "start": start,
        "restored": restored,
        "freezes": freezes,
        "widest": widest,
        "misses": banks - 1 - len(open_banks),
        "sent": sent_total,
        "issued": len(issued),
        "in_order": per_bank == expected,
        "unsent": len(stream),
        "problem": problem,
        "dram": m.check_dram(block, timing),
    }


def behind_closed(banks, hits=600):
    """A read pushed behind a starved head after its epoch closed.

    With the budget at 0, stream 0 sends a row miss to bank 0 (row 7, tag
    1000) and 300 row hits to the open banks, which hold the channel until
    the first freeze. The next read to bank 0 (tag 1001) is pushed in the new
    epoch behind the closed miss, and `hits` more row hits follow. Stream 1
    restores the budget once stream 0 has sent everything.
    """
    channel = HOLD_CHANNEL
    timing = dict(WORKLOAD_TIMING, tREFI=8191)
    block, n = budget_off(timing, banks, m.HOLD_DELAY)
    first = len(block.commands[channel])

    stream = deque([m.request_packet(False, 1000, 7, 0, channel, 0)])
    expected = {}
    for i in range(300 + hits):
        if i == 300:
            stream.append(m.request_packet(False, 1001, 7, 0, channel, 1))
        bank = 1 + i % (banks - 1)
        stream.append(m.request_packet(i % 5 == 0, i % 1000, 100, bank, channel, i % 256))
        expected.setdefault(bank, []).append(i % 1000)
    restore = m.config_packet("act_budget", timing["act_budget"])

    partition = block.partitions[channel]
    follower = None
    restored = None
    problem = None
    limit = n + 20 * hits + 12000
    try:
        while n < limit:
            if stream and block.offer(n, 0, stream[0]):
                stream.popleft()
            if restored is None and not stream and block.offer(n, 1, restore):
                restored = n
            block.step(n)
            if follower is None:
                follower = next((r for r in partition.live(0) if r.tag == 1001), None)
            n += 1
            if restored is not None and n > restored + 3000:
                break
    except AssertionError as error:
        problem = f"{error} at edge {n}"

    issued = [c for c in block.commands[channel][first:] if c.op in ("RD", "WR")]
    per_bank = {}
    for command in issued:
        if command.bank != 0:
            per_bank.setdefault(command.bank, []).append(command.tag)
    freezes = [edge for c, edge, _ in block.stats.freezes if c == channel]
    return {
        "block": block,
        "freezes": freezes,
        "follower_epoch": None if follower is None else follower.epoch,
        "late_holds": [edge for c, edge in block.stats.late_holds if c == channel],
        "restored": restored,
        "misses": [(c.tag, c.edge) for c in issued if c.bank == 0],
        "hits": sum(len(tags) for tags in per_bank.values()),
        "in_order": per_bank == expected,
        "unsent": len(stream),
        "problem": problem,
        "dram": m.check_dram(block, timing),
    }


def closed_epochs(banks, wait=1200):
    """Fifteen closed epochs live at a zero budget, and the freeze that waits.

    Bank 0 is closed and the budget 0. Stream 0 sends a row miss to bank 0
    and then row hits to banks 15 and up. After each freeze its next request
    is a row miss to the next of banks 1 to 14, which are open on another
    row, so every epoch from 0 to 14 keeps one starved head. In epoch 15 a
    read joins bank 1 behind its closed miss, and the hold that it raises
    runs out while bank 0's head still holds epoch 0, which epoch 16 would
    alias. Stream 1 restores the budget `wait` cycles into that wait, and
    stream 0 goes on for 2000 more cycles. Stream 1 also keeps the channel
    clear of refresh, which at a budget of 0 would close every row for good.
    It sets tREFI to 1000 and back to 8191 shortly before the channel is due,
    so the counter wraps and starts again from 0.
    """
    channel = HOLD_CHANNEL
    timing = dict(WORKLOAD_TIMING, tREFI=8191)
    block, n = budget_off(timing, banks, m.HOLD_DELAY)
    first = len(block.commands[channel])
    start = n
    due = channel * (timing["tREFI"] // 8)

    stream = deque([m.request_packet(False, 1000, 7, 0, channel, 0)])
    side = deque()
    hit_banks = list(range(15, banks))
    count = 0
    restore = m.config_packet("act_budget", timing["act_budget"])

    partition = block.partitions[channel]
    seen = 0
    wait_from = None
    wait_mirror = None
    live_epochs = None
    restored = None
    resumed = None
    stop = None
    problem = None
    limit = n + 60000
    try:
        while n < limit:
            if stop is None or n < stop:
                if not stream:
                    bank = hit_banks[count % len(hit_banks)]
                    stream.append(m.request_packet(count % 5 == 0, count % 1000, 100, bank, channel, count % 256))
                    count += 1
                if stream and block.offer(n, 0, stream[0]):
                    stream.popleft()
            if block.refresh_count == due - 300:
                side.extend([m.config_packet("tREFI", 1000), m.config_packet("tREFI", timing["tREFI"])])
            if restored is None and wait_from is not None and n >= wait_from + wait:
                side.append(restore)
                restored = n
            if side and block.offer(n, 1, side[0]):
                side.popleft()
            block.step(n)

            freezes = [edge for c, edge, _ in block.stats.freezes if c == channel]
            if len(freezes) > seen:
                seen = len(freezes)
                if seen < 15:
                    packet = m.request_packet(False, 1000 + seen, 200 + seen, seen, channel, 0)
                elif seen == 15:
                    packet = m.request_packet(False, 1015, 201, 1, channel, 1)
                else:
                    packet = None
                if packet is not None:
                    stream.appendleft(packet)
                if seen == 16:
                    stop = n + 2000
            if wait_from is None and any(c == channel and "alias" in why for c, _, why in block.stats.freeze_waits):
                wait_from = n
                wait_mirror = partition.mirror
                live_epochs = sorted({r.epoch for b in range(banks) for r in partition.live(b)})
            if resumed is None and wait_from is not None and partition.mirror != wait_mirror:
                resumed = n
            n += 1
            if stop is not None and n > stop + 3000:
                break
    except AssertionError as error:
        problem = f"{error} at edge {n}"

    expected = {}
    for edge, _, packet in block.accepted:
        kind = m.decode(packet, banks)
        if edge >= start and kind[0] == "request" and kind[5] == channel:
            expected.setdefault(kind[4], []).append(kind[2])
    issued = [c for c in block.commands[channel][first:] if c.op in ("RD", "WR")]
    per_bank = {}
    for command in issued:
        per_bank.setdefault(command.bank, []).append(command.tag)
    freezes = [edge for c, edge, _ in block.stats.freezes if c == channel]
    waits = [edge for c, edge, why in block.stats.freeze_waits if c == channel and "alias" in why]
    return {
        "block": block,
        "freezes": freezes,
        "wait_from": wait_from,
        "wait_until": waits[-1] if waits else None,
        "wait_mirror": wait_mirror,
        "live_epochs": live_epochs,
        "restored": restored,
        "oldest_issued": next((c.edge for c in issued if c.tag == 1000), None),
        "resumed": resumed,
        "requests": sum(len(tags) for tags in expected.values()),
        "issued": len(issued),
        "in_order": per_bank == expected,
        "refreshes": sum(c.op == "REF" for c in block.commands[channel][first:]),
        "problem": problem,
        "dram": m.check_dram(block, timing),
    }


def edges(values):
    return ", ".join(str(value) for value in values) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/models/predictions.txt")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--banks", type=int, default=m.BANKS)
    args = parser.parse_args()
    banks = args.banks

    rows = [sustained(WORKLOAD_TIMING, "tCCD 2", banks),
            sustained(dict(WORKLOAD_TIMING, tCCD=4), "tCCD 4", banks),
            one_bank(ONE_BANK_TIMING, banks)]
    for seed in range(1, args.seeds + 1):
        rows.append(random_run(RANDOM_TIMING, seed, banks))

    lines = [f"BANKS {banks}, EPB {128 // banks}"]
    failed = False
    for name, figure, note, problems in rows:
        lines.append(f"{name:18s} {figure:.4f}  {note}")
        for problem in problems[:5]:
            lines.append(f"  DRAM rule broken: {problem}")
        failed |= bool(problems)

    # A row miss starved by a zero budget, with seq_hold at the mapper as built
    # and at the specification's limit of 8 cycles from the push
    lines.append("")
    lines.append(f"seq_hold: stamps compare correctly up to a distance of {m.SEQ_MOD // 2 - 1}")
    spans = []
    for label, hold_delay in (("as built", m.HOLD_DELAY), ("at the limit", 8)):
        run = starved_miss(600, 0, banks, hold_delay)
        spans.append((f"starved miss, seq_hold {label}", run["block"].stats))
        stats = run["block"].stats
        bound = m.SEQ_HOLD + m.PICK_TO_WRITE + hold_delay - 1
        lines.append(f"seq_hold {label}: push to mapper {hold_delay} cycles, head bound SEQ_HOLD + "
                     f"{m.PICK_TO_WRITE} + {hold_delay} - 1 = {bound}, largest trail {stats.max_trail}, "
                     f"largest distance between two heads of one epoch {stats.max_head_spread}, "
                     f"{len(stats.rank_errors)} wrong compares")
        lines.append(f"seq_hold {label}: held from edge {run['held_from']}, epoch closed at edge "
                     f"{edges(run['freezes'])}, restore packets taken at edges {edges(run['restored'])}, "
                     f"miss issued at edge {edges(run['misses'])}, {run['hits']} of 600 hits issued, "
                     f"per-bank order {'kept' if run['in_order'] else 'BROKEN'}")
        for problem in run["dram"][:5]:
            lines.append(f"  DRAM rule broken: {problem}")
        if run["problem"]:
            lines.append(f"  FAULT: {run['problem']}")
        failed |= (bool(stats.rank_errors) or stats.max_head_spread > bound
                   or bound > m.SEQ_MOD // 2 - 1 or not run["in_order"] or len(run["freezes"]) != 1
                   or len(run["restored"]) != 2 or run["hits"] != 600 or len(run["misses"]) != 1
                   or bool(run["dram"]) or run["problem"] is not None)

    # Longer runs, and requests queued behind the starved miss in its own bank,
    # which land in the closed epoch. A refresh closes every bank and with the
    # budget at 0 none opens again, so the longest runs take the largest tREFI
    # to end before the next refresh.
    for hits, behind in ((1000, 0), (3000, 0), (600, 2), (1000, 2), (3000, 2)):
        refresh = 8191 if hits > 2000 else 6240
        run = starved_miss(hits, behind, banks, m.HOLD_DELAY, refresh)
        stats = run["block"].stats
        spans.append((f"starved miss, {behind} behind, {hits} hits", stats))
        lines.append(f"starved miss with {behind} behind it, {hits} hits, tREFI {refresh}: epochs closed at edges "
                     f"{edges(run['freezes'])}, miss and followers issued at edges {edges(run['misses'])}, "
                     f"{run['hits']} of {hits} hits issued, {len(stats.rank_errors)} ranks out of arrival order, "
                     f"largest distance between two heads of one epoch {stats.max_head_spread}")
        for problem in run["dram"][:5]:
            lines.append(f"  DRAM rule broken: {problem}")
        if run["problem"]:
            lines.append(f"  FAULT: {run['problem']}")
        failed |= (bool(stats.rank_errors) or not run["in_order"] or run["hits"] != hits
                   or len(run["misses"]) != behind + 1 or run["unsent"] != 0
                   or stats.max_head_spread > m.SEQ_HOLD + m.PICK_TO_WRITE + m.HOLD_DELAY - 1
                   or bool(run["dram"]) or run["problem"] is not None)

    # A read queued behind a trailing miss, promoted after it and ordered by
    # its stamp against the younger miss of another bank: budget back before
    # the hold runs out, and after it with 500 more hits in the next epoch
    for other, freeze in ((5, False), (1, False), (1, True)):
        run = trailing_pair(banks, other, freeze)
        stats = run["block"].stats
        spans.append((f"trailing misses, banks 0 and {other}", stats))
        kept = None not in run["issued"] and run["issued"] == sorted(run["issued"])
        ending = (f"epoch closed at edge {edges(run['freezes'])}, {run['after_freeze']} hits issued after it, "
                  if freeze else f"{len(run['freezes'])} epochs closed, ")
        lines.append(f"two trailing misses, banks 0 and {other}: held from edge {run['held_from']}, {ending}"
                     f"budget back at edge {run['restored']}, tags 1000, 1001, 1002 issued at edges "
                     f"{edges(run['issued'])}, reads ready for one slot {'yes' if run['contested'] else 'no'}, "
                     f"{run['hits']} hits issued, {len(stats.rank_errors)} ranks out of arrival order")
        for wrong in stats.rank_errors[:5]:
            lines.append(f"  FAULT: tag {wrong[1]} ranked against tag {wrong[2]} out of arrival order")
        for problem in run["dram"][:5]:
            lines.append(f"  DRAM rule broken: {problem}")
        if run["problem"]:
            lines.append(f"  FAULT: {run['problem']}")
        failed |= (bool(stats.rank_errors) or not kept or not run["contested"] or not run["in_order"]
                   or run["unsent"] != 0 or len(run["freezes"]) != int(freeze)
                   or (freeze and run["after_freeze"] < 500) or bool(run["dram"]) or run["problem"] is not None)

    # A refill that lands in a head as the old head leaves
    run = refill_on_leave()
    stats = run["block"].stats
    spans.append(("refill on leave", stats))
    lines.append(f"refill on leave: {run['hits']} of 900 hits issued, epochs closed at edges "
                 f"{edges(e for c, e, _ in stats.freezes if c == HOLD_CHANNEL)}, "
                 f"{len(stats.rank_errors)} ranks out of arrival order")
    if run["problem"]:
        lines.append(f"  FAULT: {run['problem']}")
    for problem in run["dram"][:5]:
        lines.append(f"  DRAM rule broken: {problem}")
    failed |= (bool(stats.rank_errors) or run["unsent"] != 0 or run["hits"] != 900
               or bool(run["dram"]) or run["problem"] is not None)

    # Epoch window over a long zero-budget run with many misses
    run = epoch_window(banks)
    stats = run["block"].stats
    spans.append(("epoch window", stats))
    lines.append(f"epoch window: budget 0 from edge {run['start']} to {run['restored']}, {run['misses']} banks "
                 f"closed by a miss, {len(run['freezes'])} epochs closed, widest span between a head and the "
                 f"open epoch {run['widest'][0]} (edge {run['widest'][1]}), {stats.max_epoch_span} over the "
                 f"oldest entry of each bank, window {m.EPOCH_SPAN - 1}, largest trail of a head "
                 f"{stats.max_trail} and behind a closed entry {stats.max_behind_trail}, largest distance between "
                 f"two heads of one epoch {stats.max_head_spread}, {run['issued']} of {run['sent']} requests "
                 f"issued, per-bank order {'kept' if run['in_order'] else 'BROKEN'}, "
                 f"{len(stats.rank_errors)} ranks out of arrival order")
    if run["problem"]:
        lines.append(f"  FAULT: {run['problem']}")
    for problem in run["dram"][:5]:
        lines.append(f"  DRAM rule broken: {problem}")
    failed |= (bool(stats.rank_errors) or run["unsent"] != 0 or run["issued"] != run["sent"]
               or len(run["freezes"]) < 2 or not run["in_order"] or stats.max_epoch_span > m.EPOCH_SPAN - 1
               or stats.max_head_spread > m.SEQ_HOLD + m.PICK_TO_WRITE + m.HOLD_DELAY - 1
               or bool(run["dram"]) or run["problem"] is not None)

    # A read pushed behind a closed head after the freeze, with 600 hits after it
    run = behind_closed(banks)
    stats = run["block"].stats
    spans.append(("read behind a closed head", stats))
    bound = m.SEQ_HOLD + m.PICK_TO_WRITE + m.HOLD_DELAY
    lines.append(f"read behind a closed head: epochs closed at edges {edges(run['freezes'])}, tag 1001 pushed in "
                 f"epoch {run['follower_epoch']}, held on behind_seq from edge {edges(run['late_holds'])}, largest "
                 f"trail behind a closed entry {stats.max_behind_trail} and of any request of the open epoch "
                 f"{stats.max_open_trail}, budget back at edge {run['restored']}, tags 1000 and 1001 issued at edges "
                 f"{edges(edge for _, edge in run['misses'])}, {run['hits']} of 900 hits issued, per-bank order "
                 f"{'kept' if run['in_order'] else 'BROKEN'}, {len(stats.rank_errors)} ranks out of arrival order")
    if run["problem"]:
        lines.append(f"  FAULT: {run['problem']}")
    for problem in run["dram"][:5]:
        lines.append(f"  DRAM rule broken: {problem}")
    failed |= (bool(stats.rank_errors) or len(run["freezes"]) != 2 or run["follower_epoch"] != 1
               or len(run["late_holds"]) != 1 or [tag for tag, _ in run["misses"]] != [1000, 1001]
               or stats.max_open_trail > bound or run["hits"] != 900 or not run["in_order"]
               or run["unsent"] != 0 or bool(run["dram"]) or run["problem"] is not None)

    # Fifteen closed epochs live, and the freeze that waits for the oldest head
    run = closed_epochs(banks)
    stats = run["block"].stats
    spans.append(("fifteen closed epochs", stats))
    freezes = run["freezes"]
    live = run["live_epochs"] or [None]
    lines.append(f"fifteen closed epochs: {len(freezes)} epochs closed at edges {edges(freezes[:2])} to "
                 f"{edges(freezes[-2:])}, live epochs {live[0]} to {live[-1]} when the freeze began to wait at "
                 f"edge {run['wait_from']}, widest span {stats.max_epoch_span}, budget back at edge "
                 f"{run['restored']}, oldest head issued at edge {run['oldest_issued']}, first push after the wait "
                 f"at edge {run['resumed']}, {run['refreshes']} REF, {run['issued']} of {run['requests']} requests "
                 f"issued, per-bank order {'kept' if run['in_order'] else 'BROKEN'}, {len(stats.rank_errors)} ranks "
                 f"out of arrival order")
    if run["problem"]:
        lines.append(f"  FAULT: {run['problem']}")
    for problem in run["dram"][:5]:
        lines.append(f"  DRAM rule broken: {problem}")
    failed |= (bool(stats.rank_errors) or len(freezes) != 16 or run["live_epochs"] != list(range(16))
               or run["wait_from"] is None or run["resumed"] is None or run["oldest_issued"] is None
               or not run["restored"] < run["oldest_issued"] <= freezes[-1] < run["resumed"]
               or run["refreshes"] != 0 or run["issued"] != run["requests"] or not run["in_order"]
               or bool(run["dram"]) or run["problem"] is not None)

    # Epoch spans and freeze waits over the runs above
    widest = max(spans, key=lambda entry: entry[1].max_epoch_span)
    waits = {}
    for _, stats in spans:
        for _, _, why in stats.freeze_waits:
            for reason in why:
                waits[reason] = waits.get(reason, 0) + 1
    lines.append(f"epochs: widest span {widest[1].max_epoch_span} ({widest[0]}), window {m.EPOCH_SPAN - 1}, "
                 f"freezes waited {waits.get('alias', 0)} edges on an aliased head and "
                 f"{waits.get('unheaded', 0)} on a bank without a head")
    failed |= widest[1].max_epoch_span > m.EPOCH_SPAN - 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
