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

    def test_epoch_before_stamp(self):
        self.assertTrue(m.entry_older(4, 250, 4, 260))
        self.assertFalse(m.entry_older(4, 260, 4, 250))

        # an older epoch wins whatever the stamps say, also across the wrap
        self.assertTrue(m.entry_older(4, 0, 5, 290))
        self.assertFalse(m.entry_older(5, 290, 4, 0))
        self.assertTrue(m.entry_older(30, 100, 2, 20))
        self.assertFalse(m.entry_older(2, 20, 30, 100))

        # epochs compare modulo 32, up to 15 apart
        self.assertTrue(m.entry_older(20, 0, 3, 0))
        self.assertFalse(m.entry_older(19, 0, 3, 0))
        self.assertTrue(m.entry_older(19, 0, 2, 0))

        # a request 300 stamps older than another of the next epoch, which
        # its stamp alone would get wrong
        self.assertFalse(m.stamp_older(0, 300))
        self.assertTrue(m.entry_older(0, 0, 1, 300))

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


class EpochCheckTest(unittest.TestCase):

    def test_a_head_outside_the_epoch_window_stops_the_model(self):
        for open_epoch, oldest in ((20, 5), (3, 20)):
            with self.subTest(open_epoch=open_epoch):
                partition = m.Block().partitions[0]
                partition.epoch = open_epoch
                partition.head[2] = m.Request(False, 7, 0, 2, 0, 0, 0, 0, stamp=3, epoch=oldest)
                partition.check_window(2)
                self.assertEqual(partition.block.stats.max_epoch_span, 15)
                partition.head[2].epoch = (oldest - 1) % m.EPOCH_MOD
                with self.assertRaises(AssertionError):
                    partition.check_window(2)

    def test_a_push_of_another_epoch_stops_the_model(self):
        for epoch, bad in ((1, False), (0, True), (2, True)):
            with self.subTest(epoch=epoch):
                partition = m.Block().partitions[0]
                partition.epoch = 1
                request = m.Request(False, 7, 0, 4, 0, 0, 0, 0, stamp=0, epoch=epoch)
                partition.queue[4].append(request)
                partition.push_notices.append((600, 4, request))
                if bad:
                    with self.assertRaises(AssertionError):
                        partition.edge(600, None, False)
                else:
                    partition.edge(600, None, False)
                    self.assertEqual(partition.occupancy[4], 1)
                    self.assertEqual(partition.mirror, 1)

    def test_an_open_request_out_of_stamp_reach_stops_the_model(self):
        # Bank 4 holds a closed head and a counted entry of the open epoch
        # behind it, 255 and then 256 stamps behind the mirror.
        for stamp, bad in ((45, False), (44, True)):
            with self.subTest(stamp=stamp):
                partition = m.Block().partitions[0]
                partition.epoch = 1
                partition.mirror = 300
                partition.head[4] = m.Request(False, 6, 0, 4, 0, 0, 0, 0, stamp=10, epoch=0)
                partition.queue[4].append(m.Request(False, 7, 0, 4, 0, 0, 0, 1, stamp=stamp, epoch=1))
                partition.occupancy[4] = 1
                if bad:
                    with self.assertRaises(AssertionError):
                        partition.hold_wanted()
                else:
                    partition.hold_wanted()
                    self.assertEqual(partition.block.stats.max_open_trail, 255)

    def expired(self):
        partition = m.Block().partitions[0]
        partition.hold_out = True
        partition.hold_count = m.HOLD_LIMIT - 1
        return partition

    def test_a_push_on_a_freeze_edge_stops_the_model(self):
        partition = self.expired()
        partition.edge(600, None, False)
        self.assertEqual(partition.epoch, 1)
        self.assertFalse(partition.hold_out)

        partition = self.expired()
        request = m.Request(False, 7, 0, 4, 0, 0, 0, 0, stamp=0, epoch=0)
        partition.queue[4].append(request)
        partition.push_notices.append((600, 4, request))
        with self.assertRaises(AssertionError):
            partition.edge(600, None, False)

    def test_the_freeze_waits_for_the_aliased_epoch_and_for_a_head(self):
        # In epoch 16 a freeze would leave a head of epoch 1 sixteen behind,
        # where it compares as younger, and entries in flight to a bank
        # without a head may hold any epoch.
        for case in ("alias", "unheaded"):
            with self.subTest(case=case):
                partition = self.expired()
                partition.epoch = 16
                if case == "alias":
                    partition.head[3] = m.Request(False, 7, 0, 3, 0, 0, 0, 0, stamp=0, epoch=1)
                else:
                    request = m.Request(False, 7, 0, 3, 0, 0, 0, 0, stamp=0, epoch=1)
                    partition.in_flight[3] = True
                    partition.refills = [(900, 3, request)]
                partition.edge(600, None, False)
                self.assertEqual(partition.epoch, 16)
                self.assertTrue(partition.hold_out)
                self.assertEqual(partition.hold_count, m.HOLD_LIMIT - 1)
                self.assertEqual(partition.block.stats.freeze_waits, [(0, 600, (case,))])
                partition.head[3] = None
                partition.in_flight[3] = False
                partition.refills = []
                partition.edge(601, None, False)
                self.assertEqual(partition.epoch, 17)
                self.assertFalse(partition.hold_out)

    def test_a_take_out_of_arrival_order_stops_the_model(self):
        block = m.Block()
        block.reset(0)
        self.assertTrue(block.offer(5, 1, m.request_packet(False, 1, 0, 0, 2, 0)))
        block.last_taken[2] = (9, 0)
        with self.assertRaises(AssertionError):
            block.step(6)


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
        self.assertEqual(block.stats.rank_errors, [])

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

    def test_a_request_for_another_channel_passes_a_held_one(self):
        # With act_budget 0, eleven reads from stream 1 fill closed bank 5 of
        # channel 1 and the twelfth (tag 111) waits. The reads to open bank 0
        # of channel 5 behind it on stream 1 are taken past it, and go in
        # arrival order with the reads that stream 0 sends to that bank.
        timing = dict(predict.WORKLOAD_TIMING, tREFI=6240)
        budget_off = m.config_packet("act_budget", 0)
        budget_on = m.config_packet("act_budget", 127)
        held = [m.request_packet(False, 100 + k, 77, 5, 1, k) for k in range(12)]
        passing = [m.request_packet(False, 150 + k, 55, 0, 5, k) for k in range(3)]
        stream_1 = held + passing + [m.request_packet(False, 112, 77, 5, 1, 12)]
        trace = [(600, 0, m.request_packet(False, 1, 55, 0, 5, 0)), (1000, 0, budget_off)]
        trace += [(1030 + k, 1, packet) for k, packet in enumerate(stream_1)]
        trace += [(1030 + 2 * k, 0, m.request_packet(False, 200 + k, 55, 0, 5, k)) for k in range(20)]
        trace += [(1100, 0, budget_on)]
        block = m.run_trace(trace, 2500, timing)

        accepted = {packet: (edge, stream) for edge, stream, packet in block.accepted}
        self.assertIn(budget_on, accepted)
        restored = accepted[budget_on][0]
        issued = {c.tag: c.edge for commands in block.commands for c in commands if c.op == "RD"}
        self.assertLess(accepted[held[-1]], accepted[passing[0]])
        self.assertLess(issued[150], restored)
        self.assertGreater(issued[111], restored)
        for tag in (150, 151, 152):
            self.assertLess(issued[tag], issued[111])

        # stream 0's reads arrive before, between and after stream 1's
        arrival = sorted((accepted[packet], (packet >> 52) & 0x3FF) for packet in accepted
                         if not packet >> 63 and (packet >> 8) & 0x7 == 5)
        order = [tag for _, tag in arrival]
        self.assertLess(order.index(200), order.index(150))
        self.assertLess(order.index(150), order.index(210))
        self.assertLess(order.index(210), order.index(151))
        self.assertLess(order.index(152), order.index(219))
        self.assertEqual([c.tag for c in block.commands[5] if c.op == "RD"], order)
        self.assertEqual(len([c for c in block.commands[1] if c.op == "RD"]), 13)
        self.assertEqual(m.check_dram(block, timing), [])


