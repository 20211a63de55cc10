#!/usr/bin/env python3
"""Window choice, scan and memory test tests"""

import asyncio
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dflhost import bench  # noqa: E402
from dflhost import registers as reg  # noqa: E402
from fake_board import FakeBoard, FakeExecutor  # noqa: E402

HOST = bytes.fromhex("020000000002")


def flags(count, passing):
    return [index in passing for index in range(count)]


def quiet(_text):
    pass


class WindowChoice(unittest.TestCase):
    def test_no_window(self):
        self.assertIsNone(bench.choose_window([False] * 128))

    def test_single_window_middle(self):
        window = bench.choose_window(flags(128, range(31, 59)), preferred=42)
        self.assertEqual((window.first, window.last, window.width, window.middle, window.at_edge),
                         (31, 58, 28, 44, False))

    def test_window_at_the_start_of_the_range(self):
        window = bench.choose_window(flags(128, range(0, 11)), preferred=42)
        self.assertEqual((window.first, window.last, window.middle, window.at_edge), (0, 10, 5, True))

    def test_window_at_the_end_of_the_range(self):
        window = bench.choose_window(flags(128, range(120, 128)), preferred=42)
        self.assertEqual((window.first, window.last, window.middle, window.at_edge), (120, 127, 123, True))

    def test_two_windows_wider_wins(self):
        window = bench.choose_window(flags(128, set(range(10, 20)) | set(range(70, 100))), preferred=42)
        self.assertEqual((window.first, window.last, window.middle), (70, 99, 84))

    def test_two_equal_windows_nearest_reset_value_wins(self):
        window = bench.choose_window(flags(128, set(range(0, 10)) | set(range(50, 60))), preferred=42)
        self.assertEqual((window.first, window.last), (50, 59))
        window = bench.choose_window(flags(128, set(range(20, 30)) | set(range(80, 90))), preferred=42)
        self.assertEqual((window.first, window.last), (20, 29))

    def test_equal_windows_equally_near_take_the_lower(self):
        window = bench.choose_window(flags(20, {4, 5, 6, 14, 15, 16}), preferred=10)
        self.assertEqual(window.first, 4)

    def test_circular_run_wraps(self):
        window = bench.choose_window(flags(32, {28, 29, 30, 31, 0, 1, 2, 3, 10}), circular=True, preferred=16)
        self.assertEqual((window.first, window.last, window.width, window.middle, window.at_edge),
                         (28, 3, 8, 31, False))

    def test_even_run_takes_the_middle_nearer_the_reset_value(self):
        window = bench.choose_window(flags(32, {28, 29, 30, 31, 0, 1, 2, 3}), circular=True, preferred=0)
        self.assertEqual(window.middle, 0)
        window = bench.choose_window(flags(128, range(40, 50)), preferred=0)
        self.assertEqual(window.middle, 44)
        window = bench.choose_window(flags(128, range(40, 50)), preferred=100)
        self.assertEqual(window.middle, 45)

    def test_linear_run_does_not_wrap(self):
        window = bench.choose_window(flags(32, {28, 29, 30, 31, 0, 1, 2}), preferred=0)
        self.assertEqual((window.first, window.last, window.width), (28, 31, 4))

    def test_whole_circle_takes_the_preferred(self):
        window = bench.choose_window([True] * 32, circular=True, preferred=7)
        self.assertEqual((window.width, window.middle), (32, 7))


