# Reference model checks

import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import salal_model as sm  # noqa: E402


class FakeRound:
    def __init__(self, number):
        self.number = number


def brute_force_cost(members, boundary, weight):
    """Least saturated cost of a perfect matching of members, each with a partner or its boundary."""
    best = None
    members = list(members)

    def walk(rest, total):
        nonlocal best
        if not rest:
            best = total if best is None else min(best, total)
            return
        first, others = rest[0], rest[1:]
        walk(others, total + boundary(first))
        for index, second in enumerate(others):
            walk(others[:index] + others[index + 1:], total + weight(first, second))

    walk(members, 0)
    return min(sm.COST_MAX, best)


def matcher_mismatches(matcher_class, seed, cases=300, slots=4):
    """Drive random arrivals and agings and list every disagreement with exhaustive matching."""
    generator = random.Random(seed)
    problems = []
    for case in range(cases):
        scale = generator.choice([5, 50, 400, 700])
        pair = [generator.randrange(scale) for _ in range(256)]
        boundary = [generator.randrange(scale) for _ in range(sm.DETECTORS)]
        matcher = matcher_class(slots, pair, boundary)
        number = 0
        for _ in range(12):
            if matcher.open_defects() and (matcher.full() or generator.random() < 0.3):
                oldest = min(matcher.open_defects(), key=lambda o: o.step)
                matcher.age(oldest)
                continue
            number += generator.randrange(3)
            defect = sm.Defect(detector=generator.randrange(sm.DETECTORS), round=FakeRound(number))
            matcher.arrive(defect)

            members = sorted(matcher.open_defects(), key=lambda o: o.step)
            subset = sum(1 << o.slot for o in members)

            def weight(first, second):
                older, newer = sorted((first, second), key=lambda o: o.step)
                return sm.Matcher.pair_weight(matcher, newer, older)

            expected = brute_force_cost(members, lambda o: sm.Matcher.boundary_weight(matcher, o), weight)
            if matcher.cost[subset] != expected:
                problems.append((case, "cost", matcher.cost[subset], expected))
    return problems


def tie_mismatches(matcher_class):
    """Hand-worked cases whose decision rests only on the tie rule or on saturation."""
    problems = []

    def run(boundary_costs, pair_cost, detectors):
        pair = [pair_cost] * 256
        boundary = [0] * sm.DETECTORS
        for detector, cost in zip(detectors, boundary_costs):
            boundary[detector] = cost
        matcher = matcher_class(5, pair, boundary)
        defects = [sm.Defect(detector=d, round=FakeRound(0)) for d in detectors]
        for defect in defects:
            matcher.arrive(defect)
        return matcher, defects

    # Boundary against pair at equal cost: both go to the boundary
    matcher, defects = run([30, 30], 60, [10, 40])
    if matcher.age(defects[0]) is not None:
        problems.append("pair chosen over an equal boundary")

    # Two slot partners at equal cost: the lower slot wins
    matcher, defects = run([500, 500, 600], 100, [10, 40, 80])
    if defects[2].pointers[0b111] != 1:
        problems.append("slot tie not resolved to slot 0: pointer %d" % defects[2].pointers[0b111])

    # Candidates above 1023 saturate and then tie, so the boundary wins
    matcher, defects = run([900, 900], 1023, [10, 40])
    if defects[1].pointers[0b11] != 0 or matcher.cost[0b11] != sm.COST_MAX:
        problems.append("saturated tie not resolved to the boundary")
    return problems


class BrokenTie(sm.Matcher):
    def better(self, candidate, best):
        return candidate <= best


class NoSaturation(sm.Matcher):
    def add(self, first, second):
        return first + second


class WrappingAdd(sm.Matcher):
    def add(self, first, second):
        return (first + second) & sm.COST_MASK


class MatcherTest(unittest.TestCase):
    def test_optimum_equals_exhaustive_matching(self):
        for slots in (3, 4, 5):
            print("exhaustive matching, %d slots" % slots)
            self.assertEqual(matcher_mismatches(sm.Matcher, seed=slots, slots=slots), [])

    def test_tie_rule_and_saturation(self):
        self.assertEqual(tie_mismatches(sm.Matcher), [])

    def test_broken_copies_are_caught(self):
        print("broken tie rule, dropped saturation and a wrapping add must fail")
        self.assertNotEqual(tie_mismatches(BrokenTie), [])
        self.assertNotEqual(tie_mismatches(NoSaturation), [])
        self.assertNotEqual(matcher_mismatches(NoSaturation, seed=7), [])
        self.assertNotEqual(matcher_mismatches(WrappingAdd, seed=7), [])

    def test_trace_reads_each_open_defect_once(self):
        pair = [1000] * 256
        boundary = [10] * sm.DETECTORS
        matcher = sm.Matcher(5, pair, boundary)
        defects = [sm.Defect(detector=d, round=FakeRound(0)) for d in (3, 20, 50, 70, 100)]
        for defect in defects:
            matcher.arrive(defect)
        self.assertIsNone(matcher.age(defects[0]))
        self.assertEqual(matcher.log_reads, 5)


