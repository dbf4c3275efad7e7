#!/usr/bin/env python3
"""Worked examples of the reference model: python3 model/test_model.py"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from accounting import AccountingError, MergeAccounting, RunRecord, stall_bound  # noqa: E402
from demands import DemandPath  # noqa: E402
from fields import demand_jobs, job_fields, node_address, reservation_bit  # noqa: E402
from prefetch import InflightFilter, PatternEntry, PrefetchModel, train  # noqa: E402
from registers import (ERROR_RESPONSE, READ_REQUEST, RESPONSE, STATUS_PROTOCOL_ERROR,  # noqa: E402
                       STATUS_RESERVATION_OVERRIDE, WRITE_REQUEST, RegisterFile, base_writes)
from reservations import LIMIT, ReservationLimit  # noqa: E402
from results import PROTOCOL_ERROR, RETIRE, Scoreboard  # noqa: E402

BASES = [0x1000_0000, 0x2000_0000, 0x3000_0000, 0x4000_0000]


class AddressTest(unittest.TestCase):
    def test_nodes_of_one_read(self):
        line = (0o1234567 << 6) | 5
        jobs = [job_fields(word) for word in demand_jobs(line, BASES)]
        self.assertEqual(jobs[0]["node"], 0x1000_0000 + 0o1234567)
        self.assertEqual(jobs[1]["node"], 0x2000_0000 + 0o123456)
        self.assertEqual(jobs[2]["node"], 0x3000_0000 + 0o12345)
        self.assertEqual(jobs[3]["node"], 0x4000_0000 + 0o1234)
        self.assertEqual([job["slot"] for job in jobs], [7, 6, 5, 4])
        self.assertEqual([job["level"] for job in jobs], [0, 1, 2, 3])
        self.assertEqual(jobs[0]["bank_group"], 7)
        self.assertEqual(jobs[0]["bank"], 2)

    def test_addition_wraps(self):
        bases = [(1 << 46) - 1, 0, 0, 0]
        self.assertEqual(node_address(0, 2, bases), 1)

    def test_reservation_bit(self):
        node = (2 << 3) | 5
        self.assertEqual(reservation_bit(node), 5 * 4 + 2)


class TrainingTest(unittest.TestCase):
    def test_stride_needs_two_equal_deltas(self):
        entry = PatternEntry(region=3, last=0)
        entry, prediction = train(entry, 2)
        self.assertIsNone(prediction)
        entry, prediction = train(entry, 4)
        self.assertEqual(prediction, ((3 << 6) + 6, 1))
        entry, prediction = train(entry, 4)
        self.assertIsNone(prediction)
        self.assertEqual(entry.confidence, 1)

    def test_alternating_deltas(self):
        entry = PatternEntry(region=0, last=0)
        for offset in (1, 4):
            entry, prediction = train(entry, offset)
        entry, prediction = train(entry, 5)
        self.assertEqual(prediction, (8, 1))

    def test_no_prediction_outside_the_region(self):
        entry = PatternEntry(region=0, last=58, delta1=3, delta2=3, confidence=2)
        entry, prediction = train(entry, 61)
        self.assertIsNone(prediction)
        self.assertEqual(entry.confidence, 3)

    def test_sequential_stream(self):
        model = PrefetchModel(ctr_base=0x100)
        for time, line in enumerate(range(64 * 6)):
            model.demand(line >> 6, time)
        self.assertEqual([candidate.page for candidate in model.issued], [3, 4, 5, 6])
        self.assertEqual(model.hits, 3 * 64)


class FilterTest(unittest.TestCase):
    def test_live_entry_drops_and_expired_entry_does_not(self):
        inflight = InflightFilter(lifetime=2)
        self.assertTrue(inflight.offer(7, 0))
        self.assertFalse(inflight.offer(7, 20))
        self.assertTrue(inflight.offer(7, 100))
        self.assertEqual(inflight.drops, 1)
        self.assertEqual(inflight.reissues, 1)


class RegisterTest(unittest.TestCase):
    def test_bases_only_while_disabled(self):
        registers = RegisterFile()
        self.assertEqual(registers.write(0x02, 0x1234), RESPONSE)
        self.assertEqual(registers.write(0x00, 1), RESPONSE)
        self.assertEqual(registers.write(0x03, 0x1), ERROR_RESPONSE)
        self.assertEqual(registers.bases()[0], 0x1234)

    def test_sticky_error_and_clear(self):
        registers = RegisterFile()
        registers.protocol_error(1, 0x0042)
        registers.protocol_error(2, 0x0081)
        self.assertEqual(registers.read(0x14), (RESPONSE, (1 << 16) | 0x42))
        self.assertEqual(registers.read(0x13), (RESPONSE, 2))
        registers.write(0x01, 0x8)
        self.assertEqual(registers.read(0x01)[1] & 0x8, 0)

    def test_reservation_override_and_its_clear(self):
        registers = RegisterFile()
        registers.reservation_override()
        registers.protocol_error(0, 0x0041)
        self.assertEqual(registers.read(0x01)[1], STATUS_RESERVATION_OVERRIDE | STATUS_PROTOCOL_ERROR)
        registers.write(0x01, STATUS_PROTOCOL_ERROR)
        self.assertEqual(registers.read(0x01)[1], STATUS_RESERVATION_OVERRIDE)
        # an override at the edge of the clearing write keeps the bit
        registers.write(0x01, 0xFFFFFFFF)
        registers.reservation_override()
        self.assertEqual(registers.read(0x01)[1], STATUS_RESERVATION_OVERRIDE)
        registers.write(0x01, STATUS_RESERVATION_OVERRIDE)
        self.assertEqual(registers.read(0x01)[1], 0)
        registers.reservation_override()
        registers.reset()
        self.assertEqual(registers.read(0x01)[1], 0)

    def test_base_writes(self):
        registers = RegisterFile()
        bases = [0x2AB_CDEF_0123, 1, 0x3FFF_FFFF_FFFF, 0]
        self.assertEqual([registers.write(address, data) for address, data in base_writes(bases)], [RESPONSE] * 8)
        self.assertEqual(registers.bases(), bases)

    def test_unmapped_and_read_only(self):
        registers = RegisterFile()
        self.assertEqual(registers.read(0x0B)[0], ERROR_RESPONSE)
        self.assertEqual(registers.write(0x16, 1), ERROR_RESPONSE)
        self.assertEqual(registers.read(0x0A), (RESPONSE, 0x40))


class BaseRewriteTest(unittest.TestCase):
    LINE = (0o1234567 << 6) | 5

    def test_held_demand_keeps_the_bases_of_its_acceptance(self):
        registers = RegisterFile()
        for address, data in base_writes(BASES):
            registers.write(address, data)
        registers.write(0x00, 3)
        path = DemandPath(registers)
        held = path.accept(self.LINE)
        self.assertEqual(registers.write(0x02, 0), ERROR_RESPONSE)
        registers.write(0x00, 0)
        with self.assertRaises(ValueError):
            path.accept(self.LINE)
        rewritten = [base + 0x100_0000 for base in BASES]
        self.assertEqual([registers.write(address, data) for address, data in base_writes(rewritten)], [RESPONSE] * 8)
        registers.write(0x00, 3)
        later = path.accept(self.LINE)
        self.assertEqual(path.jobs, [held, later])
        self.assertEqual([job_fields(word)["node"] for word in held],
                         [0x1000_0000 + 0o1234567, 0x2000_0000 + 0o123456, 0x3000_0000 + 0o12345, 0x4000_0000 + 0o1234])
        self.assertEqual([job_fields(word)["node"] for word in later],
                         [0x1100_0000 + 0o1234567, 0x2100_0000 + 0o123456, 0x3100_0000 + 0o12345, 0x4100_0000 + 0o1234])


class ReservationLimitTest(unittest.TestCase):
    BIT = 1 << 9

    def outcome(self, ready_edges, held_edges, last):
        """Honoured and cleared edges of one bit, for edges 0 to last."""
        limit = ReservationLimit()
        honoured = []
        cleared = []
        events = []
        for edge in range(last + 1):
            pins = self.BIT if edge in held_edges else 0
            vector, event = limit.edge(edge in ready_edges, pins)
            if pins and vector:
                honoured.append(edge)
            if pins and not vector:
                cleared.append(edge)
            if event:
                events.append(edge)
        return honoured, cleared, events

    def test_hold_ending_at_the_ready_edge(self):
        honoured, cleared, events = self.outcome({0, 17}, set(range(1, 18)), 17)
        self.assertEqual(honoured, list(range(1, 18)))
        self.assertEqual(cleared, [])
        self.assertEqual(events, [])

    def test_hold_past_the_limit(self):
        honoured, cleared, events = self.outcome({0}, set(range(1, 21)), 20)
        self.assertEqual(honoured, list(range(1, 17)))
        self.assertEqual(cleared, [17, 18, 19, 20])
        self.assertEqual(events, [17, 18, 19, 20])

    def test_samples_need_not_be_consecutive(self):
        held = set(range(1, 9)) | set(range(21, 31))
        honoured, cleared, events = self.outcome({0}, held, 40)
        self.assertEqual(honoured, list(range(1, 9)) + list(range(21, 29)))
        self.assertEqual(cleared, [29, 30])
        held = set(range(1, 9)) | set(range(21, 29))
        self.assertEqual(self.outcome({0}, held, 40)[2], [])

    def test_ready_edge_clears_every_count(self):
        held = set(range(1, 33))
        honoured, cleared, events = self.outcome({0, 10}, held, 32)
        self.assertEqual(cleared, [27, 28, 29, 30, 31, 32])

    def test_bits_count_alone(self):
        limit = ReservationLimit()
        for _ in range(LIMIT):
            limit.edge(False, 0b01)
        self.assertEqual(limit.edge(False, 0b11), (0b10, True))

    def test_core_reset_clears_the_counts(self):
        limit = ReservationLimit()
        for _ in range(LIMIT):
            limit.edge(False, self.BIT)
        limit.reset()
        results = limit.run([(False, self.BIT)] * (LIMIT + 1))
        self.assertEqual([event for _, event in results], [False] * LIMIT + [True])

    def test_stall_cycles_end_at_the_limit(self):
        # a head of bank 9 waits from edge 0; dmd_ready is low throughout and bank 9 is held for 40 edges
        limit = ReservationLimit()
        reservations = [(k, limit.edge(False, self.BIT)[0]) for k in range(40)]
        waiting = RunRecord(reservation_bit=9, first_accept=0, first_check=17, last_check=17)
        runs = [[waiting]] + [[] for _ in range(7)]
        self.assertEqual(stall_bound(runs, reservations), LIMIT)


class ResponseTest(unittest.TestCase):
    def test_write_and_error_responses_carry_zero(self):
        registers = RegisterFile()
        self.assertEqual(registers.access(WRITE_REQUEST, 0x0A, 0x33), (RESPONSE, 0))
        self.assertEqual(registers.access(READ_REQUEST, 0x0A), (RESPONSE, 0x33))
        self.assertEqual(registers.access(WRITE_REQUEST, 0x14, 0x5), (ERROR_RESPONSE, 0))
        self.assertEqual(registers.access(READ_REQUEST, 0x0C), (ERROR_RESPONSE, 0))


class ResultTest(unittest.TestCase):
    def test_protocol_error_with_a_status_is_no_integrity_fail(self):
        registers = RegisterFile()
        scoreboard = Scoreboard(registers)
        self.assertEqual(scoreboard.cycle([(1, 0xA5_03)]), [PROTOCOL_ERROR])
        self.assertEqual(registers.read(0x13)[1], 1)
        self.assertEqual(registers.read(0x15)[1], 0)

    def test_several_ports_in_one_cycle(self):
        registers = RegisterFile()
        scoreboard = Scoreboard(registers)
        for port in range(4):
            scoreboard.present(port, (port << 6) | 9)
        kinds = scoreboard.cycle([(3, 0x0809), (0, 0x0009), (2, 0x0501), (1, 0x024A)])
        self.assertEqual(kinds, [PROTOCOL_ERROR, RETIRE, PROTOCOL_ERROR, PROTOCOL_ERROR])
        self.assertEqual(registers.read(0x13)[1], 3)
        self.assertEqual(registers.read(0x14)[1], (1 << 16) | 0x024A)
        kinds = scoreboard.cycle([(2, 0x0C89), (3, 0x01C9)])
        self.assertEqual(kinds, [RETIRE, RETIRE])
        self.assertEqual(registers.read(0x15)[1], 2)
        self.assertEqual(registers.read(0x16)[1], (3 << 16) | 0x01C9)


class ResetTest(unittest.TestCase):
    def test_no_training_across_a_core_reset(self):
        model = PrefetchModel(ctr_base=0)
        model.demand((5 << 6) + 20, 0)
        model = PrefetchModel(ctr_base=0)
        model.demand((5 << 6) + 22, 400)
        model.demand((5 << 6) + 24, 440)
        self.assertEqual(model.issued, [])


class StallTest(unittest.TestCase):
    def test_only_waiting_jobs_of_reserved_banks_count(self):
        # queue 0: a job for bank 1 waits from edge 10 and is presented at edge 20
        waiting = RunRecord(reservation_bit=1, first_accept=10, first_check=20, last_check=20)
        runs = [[waiting]] + [[] for _ in range(7)]
        reservations = [(k, 1 << 1) for k in range(5, 25)] + [(k, 1 << 2) for k in range(25, 30)]
        # cycles 10 to 18 may count: the job is granted in cycle 19 at the latest
        self.assertEqual(stall_bound(runs, reservations), 9)

    def test_head_lies_within_the_slice_entries(self):
        # six unstarted runs, the last of them for the reserved bank, so it can't be the head yet
        queue = [RunRecord(reservation_bit=0, first_accept=0, first_check=50 + n, last_check=50 + n) for n in range(5)]
        queue.append(RunRecord(reservation_bit=3, first_accept=0, first_check=60, last_check=60))
        runs = [queue] + [[] for _ in range(7)]
        self.assertEqual(stall_bound(runs, [(10, 1 << 3)]), 0)
        self.assertEqual(stall_bound(runs, [(10, 1 << 0)]), 1)


class AccountingTest(unittest.TestCase):
    @staticmethod
    def job(node, level=0):
        return node | (level << 46) | ((node & 7) << 51) | (((node >> 3) & 3) << 54)

    def test_merge_into_a_waiting_job(self):
        accounting = MergeAccounting()
        for accepted in (10, 11, 12):
            accounting.add_job(self.job(8), accepted)
        accounting.add_check(self.job(8), 16)
        accounting.finish()
        self.assertEqual(accounting.merges(), 2)

    def test_no_merge_into_a_presented_job(self):
        accounting = MergeAccounting()
        accounting.add_job(self.job(8), 10)
        accounting.add_check(self.job(8), 16)
        accounting.add_job(self.job(8), 20)
        with self.assertRaises(AccountingError):
            accounting.finish()

    def test_queue_order(self):
        accounting = MergeAccounting()
        accounting.add_job(self.job(8, 0), 10)
        accounting.add_job(self.job(16, 1), 10)
        with self.assertRaises(AccountingError):
            accounting.add_check(self.job(16, 1), 15)

    def test_unknown_job(self):
        accounting = MergeAccounting()
        accounting.add_job(self.job(8), 10)
        with self.assertRaises(AccountingError):
            accounting.add_check(self.job(24), 15)


if __name__ == "__main__":
    unittest.main()
