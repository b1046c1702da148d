"""Self-test of the reference model: python3 -m unittest discover -s model"""

import sys
import tempfile
import unittest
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

    def test_packet_round_trip(self):
        packet = m.request_packet(True, 513, 20000, 45, 6, 200)
        self.assertEqual(m.decode(packet), ("request", True, 513, 20000, 45 % m.BANKS, 6, 200))
        self.assertEqual(m.decode(m.config_packet("tRFC", 600)), ("config", "tRFC", 600 % 512))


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


if __name__ == "__main__":
    unittest.main()