class EngineTest(unittest.TestCase):
    def setUp(self):
        self.model = sm.SalalModel([100] * 256, [200] * 256)

    def records_of(self, planes):
        self.model.reset()
        syndrome = 0
        for number, plane in enumerate(planes):
            syndrome ^= plane
            self.model.beat(syndrome, number)
        self.model.flush()
        return [sm.decode_record(word) for _, word in self.model.records]

    def test_lattice(self):
        self.assertEqual(sm.next_row_links(0), (7, 8))
        self.assertEqual(sm.next_row_links(6), (13, None))
        self.assertEqual(sm.next_row_links(7), (None, 14))
        self.assertEqual(sorted(sm.NEIGHBOURS[8]), [0, 1, 14, 15])
        self.assertEqual(sm.separation(0, 111), 15)

    def test_spatial_pairs(self):
        records = self.records_of([1 << 0 | 1 << 8, 0, 1 << 7 | 1 << 14])
        self.assertEqual([(r["kind"], r["detector"], r["partner"], r["round"]) for r in records],
                         [(2, 0, 8, 0), (2, 7, 14, 2)])
        records = self.records_of([1 << 0 | 1 << 7])
        self.assertEqual([(r["kind"], r["detector"], r["partner"]) for r in records], [(1, 0, 7)])

    def test_temporal_pair_and_cluster(self):
        records = self.records_of([1 << 30, 1 << 30, 1 << 50 | 1 << 57 | 1 << 64])
        kinds = [(r["kind"], r["detector"], r["round"]) for r in records]
        self.assertIn((3, 30, 1), kinds)
        self.assertFalse([k for k in kinds if k[0] in (1, 2, 3) and k[1] in (50, 57, 64)])

    def test_reference_beat(self):
        self.model.beat(0x1234 << 40, 7, first_reference=True)
        self.model.beat(0x1234 << 40, 8, first_reference=True)
        self.model.flush()
        self.assertEqual(self.model.records, [])
        self.assertEqual(self.model.rounds_accepted, 1)
        self.assertFalse(self.model.round_gap)


class RegisterPortTest(unittest.TestCase):
    def setUp(self):
        self.pair = [0x1000 + index for index in range(256)]
        self.boundary = [0x2000 + index for index in range(256)]

    def port(self):
        return sm.RegisterPort(self.pair, self.boundary)

    def test_write_lands_once_at_its_entry(self):
        for taken in (False, True):
            for reached in (False, True):
                port = self.port()
                port.carry_out(True, port.TBL_ADDR, 0x100 | 50)
                reply = port.across_reset(True, port.TBL_DATA, 0xABCD, taken=taken, reached_sram=reached)
                changed = [index for index in range(256) if port.tables[1][index] != self.boundary[index]]
                self.assertEqual(port.tables[0], self.pair, "no write lands in the pair-cost table")
                self.assertEqual(changed, [50] if taken and reached else [])
                self.assertEqual(reply, 0 if taken else self.pair[0])
                self.assertEqual(port.tbl_addr, 0 if taken else 1)

    def test_unselected_table_write_stores_nothing(self):
        port = self.port()
        replies = [port.carry_out(True, port.TBL_DATA, 0x5555) for _ in range(3)]
        self.assertEqual(replies, self.pair[:3])
        self.assertEqual(port.tables[0], self.pair)
        self.assertEqual(port.tbl_addr, 3)
        port.carry_out(True, port.TBL_ADDR, 3)
        self.assertEqual(port.carry_out(True, port.TBL_DATA, 0x5555), 0)
        self.assertEqual(port.tables[0][3], 0x5555)

    def test_register_write_across_reset(self):
        port = self.port()
        self.assertEqual(port.across_reset(True, port.TBL_ADDR, 0x1A5, taken=True), 0)
        self.assertEqual(port.tbl_addr, 0)
        self.assertFalse(port.selected)
        port.across_reset(True, port.TBL_ADDR, 0x1A5, taken=False)
        self.assertEqual(port.tbl_addr, 0x1A5)
        self.assertTrue(port.selected)

    def test_broken_port_is_caught(self):
        class StoresUnselected(sm.RegisterPort):
            def carry_out(self, write, address, data=0):
                self.selected = True
                return super().carry_out(write, address, data)

        port = StoresUnselected(self.pair, self.boundary)
        port.carry_out(True, port.TBL_ADDR, 0x100 | 50)
        port.across_reset(True, port.TBL_DATA, 0xABCD, taken=False)
        self.assertNotEqual(port.tables[0], self.pair, "the broken copy stores at pair-cost entry 0")


if __name__ == "__main__":
    unittest.main()