class HoldLimitTest(unittest.TestCase):

    def test_the_lane_steps_its_epoch_after_a_hold_that_reached_the_limit(self):
        block = m.Block()
        partition = block.partitions[0]
        n = 0
        for length, epoch in ((m.HOLD_LIMIT - 1, 0), (m.HOLD_LIMIT, 1), (3000, 2), (5, 2)):
            with self.subTest(length=length):
                for _ in range(length):
                    partition.hold_line = deque([True])
                    block.mapper(n)
                    n += 1
                self.assertEqual(block.lane_epoch[0], epoch - (length >= m.HOLD_LIMIT))
                partition.hold_line = deque([False])
                block.mapper(n)
                n += 1
                self.assertEqual(block.lane_epoch[0], epoch)

    def test_a_starved_row_miss_lets_the_budget_back_in(self):
        run = predict.starved_miss(300, 0, m.BANKS, m.HOLD_DELAY)
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertEqual(len(run["freezes"]), 1)
        self.assertEqual(run["freezes"][0] - run["held_from"], m.HOLD_LIMIT)
        self.assertEqual(len(run["restored"]), 2)
        self.assertEqual(run["unsent"], 0)
        self.assertEqual(len(run["misses"]), 1)
        self.assertEqual(run["hits"], 300)
        self.assertTrue(run["in_order"])
        self.assertEqual(stats.rank_errors, [])
        self.assertEqual(run["dram"], [])

    def test_followers_of_a_starved_miss_keep_their_place(self):
        # The followers land from the SRAM in the closed epoch, long after
        # their stamps left the window, and must rank above every head of the
        # next epoch.
        for hits in (600, 1000):
            with self.subTest(hits=hits):
                run = predict.starved_miss(hits, 2, m.BANKS, m.HOLD_DELAY)
                stats = run["block"].stats
                self.assertIsNone(run["problem"])
                self.assertEqual(len(run["freezes"]), 1)
                self.assertEqual(len(run["misses"]), 3)
                self.assertEqual(run["hits"], hits)
                self.assertTrue(run["in_order"])
                self.assertEqual(stats.rank_errors, [])
                self.assertEqual(run["dram"], [])

    def check_trailing_pair(self, run, freeze):
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertTrue(run["contested"])
        self.assertNotIn(None, run["issued"])
        self.assertEqual(run["issued"], sorted(run["issued"]))
        self.assertEqual(stats.rank_errors, [])
        self.assertEqual(len(run["freezes"]), int(freeze))
        self.assertEqual(run["hits"], 1000 if freeze else 400)
        self.assertTrue(run["in_order"])
        self.assertEqual(run["dram"], [])

    def test_a_request_behind_a_trailing_head_keeps_its_place(self):
        # Tag 1001 waits behind the trailing WR of bank 0 and is promoted
        # after it. Its stamp puts it ahead of the younger RD to bank 5,
        # which is ready for the same column slot.
        run = predict.trailing_pair(m.BANKS)
        self.check_trailing_pair(run, False)

    def test_a_request_behind_a_trailing_head_issues_before_other_banks(self):
        # A and A2 go to bank 0, B to bank 1. The budget returns before the
        # hold runs out, or after the freeze and 500 hits of the next epoch.
        for freeze in (False, True):
            with self.subTest(freeze=freeze):
                run = predict.trailing_pair(m.BANKS, 1, freeze)
                self.check_trailing_pair(run, freeze)
                if freeze:
                    self.assertEqual(run["freezes"][0] - run["held_from"], m.HOLD_LIMIT)
                    self.assertGreaterEqual(run["after_freeze"], 500)
                    self.assertLess(run["freezes"][0], run["restored"])

    def test_a_read_behind_a_closed_head_keeps_its_place(self):
        # Tag 1001 is pushed after the first freeze behind the starved miss of
        # bank 0, now closed, and 600 hits follow. Its bank is marked, and the
        # hold on behind_seq closes its epoch before its stamp leaves reach.
        run = predict.behind_closed(m.BANKS)
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertEqual(len(run["freezes"]), 2)
        self.assertEqual(run["follower_epoch"], 1)
        self.assertEqual(len(run["late_holds"]), 1)
        self.assertLess(run["freezes"][0], run["late_holds"][0])
        self.assertEqual(run["freezes"][1] - run["late_holds"][0], m.HOLD_LIMIT)
        self.assertIn(stats.max_behind_trail, range(m.SEQ_HOLD, m.SEQ_HOLD + 8))
        self.assertLessEqual(stats.max_open_trail, m.SEQ_HOLD + m.PICK_TO_WRITE + m.HOLD_DELAY)
        self.assertEqual([tag for tag, _ in run["misses"]], [1000, 1001])
        self.assertGreater(run["misses"][0][1], run["restored"])
        self.assertEqual(run["hits"], 900)
        self.assertTrue(run["in_order"])
        self.assertEqual(stats.rank_errors, [])
        self.assertEqual(run["dram"], [])

    def test_fifteen_closed_epochs_stop_the_channel_until_the_oldest_head_issues(self):
        run = predict.closed_epochs(m.BANKS)
        stats = run["block"].stats
        freezes = run["freezes"]
        self.assertIsNone(run["problem"])
        self.assertEqual(run["refreshes"], 0)
        self.assertEqual(len(freezes), 16)
        self.assertEqual(run["live_epochs"], list(range(16)))
        self.assertEqual(stats.max_epoch_span, 15)

        # no push from the start of the wait to the freeze, and pushes after it
        self.assertLess(freezes[-2], run["wait_from"])
        self.assertLess(run["wait_from"], run["restored"])
        self.assertLess(run["restored"], run["oldest_issued"])
        self.assertEqual(run["wait_until"], freezes[-1] - 1)
        self.assertLessEqual(run["oldest_issued"], freezes[-1])
        self.assertGreater(run["resumed"], freezes[-1])
        self.assertLess(run["resumed"], freezes[-1] + 10)

        self.assertEqual(run["issued"], run["requests"])
        self.assertTrue(run["in_order"])
        self.assertEqual(stats.rank_errors, [])
        self.assertEqual(run["dram"], [])

    def test_a_refill_into_a_leaving_head_keeps_the_order_total(self):
        run = predict.refill_on_leave()
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertEqual(run["hits"], 900)
        self.assertEqual(stats.rank_errors, [])
        self.assertEqual(run["dram"], [])

    def test_epochs_stay_inside_the_window(self):
        run = predict.epoch_window(m.BANKS, requests=3000, budget_off_cycles=12000)
        stats = run["block"].stats
        self.assertIsNone(run["problem"])
        self.assertGreaterEqual(len(run["freezes"]), 4)
        self.assertIn(run["widest"][0], range(len(run["freezes"]) - 1, m.EPOCH_SPAN))
        self.assertLess(stats.max_epoch_span, m.EPOCH_SPAN)
        self.assertEqual(run["issued"], run["sent"])
        self.assertTrue(run["in_order"])
        self.assertEqual(stats.rank_errors, [])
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