class ReceiveScan(unittest.TestCase):
    def scan(self, board, **options):
        options.setdefault("log", quiet)
        return bench.drive(bench.rx_scan(HOST, **options), FakeExecutor(board))

    def test_window_away_from_the_reset_value(self):
        board = FakeBoard()
        result = self.scan(board)
        self.assertEqual((result.settings[result.window.first], result.settings[result.window.last]), (60, 90))
        self.assertEqual(result.chosen, 75)
        self.assertEqual(board.rx_delay, 75)
        self.assertFalse(result.results[42].passed)
        self.assertEqual(result.results[59].detail, "0 of 16 answered, 16 FCS errors")
        self.assertEqual(result.results[60].detail, "16 of 16 answered, 0 FCS errors")

    def test_fcs_errors_fail_a_setting(self):
        board = FakeBoard()
        board.rx_window = set(range(60, 91))
        original = board.send

        def send(frame):
            original(frame)
            if board.rx_delay == 70:
                board.fcs_errors += 1
        board.send = send
        result = self.scan(board)
        self.assertFalse(result.results[70].passed)
        self.assertEqual(result.chosen, 80)

    def test_link_down_fails_without_probes(self):
        board = FakeBoard()
        board.rx_link_down = set(range(60, 70))
        result = self.scan(board)
        self.assertEqual(result.results[65].detail, "link down")
        self.assertEqual(result.chosen, 80)

    def test_window_at_the_edge_is_flagged(self):
        board = FakeBoard()
        board.rx_window = set(range(0, 9))
        lines = []
        result = self.scan(board, log=lines.append)
        self.assertTrue(result.window.at_edge)
        self.assertEqual(result.chosen, 4)
        self.assertTrue(any("warning" in line for line in lines))

    def test_two_windows(self):
        board = FakeBoard()
        board.rx_window = set(range(5, 25)) | set(range(80, 110))
        result = self.scan(board)
        self.assertEqual(result.chosen, 94)

    def test_no_window_restores_the_setting(self):
        board = FakeBoard()
        board.rx_window = set()
        board.rx_delay = 50
        result = self.scan(board)
        self.assertIsNone(result.window)
        self.assertEqual(board.rx_delay, 50)

    def test_coarse_range(self):
        board = FakeBoard()
        result = self.scan(board, settings=range(0, 128, 8), frames=2)
        self.assertEqual([result.settings[result.window.first], result.settings[result.window.last]], [64, 88])
        self.assertEqual(result.chosen, 72)

    def test_late_answers_fail(self):
        board = FakeBoard()
        original = board.send

        def send(frame):
            original(frame)
            if board.rx_delay == 75 and board.frames_out:
                board.frames_out.clear()
        board.send = send
        result = self.scan(board)
        self.assertFalse(result.results[75].passed)


class SdramScan(unittest.TestCase):
    def scan(self, board, **options):
        options.setdefault("log", quiet)
        return bench.drive(bench.sdram_scan(**options), FakeExecutor(board))

    def test_window_on_edge_0(self):
        board = FakeBoard()
        result = self.scan(board)
        self.assertEqual(result.chosen, (7, 0))
        self.assertEqual((board.phase, board.edge, board.maintenance), (7, 0, 0))
        self.assertEqual(board.maintenance_writes[0], 1)
        self.assertEqual(board.maintenance_writes[-1], 0)

    def test_wider_window_on_edge_1_wins(self):
        board = FakeBoard()
        board.sdram_window = {0: {10, 11}, 1: {28, 29, 30, 31, 0, 1, 2}}
        result = self.scan(board)
        self.assertEqual(result.chosen, (31, 1))
        self.assertEqual(result.windows[0].width, 2)
        self.assertEqual(result.windows[1].width, 7)

    def test_equal_windows_take_edge_0(self):
        board = FakeBoard()
        board.sdram_window = {0: {20, 21, 22}, 1: {3, 4, 5}}
        self.assertEqual(self.scan(board).chosen, (21, 0))

    def test_no_window_restores_and_leaves_maintenance(self):
        board = FakeBoard()
        board.sdram_window = {0: set(), 1: set()}
        board.maintenance = 1
        board.write(reg.SDRAM_PHASE, 3 | 1 << 8)
        board.maintenance = 0
        result = self.scan(board)
        self.assertIsNone(result.window)
        self.assertEqual((board.phase, board.edge, board.maintenance), (3, 1, 0))

    def test_each_setting_waits_for_the_power_up(self):
        board = FakeBoard()
        result = self.scan(board, edges=(0,))
        # One phase write per setting and one for the choice, one entry and one leave
        self.assertEqual(board.phase_writes, 33)
        self.assertEqual(board.maintenance_writes, [1, 0])
        self.assertEqual(sum(r.passed for r in result.results), 8)

    def test_pause_before_each_power_up_wait(self):
        board = FakeBoard()
        start = board.time
        self.scan(board, edges=(0,), phases=range(4), restart_pause=0.5)
        # Entry, four settings and the leave
        self.assertGreaterEqual(board.time - start, 6 * 0.5)

    def test_restart_under_the_test_repeats_the_setting(self):
        board = FakeBoard()
        board.restart_in_test = {(6, 0)}
        lines = []
        result = self.scan(board, edges=(0,), log=lines.append)
        self.assertTrue(result.results[6].passed)
        self.assertEqual(board.phase_writes, 34)
        self.assertTrue(any("restarted during the test" in line for line in lines))

    def test_refused_phase_write_leaves_maintenance(self):
        board = FakeBoard()
        original = board.write

        def write(address, value):
            if address == reg.SDRAM_PHASE and value & 0x1F == 5:
                return 1
            return original(address, value)
        board.write = write
        with self.assertRaises(reg.RegisterError):
            self.scan(board)
        self.assertEqual(board.maintenance, 0)


