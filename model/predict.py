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
        "starved": [edge for c, edge, _ in block.stats.starved if c == channel],
        "restored": restored,
        "unsent": len(streams[0]) + len(streams[1]),
        "misses": [c.edge for c in issued if c.bank == 0],
        "hits": sum(len(tags) for tags in per_bank.values()),
        "in_order": per_bank == expected,
        "problem": problem,
        "dram": m.check_dram(block, timing),
    }


def trailing_pair(banks):
    """Two row misses trail together and the budget returns before HOLD_LIMIT.

    With the budget at 0, stream 0 sends a WR to bank 0, a RD to the same row
    behind it, a RD to closed bank 5, and 400 row hits to the open banks. Stream
    1 restores the budget 300 cycles after seq_hold rises. tWTR 8 makes both
    reads ready on the same edge.
    """
    channel = HOLD_CHANNEL
    timing = dict(WORKLOAD_TIMING, tREFI=6240, tWTR=8)
    block, n = budget_off(timing, banks, m.HOLD_DELAY, closed=(5,))
    first = len(block.commands[channel])

    stream = deque([m.request_packet(True, 1000, 7, 0, channel, 0),
                    m.request_packet(False, 1001, 7, 0, channel, 1),
                    m.request_packet(False, 1002, 9, 5, channel, 2)])
    others = [bank for bank in range(1, banks) if bank != 5]
    for i in range(400):
        stream.append(m.request_packet(False, i, 100, others[i % len(others)], channel, i % 256))
    restore = m.config_packet("act_budget", timing["act_budget"])

    partition = block.partitions[channel]
    held_from = None
    restored = None
    problem = None
    limit = n + 6000
    try:
        while n < limit:
            if stream and block.offer(n, 0, stream[0]):
                stream.popleft()
            if restored is None and held_from is not None and n >= held_from + 300:
                if block.offer(n, 1, restore):
                    restored = n
            block.step(n)
            if held_from is None and partition.hold_out:
                held_from = n
            n += 1
    except AssertionError as error:
        problem = f"{error} at edge {n}"

    issued = {c.tag: c.edge for c in block.commands[channel][first:] if c.op in ("RD", "WR") and c.tag >= 1000}
    return {
        "block": block,
        "held_from": held_from,
        "restored": restored,
        "starved": [edge for c, edge, _ in block.stats.starved if c == channel],
        "issued": [issued.get(tag) for tag in (1000, 1001, 1002)],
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
    for label, hold_delay in (("as built", m.HOLD_DELAY), ("at the limit", 8)):
        run = starved_miss(600, 0, banks, hold_delay)
        stats = run["block"].stats
        bound = m.SEQ_HOLD + m.PICK_TO_WRITE + hold_delay - 1
        lines.append(f"seq_hold {label}: push to mapper {hold_delay} cycles, head bound SEQ_HOLD + "
                     f"{m.PICK_TO_WRITE} + {hold_delay} - 1 = {bound}, largest trail {stats.max_trail}, "
                     f"largest distance between two heads compared by stamp {stats.max_head_spread}, "
                     f"{len(stats.stamp_errors)} wrong compares")
        lines.append(f"seq_hold {label}: held from edge {run['held_from']}, miss starved at edge "
                     f"{edges(run['starved'])}, restore packets taken at edges {edges(run['restored'])}, "
                     f"miss issued at edge {edges(run['misses'])}, {run['hits']} of 600 hits issued, "
                     f"per-bank order {'kept' if run['in_order'] else 'BROKEN'}")
        for problem in run["dram"][:5]:
            lines.append(f"  DRAM rule broken: {problem}")
        if run["problem"]:
            lines.append(f"  FAULT: {run['problem']}")
        failed |= (bool(stats.stamp_errors) or stats.max_head_spread > bound
                   or bound > m.SEQ_MOD // 2 - 1 or not run["in_order"] or len(run["starved"]) != 1
                   or len(run["restored"]) != 2 or run["hits"] != 600 or len(run["misses"]) != 1
                   or bool(run["dram"]) or run["problem"] is not None)

    # Longer runs, and requests queued behind the starved miss in its own bank,
    # which keep stamps from before the hold limit. A refresh closes every
    # bank and with the budget at 0 none opens again, so the longest runs take
    # the largest tREFI to end before the next refresh.
    for hits, behind in ((1000, 0), (3000, 0), (600, 2), (1000, 2), (3000, 2)):
        refresh = 8191 if hits > 2000 else 6240
        run = starved_miss(hits, behind, banks, m.HOLD_DELAY, refresh)
        stats = run["block"].stats
        lines.append(f"starved miss with {behind} behind it, {hits} hits, tREFI {refresh}: miss and followers "
                     f"issued at edges {edges(run['misses'])}, {run['hits']} of {hits} hits issued, "
                     f"{len(stats.held_order)} ranks out of arrival order after a held head, "
                     f"{len(stats.stamp_errors)} others, largest distance between two heads compared by "
                     f"stamp {stats.max_head_spread}")
        for problem in run["dram"][:5]:
            lines.append(f"  DRAM rule broken: {problem}")
        if run["problem"]:
            lines.append(f"  FAULT: {run['problem']}")
        failed |= (bool(stats.stamp_errors) or not run["in_order"] or run["hits"] != hits
                   or len(run["misses"]) != behind + 1 or run["unsent"] != 0
                   or stats.max_head_spread > m.SEQ_HOLD + m.PICK_TO_WRITE + m.HOLD_DELAY - 1
                   or bool(run["dram"]) or run["problem"] is not None)

    # Two misses that trail together, no head starved
    run = trailing_pair(banks)
    stats = run["block"].stats
    lines.append(f"two trailing misses: held from edge {run['held_from']}, budget back at edge {run['restored']}, "
                 f"{len(run['starved'])} heads starved, tags 1000, 1001, 1002 issued at edges "
                 f"{edges(run['issued'])}, {len(stats.held_order)} ranks out of arrival order after a held "
                 f"head, {len(stats.stamp_errors)} others")
    for wrong in stats.stamp_errors[:5]:
        lines.append(f"  FAULT: tag {wrong[1]} ranked against tag {wrong[2]} out of arrival order")
    for problem in run["dram"][:5]:
        lines.append(f"  DRAM rule broken: {problem}")
    if run["problem"]:
        lines.append(f"  FAULT: {run['problem']}")
    failed |= (bool(stats.stamp_errors) or None in run["issued"] or run["unsent"] != 0
               or bool(run["dram"]) or run["problem"] is not None)

    # A refill that lands in a head as the old head leaves
    run = refill_on_leave()
    stats = run["block"].stats
    lines.append(f"refill on leave: {run['hits']} of 900 hits issued, {len(stats.held_order)} ranks out of "
                 f"arrival order after a held head, {len(stats.stamp_errors)} others")
    if run["problem"]:
        lines.append(f"  FAULT: {run['problem']}")
    for problem in run["dram"][:5]:
        lines.append(f"  DRAM rule broken: {problem}")
    failed |= (bool(stats.stamp_errors) or run["unsent"] != 0 or run["hits"] != 900
               or bool(run["dram"]) or run["problem"] is not None)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
