"""Self-test of the reference model: python3 -m unittest discover -s model"""

import random
import sys
import tempfile
import unittest
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import mce_model as m
import predict


class StampTest(unittest.TestCase):

    def test_compare_across_wrap(self):
        self.assertTrue(m.stamp_older(510, 3))
        self.assertFalse(m.stamp_older(3, 510))
        self.assertTrue(m.stamp_older(0, 255))
        self.assertFalse(m.stamp_older(0, 256))
        self.assertFalse(m.stamp_older(7, 7))

    def test_age_of_a_written_head(self):
        mirror = 300
        self.assertTrue(m.written_older(250, mirror, 260, True))
        self.assertFalse(m.written_older(260, mirror, 250, True))

        # a starved or trailing head stays older whatever the stamps say
        self.assertFalse(m.written_older(250, mirror, 290, False))
        self.assertFalse(m.written_older(0, mirror, 60, False))

        # a new head 300 behind the mirror is older than a plain one 10
        # behind, which its stamp alone would get wrong
        self.assertFalse(m.stamp_older(0, 290))
        self.assertTrue(m.written_older(0, mirror, 290, True))

    def test_packet_round_trip(self):
        packet = m.request_packet(True, 513, 20000, 45, 6, 200)
        self.assertEqual(m.decode(packet), ("request", True, 513, 20000, 45 % m.BANKS, 6, 200))
        self.assertEqual(m.decode(m.config_packet("tRFC", 600)), ("config", "tRFC", 600 % 512))


class AgeMatrixTest(unittest.TestCase):

    def test_a_cycle_among_the_heads_stops_the_model(self):
        partition = m.Block().partitions[0]
        for bank in range(3):
            partition.head[bank] = m.Request(False, bank, 0, bank, 0, 0, 0, bank)
        partition.older[1] = {0}
        partition.older[2] = {0, 1}
        partition.check_total()
        self.assertEqual(partition.oldest([0, 1, 2]), 0)

        partition.older[0] = {2}
        partition.older[2] = {1}
        with self.assertRaises(AssertionError):
            partition.check_total()
        with self.assertRaises(AssertionError):
            partition.oldest([0, 1, 2])


class ConfigTest(unittest.TestCase):

    def test_arbiter_and_partition_edges(self):
        block = m.Block()
        for n in range(1, 20):
            if n == 10:
                self.assertTrue(block.offer(n, 0, m.config_packet("act_budget", 40)))
                self.assertTrue(block.offer(n, 1, m.config_packet("tCCD", 3)))
                self.assertFalse(block.offer(n + 1, 0, m.config_packet("tCCD", 5)))
            block.step(n)
            if n == 10 + m.CONFIG_ARBITER - 1:
                self.assertEqual(block.timing["act_budget"], 8)
            if n == 10 + m.CONFIG_ARBITER:
                self.assertEqual(block.timing["act_budget"], 40)

        # stream 1's packet on the same edge counts one cycle later
        self.assertEqual(block.timing_for(10 + m.CONFIG_PARTITION)["tCCD"], 8)
        self.assertEqual(block.timing_for(10 + m.CONFIG_PARTITION + 1)["tCCD"], 3)
        self.assertEqual(block.timing_for(10 + m.CONFIG_PARTITION - 1)["act_budget"], 8)
        self.assertEqual(block.timing_for(10 + m.CONFIG_PARTITION)["act_budget"], 40)


