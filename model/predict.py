#!/usr/bin/env python3
"""Throughput and seq_hold figures from the reference model."""

import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mce_model as m

# Timing sets in core cycles
BASE_TIMING = {"tRCD": 12, "tRP": 12, "tRAS": 27, "tRC": 39, "tRRD": 5, "tFAW": 24,
               "tCCD": 4, "tWTR": 6, "tWR": 12, "tRTP": 6, "tREFI": 1560, "tRFC": 208,
               "act_budget": 64, "act_window": 16}
RANDOM_TIMING = {"tRCD": 10, "tRP": 10, "tRAS": 24, "tRC": 34, "tRRD": 4, "tFAW": 20,
                 "tCCD": 2, "tWTR": 5, "tWR": 10, "tRTP": 5, "tREFI": 1200, "tRFC": 160,
                 "act_budget": 48, "act_window": 16}


class Sustained:
    """Request i goes to channel i mod 8 and bank (i / 8) mod 32. Every fourth
    visit to a bank opens a new row and every fourth is a write, so the row-hit
    share is 75% and the write share 25%."""

    def __init__(self):
        self.visits = {}
        self.count = [0, 0]

    def next(self, stream):
        i = 2 * self.count[stream] + stream
        self.count[stream] += 1
        channel = i % m.CHANNELS
        bank = (i // m.CHANNELS) % m.BANKS
        visit = self.visits.get((channel, bank), 0)
        self.visits[(channel, bank)] = visit + 1
        row = (channel * 4096 + bank * 128 + visit // 4) % 32768
        return m.request_packet(visit % 4 == 1, i % 1024, row, bank, channel, visit % 256), 0


class OneBank:
    """Every channel reads one open row of bank 5."""

    def __init__(self):
        self.count = [0, 0]

    def next(self, stream):
        i = 2 * self.count[stream] + stream
        self.count[stream] += 1
        channel = i % m.CHANNELS
        column = (i // m.CHANNELS) % 256
        return m.request_packet(False, i % 1024, 300 + channel, 5, channel, column), 0


class RandomTraffic:
    """Random channels and banks with some locality, 65% row hits, 30% writes,
    and a gap of 1 to 4 cycles before a quarter of the requests."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.last = [(0, 0), (0, 0)]
        self.rows = {}
        self.count = 0

    def next(self, stream):
        r = self.random
        channel = self.last[stream][0] if r.randrange(100) < 20 else r.randrange(m.CHANNELS)
        bank = self.last[stream][1] if r.randrange(100) < 30 else r.randrange(m.BANKS)
        self.last[stream] = (channel, bank)
        row = self.rows.get((channel, bank), channel * 4096 + bank * 128)
        if r.randrange(100) >= 65:
            row = r.randrange(32768)
        self.rows[(channel, bank)] = row
        self.count += 1
        gap = r.randint(1, 4) if r.randrange(100) < 25 else 0
        packet = m.request_packet(r.randrange(100) < 30, self.count % 1024, row, bank,
                                  channel, r.randrange(256))
        return packet, gap


def configure(block, timing, n):
    """Configuration packets on stream 0, then eight idle cycles."""
    packets = deque(m.config_packet(name, value) for name, value in timing.items())
    while packets:
        if block.offer(n, 0, packets[0]):
            packets.popleft()
        block.step(n)
        n += 1
    for _ in range(8):
        block.step(n)
        n += 1
    return n


def drive(block, source, n, stop, window=None):
    """Both streams offer from the source every cycle until edge stop."""
    pending = [source.next(0), source.next(1)]
    hold = [pending[0][1], pending[1][1]]
    accepted = 0
    while n < stop:
        for stream in (0, 1):
            if hold[stream] > 0:
                hold[stream] -= 1
                continue
            if block.offer(n, stream, pending[stream][0]):
                if window is None or window[0] <= n < window[1]:
                    accepted += 1
                pending[stream] = source.next(stream)
                hold[stream] = pending[stream][1]
        block.step(n)
        n += 1
    return n, accepted


def command_counts(block, start, stop):
    counts = {}
    for channel in block.commands:
        for command in channel:
            if start <= command.edge < stop:
                counts[command.op] = counts.get(command.op, 0) + 1
    return counts


def sustained(timing, label):
    block = m.Block()
    n = configure(block, timing, 1)
    start = 2400
    stop = start + 3 * timing["tREFI"]
    n, accepted = drive(block, Sustained(), n, stop, (start, stop))
    counts = command_counts(block, start, stop)
    columns = counts.get("RD", 0) + counts.get("WR", 0)
    share = 1 - counts.get("ACT", 0) / columns if columns else 0.0
    return (f"sustained {label}", accepted / (stop - start),
            f"edges {start} to {stop}, {columns} column commands, ACT share "
            f"{1 - share:.3f}, {counts.get('REF', 0)} REF")


def one_bank(timing, label):
    block = m.Block()
    n = configure(block, timing, 1)
    total = 0
    span = 0
    source = OneBank()
    n, _ = drive(block, source, n, 1500)
    for _ in range(3):
        refs = sum(1 for c in block.commands for x in c if x.op == "REF")
        while sum(1 for c in block.commands for x in c if x.op == "REF") == refs:
            n, _ = drive(block, source, n, n + 1)
        n, _ = drive(block, source, n, n + 300)
        start = n + 1
        n, accepted = drive(block, source, n, start + 380, (start, start + 380))
        total += accepted
        span += 380
    return (f"one_bank {label}", total / span, "three 380-cycle windows clear of refresh")


def random_run(timing, seed):
    block = m.Block()
    n = configure(block, timing, 1)
    start = 1500
    stop = start + 4000
    n, accepted = drive(block, RandomTraffic(seed), n, stop, (start, stop))
    return (f"random seed {seed}", accepted / (stop - start), f"edges {start} to {stop}")


def stamp_wrap(hits):
    """Budget 0, one row miss, then row hits to the other banks of the channel.

    The budget is put back directly once the hits are in, because a restore
    packet cannot reach the block while seq_hold stalls both streams.
    """
    channel = 3
    block = m.Block()
    n = configure(block, dict(BASE_TIMING, tCCD=2, tREFI=6240), 1)

    # Start clear of refresh, which would close the open rows.
    while not any(c.op == "REF" for c in block.commands[channel]):
        block.step(n)
        n += 1
    for _ in range(BASE_TIMING["tRFC"] + 40):
        block.step(n)
        n += 1

    trace = deque((1, m.request_packet(False, 900 + bank, 100, bank, channel, 0))
                  for bank in range(1, m.BANKS))
    while trace:
        if block.offer(n, 0, trace[0][1]):
            trace.popleft()
        block.step(n)
        n += 1
    for _ in range(600):
        block.step(n)
        n += 1
    budget = deque([m.config_packet("act_budget", 0)])
    while budget:
        if block.offer(n, 0, budget[0]):
            budget.popleft()
        block.step(n)
        n += 1
    for _ in range(20):
        block.step(n)
        n += 1

    packets = deque([m.request_packet(False, 1000, 7, 0, channel, 0)])
    for i in range(hits):
        bank = 1 + i % (m.BANKS - 1)
        packets.append(m.request_packet(bool(i % 5 == 0), i, 100, bank, channel, i % 256))
    stalled_at = None
    limit = n + 20 * hits
    while packets and n < limit and (stalled_at is None or n < stalled_at + 1000):
        if block.offer(n, 0, packets[0]):
            packets.popleft()
        elif stalled_at is None and block.stats.hold_cycles:
            stalled_at = n
        block.step(n)
        n += 1
    block.timing["act_budget"] = 8
    for _ in range(3000):
        block.step(n)
        n += 1

    issued = [c for c in block.commands[channel] if c.op in ("RD", "WR") and c.tag < hits]
    per_bank = {}
    for command in issued:
        per_bank.setdefault(command.bank, []).append(command.tag)
    in_order = all(tags == sorted(tags) for tags in per_bank.values())
    miss = next(c.edge for c in block.commands[channel] if c.op in ("RD", "WR") and c.tag == 1000)
    return block, stalled_at, len(packets), miss, len(issued), in_order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/models/predictions.txt")
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()

    rows = []
    rows.append(sustained(BASE_TIMING, "tCCD 4"))
    rows.append(sustained(dict(BASE_TIMING, tCCD=2), "tCCD 2"))
    rows.append(one_bank(dict(BASE_TIMING, tREFI=6240, tRFC=160), "tCCD 4"))
    rows.append(one_bank(dict(BASE_TIMING, tCCD=2, tREFI=6240, tRFC=160), "tCCD 2"))
    for seed in range(1, args.seeds + 1):
        rows.append(random_run(RANDOM_TIMING, seed))

    lines = [f"{name:24s} {figure:.4f}  {note}" for name, figure, note in rows]

    block, stalled_at, unsent, miss, issued, in_order = stamp_wrap(600)
    stats = block.stats
    bound = m.SEQ_HOLD - 1 + m.HOLD_DELAY + (m.PUSH_TO_PICK - 1)
    lines.append("")
    lines.append(f"seq_hold: stamps compare correctly up to a distance of {m.SEQ_MOD // 2 - 1}")
    lines.append(f"seq_hold: head bound SEQ_HOLD - 1 + delay {m.HOLD_DELAY} + push lag "
                 f"{m.PUSH_TO_PICK - 1} = {bound}")
    lines.append(f"seq_hold: stamp_wrap run, largest trail {stats.max_trail}, largest distance "
                 f"between two heads {stats.max_head_spread}, {len(stats.stamp_errors)} wrong "
                 f"compares, mapper held {stats.hold_cycles} channel-cycles")
    lines.append(f"seq_hold: both streams stalled from edge {stalled_at} with {unsent} hits "
                 f"unsent, so a budget packet could not have been accepted; budget put back "
                 f"directly, miss issued at edge {miss}, {issued} hits issued, per-bank order "
                 f"{'kept' if in_order else 'BROKEN'}")
    failed = (bool(stats.stamp_errors) or bound > m.SEQ_MOD // 2 - 1 or not in_order
              or stalled_at is None)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
