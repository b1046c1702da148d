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


class Sustained:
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


class OneBank:
    """Every channel reads one open row of bank 5."""

    def __init__(self, banks):
        self.count = [0, 0]

    def next(self, stream):
        i = 2 * self.count[stream] + stream
        self.count[stream] += 1
        channel = i % m.CHANNELS
        column = (i // m.CHANNELS) % 256
        return m.request_packet(False, i % 1024, 300 + channel, 5, channel, column), 0


class RandomTraffic:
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


def stamp_wrap(hits, banks, hold_delay):
    """Budget 0, one row miss, then row hits to the other banks of the channel.

    The budget is put back directly once the hits are in, because a restore
    packet cannot reach the block while seq_hold stalls both streams.
    """
    channel = 3
    timing = dict(WORKLOAD_TIMING, tREFI=6240)
    block = m.Block(banks=banks, hold_delay=hold_delay)
    n = 1
    packets = deque(m.config_packet(name, value) for name, value in timing.items())
    while packets:
        if block.offer(n, 0, packets[0]):
            packets.popleft()
        block.step(n)
        n += 1

    # Start clear of refresh, which would close the open rows
    while sum(c.op == "REF" for c in block.commands[channel]) < 1:
        block.step(n)
        n += 1
    for _ in range(timing["tRFC"] + 40):
        block.step(n)
        n += 1

    trace = deque(m.request_packet(False, 900 + bank, 100, bank, channel, 0)
                  for bank in range(1, banks))
    while trace:
        if block.offer(n, 0, trace[0]):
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
        bank = 1 + i % (banks - 1)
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

    # Stamp distance between two heads, as built and with seq_hold at the
    # specification's limit of 8 cycles from the push to the mapper
    lines.append("")
    lines.append(f"seq_hold: stamps compare correctly up to a distance of {m.SEQ_MOD // 2 - 1}")
    for label, hold_delay in (("as built", m.HOLD_DELAY), ("at the limit", 8)):
        block, stalled_at, unsent, miss, issued, in_order = stamp_wrap(600, banks, hold_delay)
        stats = block.stats
        bound = m.SEQ_HOLD + m.PICK_TO_WRITE + hold_delay - 1
        lines.append(f"seq_hold {label}: push to mapper {hold_delay} cycles, head bound SEQ_HOLD + "
                     f"{m.PICK_TO_WRITE} + {hold_delay} - 1 = {bound}, largest trail {stats.max_trail}, "
                     f"largest distance between two heads {stats.max_head_spread}, "
                     f"{len(stats.stamp_errors)} wrong compares")
        lines.append(f"seq_hold {label}: both streams stalled from edge {stalled_at} with {unsent} "
                     f"of 600 hits unsent, miss issued at edge {miss} after the budget was put back "
                     f"directly, {issued} hits issued, per-bank order "
                     f"{'kept' if in_order else 'BROKEN'}")
        failed |= (bool(stats.stamp_errors) or stats.max_head_spread > bound
                   or bound > m.SEQ_MOD // 2 - 1 or not in_order or stalled_at is None)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