class CaseTest(unittest.TestCase):

    def run_case(self, maker, banks=m.BANKS):
        title, timing, requests, expected, spacing = maker()
        block = make_cases.simulate(timing, requests, banks=banks)
        issued = [c for c in block.commands[make_cases.CHANNEL]
                  if c.op in ("RD", "WR") and c.tag in expected]
        self.assertEqual([c.tag for c in issued], expected)
        if spacing:
            self.assertEqual({b.edge - a.edge for a, b in zip(issued, issued[1:])}, {spacing})
        self.assertEqual(m.check_dram(block, timing), [])

    def test_every_case(self):
        for name, maker in make_cases.CASES.items():
            with self.subTest(case=name):
                self.run_case(maker)

    def test_cases_hold_over_the_bank_range(self):
        for banks in (16, 48):
            for name, maker in make_cases.CASES.items():
                with self.subTest(case=name, banks=banks):
                    self.run_case(maker, banks)

    def test_committed_cases_match_the_model(self):
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
        files = sorted(folder.glob("model_*.txt"))
        self.assertEqual({f.stem for f in files}, set(make_cases.CASES))
        for path in files:
            with self.subTest(case=path.stem):
                self.assertEqual(make_cases.check_case(path), [])


class CheckerTest(unittest.TestCase):

    def test_dram_checker_rejects_an_early_read(self):
        block = m.Block()
        block.commands[2] = [m.Command(600, 2, "ACT", 4, 9), m.Command(610, 2, "RD", 4, 9)]
        problems = m.check_dram(block, {"tRCD": 12})
        self.assertEqual(len(problems), 1)
        self.assertIn("tRCD", problems[0])

    def test_case_check_rejects_a_wrong_order(self):
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
        text = (folder / "model_fcfs_next_entry.txt").read_text()
        wrong = text.replace("expect 7 40 41 42", "expect 7 40 42 41")
        self.assertNotEqual(text, wrong)
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "wrong_order.txt"
            path.write_text(wrong)
            self.assertTrue(make_cases.check_case(path))


class TrafficTest(unittest.TestCase):

    def test_sustained_traffic_keeps_the_rules(self):
        block = predict.bench_block(m.BANKS)
        timing = predict.WORKLOAD_TIMING
        n = predict.configure(block, timing, 0)
        n, accepted, _ = predict.drive(block, predict.Sustained(m.BANKS), n, 2200)
        self.assertGreater(accepted, 3000)
        self.assertEqual(m.check_dram(block, timing), [])
        self.assertEqual(block.stats.stamp_errors, [])

        for channel in range(m.CHANNELS):
            tags = {}
            for command in block.commands[channel]:
                if command.op in ("RD", "WR"):
                    tags.setdefault(command.bank, []).append(command.column)
            for bank, columns in tags.items():
                # the column field counts the visits to a bank, so it must rise
                self.assertEqual(columns, sorted(columns), f"channel {channel} bank {bank}")

    def test_reset_in_mid_traffic(self):
        block = m.Block()
        n, _, _ = predict.drive(block, predict.Sustained(m.BANKS), 0, 1500)
        before = [len(c) for c in block.commands]
        block.reset(1510)
        n, _, _ = predict.drive(block, predict.Sustained(m.BANKS), n, 2600)
        self.assertEqual(m.check_dram(block), [])
        for channel, commands in enumerate(block.commands):
            after = commands[before[channel]:]
            first = after[0]
            self.assertEqual(first.op, "PREA")
            self.assertGreaterEqual(first.edge, 1510 + m.RESET_WAIT)
            acts = [c.edge for c in after if c.op == "ACT"]
            self.assertGreaterEqual(acts[0], first.edge + m.RESET_VALUES["tRP"])

    def test_sync_freeze(self):
        block = predict.bench_block(m.BANKS)
        timing = predict.WORKLOAD_TIMING
        n = predict.configure(block, timing, 0)
        n, _, _ = predict.drive(block, predict.Sustained(m.BANKS), n, 2001)
        block.sync(2001)
        n, _, _ = predict.drive(block, predict.Sustained(m.BANKS), n, 2600)
        self.assertEqual(m.check_dram(block, timing), [])
        realigned = 2001 + m.SYNC_LAT
        for commands in block.commands:
            for command in commands:
                if command.op in ("RD", "WR"):
                    self.assertFalse(2001 + m.SYNC_NOTICE < command.edge < realigned)
                else:
                    self.assertFalse(2001 + m.SYNC_NOTICE + 3 < command.edge < realigned)
                    if command.edge >= realigned:
                        self.assertEqual((command.edge - realigned) % 4, 0)

    def refreshes(self, block):
        return [[c.edge for c in commands if c.op == "REF"] for commands in block.commands]

    def test_refresh_follows_the_counter(self):
        block = m.Block()
        for n in range(6240 + 800):
            block.step(n)
        refs = self.refreshes(block)

        # Channel 0 is due at release but waits for the precharge-all after reset
        self.assertGreaterEqual(refs[0][0], m.RESET_WAIT)
        for channel in range(1, m.CHANNELS):
            self.assertIn(refs[channel][0] - channel * 780, range(0, 9), f"channel {channel}")
        self.assertIn(refs[0][1] - 6240, range(0, 9))

    def test_stagger_follows_a_change_of_tREFI(self):
        block = predict.bench_block(m.BANKS)
        n = predict.configure(block, {"tREFI": 1560}, 0)
        for n in range(n, 5 * 1560):
            block.step(n)
        steady = sorted((edge, channel) for channel, edges in enumerate(self.refreshes(block))
                        for edge in edges if edge > 2 * 1560)
        self.assertGreaterEqual(len(steady), 16)
        for (first, channel), (second, following) in zip(steady, steady[1:]):
            self.assertEqual(following, (channel + 1) % m.CHANNELS)
            self.assertIn(second - first, range(195 - 8, 195 + 9))