class Patterns(unittest.TestCase):
    def test_data_line_codes_are_distinct(self):
        words = [word for _, word in bench.data_line_words()]
        codes = [tuple(word >> line & 1 for word in words) for line in range(64)]
        self.assertEqual(len(set(codes)), 64)
        self.assertTrue(all(0 in code and 1 in code for code in codes))

    def test_address_words_cover_lines_and_banks(self):
        words = bench.address_line_words()
        addresses = [address for address, _ in words]
        self.assertEqual(len(set(value for _, value in words)), len(words))
        for bit in range(24):
            self.assertIn(1 << bit, addresses)
        banks = {address >> 9 & 3 ^ address >> 22 & 3 for address in addresses}
        self.assertEqual(banks, {0, 1, 2, 3})

    def test_bank_words_reach_every_bank(self):
        addresses = [address for address, _ in bench.bank_words()]
        self.assertEqual({address >> 9 & 3 ^ address >> 22 & 3 for address in addresses}, {0, 1, 2, 3})
        self.assertEqual({address >> 11 for address in addresses}, {0, 8191})

    def test_memtest_passes_on_a_good_memory(self):
        board = FakeBoard()
        board.phase = 6
        result = bench.drive(bench.memtest(words=64, log=quiet), FakeExecutor(board))
        self.assertTrue(result.passed)
        self.assertEqual(result.words, 128 + 50 + 16 + 128)
        self.assertEqual(board.maintenance, 0)

    def test_memtest_names_a_stuck_line(self):
        board = FakeBoard()
        board.phase = 6
        board.stuck_line = 37
        result = bench.drive(bench.memtest(words=64, log=quiet), FakeExecutor(board))
        self.assertFalse(result.passed)
        self.assertEqual((result.lines, result.chips), ([37], [2]))

    def test_memtest_finds_an_address_line(self):
        board = FakeBoard()
        board.phase = 6
        board.alias_bit = 17
        result = bench.drive(bench.memtest(words=64, log=quiet), FakeExecutor(board))
        self.assertFalse(result.passed)
        self.assertIn(0, [address for address, _, _ in result.mismatches])

    def test_short_test_finds_an_address_line(self):
        board = FakeBoard()
        board.phase = 6
        board.alias_bit = 12
        result = bench.drive(bench.run_groups(bench.short_groups(), 0.01), FakeExecutor(board))
        self.assertFalse(result.passed)


class AsyncDrive(unittest.TestCase):
    def test_coroutine_executor_runs_the_same_scan(self):
        board = FakeBoard()
        executor = FakeExecutor(board)

        async def execute(operation):
            await asyncio.sleep(0)
            return executor(operation)

        result = asyncio.run(bench.drive_async(bench.sdram_scan(edges=(0,), log=quiet), execute))
        self.assertEqual(result.chosen, (7, 0))

    def test_register_error_reaches_the_scan(self):
        board = FakeBoard()
        board.maintenance = 0
        operations = bench.set_sdram_phase(3, 0, 0.1)
        with self.assertRaises(reg.RegisterError):
            bench.drive(operations, FakeExecutor(board))


if __name__ == "__main__":
    unittest.main(verbosity=2)
