#!/usr/bin/env python3
"""Trace offload and label tests"""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dflhost import bridge as br  # noqa: E402
from dflhost import trace  # noqa: E402
from fake_board import FakeBoard, FakeChannel, FakeDevice  # noqa: E402

R = trace.RING
ARMED, TRIGGERED, DONE, WRAPPED = 1, 2, 4, 32


def state(control, pre, post, issued, trigger, written=None, start=0):
    return trace.CaptureState(control, pre, post, issued % R, trigger % R, start % R,
                              (issued if written is None else written) % R)


def record(position, source=2, code=5):
    """A record word that names its own ring position"""
    return (position + 1000) << 24 | source << 20 | code << 16 | position & 0xFFFF


class Plans(unittest.TestCase):
    def test_wrapped_capture_above_the_ring(self):
        # PRE_COUNT 6,000,000 and POST_COUNT 4,000,000: the ring keeps 4,388,607 pre-trigger records
        issued = 5_000_123
        trigger = issued - 1 - 4_000_000
        capture = state(ARMED | TRIGGERED | DONE | WRAPPED, 6_000_000, 4_000_000, issued, trigger,
                        start=trigger - 6_000_000)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.held, R)
        self.assertEqual(plan.trigger, 4_000_000)
        self.assertEqual(plan.counts(), {"pre-trigger": 4_388_607, "trigger": 1, "post-trigger": 4_000_000})
        self.assertEqual(plan.first_position, issued % R)
        self.assertEqual(plan.label(plan.oldest), "pre-trigger")
        self.assertEqual(plan.position(plan.trigger), trigger % R)
        self.assertEqual(plan.label(plan.trigger + 1), "pre-trigger")
        self.assertEqual(plan.label(plan.trigger - 1), "post-trigger")
        self.assertTrue(any("1611393 are overwritten" in note for note in plan.notes))

        # The trace unit's START_INDEX lies among the post-trigger records
        start_distance = (plan.end - 1 - capture.start_index) % R
        self.assertEqual(plan.label(start_distance), "post-trigger")

    def test_pre_trigger_never_older_than_held(self):
        for post in (0, 1, 100, R - 2, R - 1):
            issued = 77
            capture = state(ARMED | TRIGGERED | DONE | WRAPPED, R - 1, post, issued, issued - 1 - post)
            plan = trace.plan_offload(capture)
            self.assertEqual(plan.count, R)
            counts = plan.counts()
            self.assertEqual(counts["pre-trigger"] + counts["trigger"] + counts["post-trigger"], R)
            self.assertEqual(counts["post-trigger"], post)
            self.assertEqual(counts["pre-trigger"], R - 1 - post)

    def test_capture_that_has_not_wrapped(self):
        capture = state(ARMED | TRIGGERED | DONE, 100, 50, 81, 30, start=0)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.counts(), {"pre-trigger": 30, "trigger": 1, "post-trigger": 50})
        self.assertEqual(plan.first_position, 0)
        self.assertEqual(plan.notes, [])

    def test_start_index_disagreement_is_reported(self):
        capture = state(ARMED | TRIGGERED | DONE, 10, 5, 200, 194, start=100)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.first_position, 184)
        self.assertTrue(any("START_INDEX reads 100" in note for note in plan.notes))

    def test_exactly_one_ring(self):
        capture = state(ARMED | TRIGGERED | DONE, R, 10, R, R - 11)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.held, R)
        self.assertEqual(plan.counts()["pre-trigger"], R - 11)
        self.assertFalse(plan.readable)

    def test_armed_writer_behind_the_lap(self):
        capture = state(ARMED | TRIGGERED | WRAPPED, 10, 5000, 3, 1, written=R - 4)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.count, 0)
        self.assertEqual(plan.counts(), {})

    def test_stopped_without_trigger(self):
        capture = state(0, 10, 10, 500, 0)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.counts(), {"untriggered": 500})
        self.assertEqual(plan.label(3), "untriggered")

    def test_armed_capture_offloads_the_current_lap_only(self):
        capture = state(ARMED | TRIGGERED | WRAPPED, 1000, 5000, 3000, 2000, written=2500)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.held, 2500)
        self.assertEqual(plan.trigger, 499)
        self.assertEqual(plan.counts(), {"pre-trigger": 1000, "trigger": 1, "post-trigger": 499})
        self.assertTrue(any("still armed" in note for note in plan.notes))

    def test_trigger_issued_but_not_written(self):
        capture = state(ARMED | TRIGGERED, 100, 5000, 3000, 2990, written=2980)
        plan = trace.plan_offload(capture)
        self.assertEqual(plan.trigger, -11)
        self.assertEqual(plan.counts(), {"pre-trigger": 90, "trigger": 0, "post-trigger": 0})
        self.assertEqual(plan.first_position, 2890)


class Offload(unittest.TestCase):
    def offload(self, board, capture, chunk=4):
        bridge = br.Bridge(FakeChannel(FakeDevice(board)))
        plan = trace.plan_offload(capture)
        return plan, list(trace.records(bridge, plan, chunk))

    def test_wrapped_capture_across_the_ring_end(self):
        # The newest record sits at position 5, so the oldest wrap round from the top of the ring
        issued = 6
        trigger = (issued - 1 - 7) % R
        capture = state(ARMED | TRIGGERED | DONE | WRAPPED, 9, 7, issued, trigger)
        board = FakeBoard()
        board.ring = {position % R: record(position % R) for position in range(-20, 6)}
        plan, rows = self.offload(board, capture)
        self.assertEqual(len(rows), 17)
        positions = [plan.position(distance) for distance, _ in rows]
        self.assertEqual(positions, [(issued - 17 + i) % R for i in range(17)])
        self.assertEqual([word for _, word in rows], [record(p) for p in positions])
        labels = [plan.label(distance) for distance, _ in rows]
        self.assertEqual(labels, ["pre-trigger"] * 9 + ["trigger"] + ["post-trigger"] * 7)
        line = trace.format_record(plan, rows[9][0], rows[9][1])
        self.assertTrue(line.startswith(f"trigger 0 {trigger} t {trigger + 1000} source 2 code 5"))

    def test_zero_word_is_missing(self):
        capture = state(ARMED | TRIGGERED | DONE, 4, 4, 20, 15)
        board = FakeBoard()
        board.ring = {position: record(position) for position in range(20) if position != 13}
        plan, rows = self.offload(board, capture)
        lines = [trace.format_record(plan, distance, word) for distance, word in rows]
        self.assertEqual(len(lines), 9)
        self.assertEqual(sum(line.startswith("missing") for line in lines), 1)
        self.assertTrue(lines[2].startswith("missing -2 13 "))


if __name__ == "__main__":
    unittest.main(verbosity=2)