class StreamTest(unittest.TestCase):

    def test_a_stream_passes_one_stalled_on_another_channel(self):
        # Bank 0 of channel 5 is open on row 55, then act_budget 0 leaves
        # stream 1's reads to closed bank 5 of channel 1 stalled.
        timing = dict(predict.WORKLOAD_TIMING, tREFI=6240)
        budget_off = m.config_packet("act_budget", 0)
        budget_on = m.config_packet("act_budget", 127)
        trace = [(600, 0, m.request_packet(False, 1, 55, 0, 5, 0)), (1000, 0, budget_off)]
        trace += [(1030, 1, m.request_packet(False, 100 + k, 77, 5, 1, k)) for k in range(20)]
        trace += [(1090, 0, m.request_packet(False, 200 + k, 55, 0, 5, k)) for k in range(20)]
        trace += [(1091, 0, budget_on)]
        block = m.run_trace(trace, 2500, timing)

        taken = [edge for edge, stream, _ in block.accepted if stream == 1 and edge < 1090]
        self.assertEqual(len(taken), 13)
        self.assertIn(budget_on, [packet for _, _, packet in block.accepted])
        reads = [c for c in block.commands[5] if c.op == "RD" and c.tag >= 200]
        self.assertEqual([c.tag for c in reads], list(range(200, 220)))
        self.assertLess(reads[0].edge, 1120)
        self.assertEqual(len([c for c in block.commands[1] if c.op == "RD"]), 20)
        self.assertEqual(m.check_dram(block, timing), [])


class HoldLimitTest(unittest.TestCase):

    def test_a_starved_row_miss_lets_the_budget_back_in(self):
        run = predict.starved_miss(300, 0, m.BANKS, m.HOLD_DELAY)
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertEqual(len(run["starved"]), 1)
        self.assertEqual(run["starved"][0] - run["held_from"], m.HOLD_LIMIT)
        self.assertEqual(len(run["restored"]), 2)
        self.assertEqual(run["unsent"], 0)
        self.assertEqual(len(run["misses"]), 1)
        self.assertEqual(run["hits"], 300)
        self.assertTrue(run["in_order"])
        self.assertEqual(stats.stamp_errors, [])
        self.assertEqual(run["dram"], [])

    def test_followers_of_a_starved_miss_keep_the_order_total(self):
        # The second follower becomes a head 487 stamps behind the mirror. It
        # must rank as trailing, above every plain head written after it.
        run = predict.starved_miss(1000, 2, m.BANKS, m.HOLD_DELAY)
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertEqual(len(run["misses"]), 3)
        self.assertEqual(run["hits"], 1000)
        self.assertTrue(run["in_order"])
        self.assertEqual(stats.stamp_errors, [])
        self.assertEqual(run["dram"], [])

    def test_a_request_behind_a_trailing_head_may_rank_late(self):
        # Tag 1001 waits behind the trailing WR of its bank, so it may rank
        # below the younger trailing RD to bank 5, and nothing else may.
        run = predict.trailing_pair(m.BANKS)
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertEqual(run["starved"], [])
        self.assertEqual([wrong[1:3] for wrong in stats.held_order], [(1001, 1002)])
        self.assertEqual(stats.stamp_errors, [])
        self.assertLess(run["issued"][2], run["issued"][1])
        self.assertEqual(run["dram"], [])

    def test_a_refill_into_a_leaving_head_keeps_its_mark(self):
        run = predict.refill_on_leave()
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertEqual(run["hits"], 900)
        self.assertEqual(stats.stamp_errors, [])
        self.assertEqual(run["dram"], [])


class RefreshTest(unittest.TestCase):

    TIMING = dict(predict.WORKLOAD_TIMING, tRAS=8, tRP=4, tRC=96, tREFI=512, tRFC=64)

    def run_with_dues(self, timing, trace, cycles):
        block = m.Block(timing)
        pending = [deque(sorted((t, p) for t, s, p in trace if s == k)) for k in (0, 1)]
        dues = [[] for _ in range(m.CHANNELS)]
        for n in range(cycles):
            for stream in (0, 1):
                if pending[stream] and pending[stream][0][0] <= n:
                    if block.offer(n, stream, pending[stream][0][1]):
                        pending[stream].popleft()
            before = [p.refresh_due_at for p in block.partitions]
            block.step(n)
            for channel, partition in enumerate(block.partitions):
                if before[channel] is None and partition.refresh_due_at is not None:
                    dues[channel].append(partition.refresh_due_at)
        return block, dues

    def test_ref_waits_trc_after_an_act_that_left(self):
        timing = self.TIMING
        block, _ = self.run_with_dues(timing, [(1040, 0, m.request_packet(False, 5, 9, 3, 1, 0))], 1400)
        act = next(c.edge for c in block.commands[1] if c.op == "ACT")
        ref = next(c.edge for c in block.commands[1] if c.op == "REF" and c.edge > act)
        self.assertEqual(ref, act + timing["tRC"])
        self.assertEqual(m.check_dram(block, timing), [])

    def test_a_cancelled_act_leaves_no_timings(self):
        # Every ACT is denied, so each one waiting at a due is cancelled, and
        # the REF leaves on the row slot of the cancelling decision.
        timing = dict(self.TIMING, act_budget=0)
        source = random.Random(26)
        trace = [(600 + 2 * k, k % 2, m.request_packet(False, k, source.randrange(1000), source.randrange(m.BANKS),
                                                       source.randrange(m.CHANNELS), 0)) for k in range(200)]
        block, dues = self.run_with_dues(timing, trace, 3000)
        cancels = [(c, n) for c, n, _ in block.stats.cancelled]
        checked = 0
        for channel in range(m.CHANNELS):
            refs = [c.edge for c in block.commands[channel] if c.op == "REF" and c.edge > 700]
            for due, ref in zip([d for d in dues[channel] if d > 700], refs):
                cancelled = [n for c, n in cancels if c == channel and due < n <= ref]
                if cancelled:
                    self.assertEqual(ref, cancelled[0] + 4, f"channel {channel} due {due}")
                    checked += 1
                self.assertLessEqual(ref - due, 8, f"channel {channel} due {due}")
        self.assertGreater(checked, 8)
        self.assertFalse(any(c.op == "ACT" for commands in block.commands for c in commands))
        self.assertEqual(m.check_dram(block, timing), [])


if __name__ == "__main__":
    unittest.main()
