# Memory BIST: March C-, planted faults, the first failing read, the registers, and the bench's data

import dataclasses
import io
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_mbist
import mbist
from mbist import ALIAS, COUPLING, FALL, INVERT, RISE, STUCK, TRANSITION, Fault, Registers


def first_failure(faults):
    failed = mbist.failing_reads(faults)
    return failed[0] if failed else None


class MarchTest(unittest.TestCase):
    def test_op_count_and_order(self):
        ops = mbist.OP_LIST
        self.assertEqual(len(ops), mbist.OPS)
        for background in (0, 1):
            words = [op for op in ops if op.background == background]
            self.assertEqual(len(words), 10 * mbist.WORDS)
            for element, upward in ((1, True), (2, True), (3, False), (4, False)):
                steps = [op for op in words if op.element == element]
                order = [op.word for op in steps[::2]]
                self.assertEqual(order, sorted(order, reverse=not upward))
                self.assertTrue(all(op.read for op in steps[::2]))
                self.assertTrue(not any(op.read for op in steps[1::2]))
                self.assertTrue(all(read.word == write.word for read, write in zip(steps[::2], steps[1::2])))
            self.assertEqual([(op.element, op.read, op.value) for op in words if op.word == 7],
                             [(0, False, 0), (1, True, 0), (1, False, 1), (2, True, 1), (2, False, 0),
                              (3, True, 0), (3, False, 1), (4, True, 1), (4, False, 0), (5, True, 0)])

    # bit i = v xor (bg and (i[0] xor a[0]))
    def test_patterns(self):
        for value in (0, 1):
            for word in (0, 1, 2, 255):
                self.assertEqual(mbist.pattern(value, word, 0), mbist.MASK if value else 0)
                data = mbist.pattern(value, word, 1)
                for bit in range(mbist.BITS):
                    self.assertEqual(data >> bit & 1, value ^ ((bit ^ word) & 1))
        self.assertEqual(mbist.pattern(0, 0, 1), 0xAAAAAAAAAAAAAAAA)
        self.assertEqual(mbist.pattern(0, 1, 1), 0x5555555555555555)

    # E0 and E5 issue every other cycle, E1 to E4 every cycle, and an element follows in the next cycle.
    def test_edge_schedule(self):
        cycles = mbist.EDGE_CYCLES
        self.assertEqual(cycles[0], 0)
        self.assertEqual(cycles[255], 510)
        self.assertEqual(cycles[256], 511)
        self.assertEqual(cycles[256 + 2047], 511 + 2047)
        self.assertEqual(cycles[2560], 3070)
        self.assertEqual(cycles[-1], 6139)
        self.assertTrue(all(later > earlier for earlier, later in zip(cycles, cycles[1:])))

    def test_fault_free(self):
        failed, words = mbist.march()
        self.assertEqual(failed, [])
        self.assertEqual(words, list(mbist.LEFT_BY_TEST))
        failed, words = mbist.march(words=[0x0123456789ABCDEF] * mbist.WORDS)
        self.assertEqual(failed, [])
        self.assertEqual(mbist.expected_status([]), mbist.DONE)


class FaultTest(unittest.TestCase):
    def test_stuck_bits(self):
        for bit in (0, 1, 31, 32, 63):
            for value in (0, 1):
                op = first_failure([Fault(0, STUCK, 100, bit, value=value)])
                self.assertIsNotNone(op)
                self.assertEqual(op.word, 100)
        # A 1 is first read in E2 of the solid background; a 0 where the word holds 1 from the test before.
        self.assertEqual(first_failure([Fault(0, STUCK, 17, 5, value=0)]).element, 2)
        self.assertEqual(first_failure([Fault(0, STUCK, 17, 5, value=1)]).element, 1)

    def test_transitions(self):
        rising = first_failure([Fault(0, TRANSITION, 40, 8, edge=RISE)])
        self.assertEqual((rising.background, rising.element, rising.word), (0, 2, 40))
        falling = first_failure([Fault(0, TRANSITION, 40, 8, edge=FALL)])
        self.assertEqual((falling.background, falling.element, falling.word), (0, 3, 40))

    # March C- finds every coupling of this kind, whichever word comes first in each direction.
    def test_couplings(self):
        for aggressor, victim in ((10, 200), (200, 10)):
            for edge in (RISE, FALL):
                for value in (0, 1, INVERT):
                    fault = Fault(0, COUPLING, aggressor, 3, edge=edge, other_word=victim, other_bit=9, value=value)
                    op = first_failure([fault])
                    self.assertIsNotNone(op, fault.describe())
                    self.assertEqual(op.word, victim, fault.describe())

    def test_alias(self):
        op = first_failure([Fault(0, ALIAS, 30, other_word=31)])
        self.assertIsNotNone(op)
        self.assertIn(op.word, (30, 31))
        memory = mbist.Memory([Fault(0, ALIAS, 30, other_word=31)], [0] * mbist.WORDS)
        memory.write(30, 5)
        self.assertEqual((memory.words[30], memory.words[31], memory.read(30)), (0, 5, 5))

    def test_checks(self):
        with self.assertRaises(ValueError):
            Fault(0, "bridge", 1)
        with self.assertRaises(ValueError):
            Fault(0, ALIAS, 4, other_word=4)
        with self.assertRaises(ValueError):
            Fault(10, STUCK, 1)
        with self.assertRaises(ValueError):
            Fault(0, STUCK, 1, 64)

    def test_fault_lines(self):
        fault = Fault(5, COUPLING, 41, 10, edge=RISE, other_word=40, other_bit=26, value=INVERT, arm_ns=3, disarm_ns=9)
        self.assertEqual(mbist.parse_fault(fault.line()), fault)
        self.assertTrue(fault.line().startswith("g_lane[2].u_lane.u_table_odd coupling "))
        self.assertEqual(mbist.parse_fault(Fault(9, STUCK, 1, arm_ns=1, disarm_ns=2).line()).macro, 9)

    # A fault acts only between its times: one disarmed before the test does nothing, and one armed
    # for the last element is seen by its last read alone.
    def test_arming(self):
        start = 1000.0
        early = Fault(0, STUCK, 17, 5, value=0, arm_ns=0, disarm_ns=900)
        self.assertEqual(mbist.march([early], start_ns=start)[0], [])
        cycle = mbist.TABLE_FIRST_CYCLE + 5000
        late = Fault(0, STUCK, 255, 44, value=0, arm_ns=int(start + cycle * mbist.PERIOD_NS), disarm_ns=10 ** 6)
        failed = mbist.march([late], start_ns=start)[0]
        self.assertEqual([op.index for op in failed], [mbist.OPS - 1])


class FirstFailTest(unittest.TestCase):
    def test_ties_go_to_the_lowest_macro(self):
        faults = [Fault(macro, STUCK, 77, 21, value=1) for macro in (7, 6)]
        result = mbist.run_test(faults)[0]
        self.assertEqual((result.macro_fail, result.fail_macro, result.fail_word), (0xC0, 6, 77))

    def test_time_order_comes_first(self):
        faults = [Fault(1, TRANSITION, 250, 50, edge=FALL), Fault(6, STUCK, 77, 21, value=1)]
        self.assertEqual(mbist.run_test(faults)[0].fail_macro, 6)

    def test_tables_before_buffers(self):
        faults = [Fault(8, STUCK, 0, 0, value=1), Fault(7, STUCK, 255, 0, value=0)]
        self.assertEqual(mbist.run_test(faults)[0].fail_macro, 7)

    # Buffer 1 reads op k a cycle after buffer 0, so an earlier op in buffer 1 still comes first.
    def test_buffers_by_arrival(self):
        same = [Fault(macro, STUCK, 9, 1, value=1) for macro in (9, 8)]
        self.assertEqual(mbist.run_test(same)[0].fail_macro, 8)
        earlier = [Fault(8, STUCK, 250, 17, value=0), Fault(9, TRANSITION, 5, 9, edge=RISE)]
        result = mbist.run_test(earlier)[0]
        self.assertEqual((result.fail_macro, result.fail_word), (9, 5))

    def test_status_fields(self):
        result = mbist.Result(0x201, 9, 200)
        self.assertEqual(result.status, 0xC8092016)
        self.assertEqual(mbist.decode_status(result.status), "DONE FAIL MACRO_FAIL 0,9 FAIL_MACRO 9 FAIL_WORD 200")
        self.assertEqual(mbist.Result(0, 0, 0).status, mbist.DONE)


class RegisterTest(unittest.TestCase):
    def test_start_and_result(self):
        registers = Registers()
        self.assertEqual(registers.access(False, mbist.MBIST_STATUS), (0, False))
        self.assertEqual(registers.access(True, mbist.MBIST_CTRL, 0), (0, False))
        self.assertEqual(registers.mbist_status, 0)
        self.assertEqual(registers.access(False, mbist.MBIST_CTRL), (0, False))
        self.assertEqual(registers.access(True, mbist.MBIST_CTRL, 1), (0, False))
        self.assertEqual(registers.access(False, mbist.MBIST_STATUS), (mbist.BUSY, False))
        registers.finish([Fault(3, STUCK, 3, 9, value=1)])
        status = registers.access(False, mbist.MBIST_STATUS)[0]
        self.assertEqual(mbist.decode_status(status), "DONE FAIL MACRO_FAIL 3 FAIL_MACRO 3 FAIL_WORD 3")
        registers.access(True, mbist.MBIST_CTRL, 1)
        self.assertEqual(registers.access(False, mbist.MBIST_STATUS), (mbist.BUSY, False))

    def test_refusals_while_busy(self):
        registers = Registers()
        registers.access(True, mbist.MBIST_CTRL, 1)
        self.assertEqual(registers.access(False, mbist.STATUS), (0, False))
        for offset in mbist.IDLE_ONLY:
            self.assertEqual(registers.access(False, offset), (0, True))
            self.assertEqual(registers.access(True, offset, 0xA5A55A5A), (0, True))
        self.assertEqual(registers.access(True, mbist.TILE_COUNT, 0), (0, True))
        self.assertEqual(registers.access(True, mbist.CTRL, 1), (0, True))
        self.assertEqual(registers.access(False, mbist.CTRL), (0, False))
        self.assertEqual(registers.access(False, mbist.MBIST_STATUS), (mbist.BUSY, False))
        registers.finish()
        self.assertEqual(registers.access(False, mbist.MBIST_STATUS), (mbist.DONE, False))
        self.assertEqual(registers.access(False, mbist.STATUS), (1, False))

    def test_refusals_while_running_or_rendering(self):
        registers = Registers()
        registers.access(True, mbist.CTRL, 1)
        self.assertEqual(registers.access(True, mbist.MBIST_CTRL, 1), (0, True))
        registers.access(True, mbist.CTRL, 0)
        registers.tile_in_engine = True
        self.assertEqual(registers.access(True, mbist.MBIST_CTRL, 1), (0, True))
        registers.tile_in_engine = False
        self.assertEqual(registers.access(True, mbist.MBIST_CTRL, 1), (0, False))

    def test_resets(self):
        registers = Registers()
        registers.access(True, mbist.MBIST_CTRL, 1)
        registers.apb_reset()
        self.assertTrue(registers.busy)
        registers.finish()
        self.assertEqual(registers.mbist_status, mbist.DONE)
        registers.access(True, mbist.MBIST_CTRL, 1)
        registers.core_reset()
        self.assertEqual(registers.access(False, mbist.MBIST_STATUS), (0, False))
        self.assertTrue(registers.idle)


class CaseTest(unittest.TestCase):
    def test_tests_cover_every_macro_and_kind(self):
        results, misses = gen_mbist.expected_results(gen_mbist.TESTS)
        self.assertEqual(misses + gen_mbist.check_tests(gen_mbist.TESTS, results), [])

    def test_check_catches_a_macro_left_out(self):
        tests = tuple(dataclasses.replace(test, faults=tuple(fault for fault in test.faults if fault.macro != 7))
                      for test in gen_mbist.TESTS)
        results, misses = gen_mbist.expected_results(tests)
        self.assertIn("macro 7 is never faulted", gen_mbist.check_tests(tests, results))

    def test_committed_files_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            with redirect_stdout(io.StringIO()):
                self.assertEqual(gen_mbist.write_all(folder), 0)
            for name in sorted(os.listdir(folder)):
                with open(os.path.join(folder, name)) as made, open(os.path.join(gen_mbist.OUTPUT, name)) as committed:
                    self.assertEqual(made.read(), committed.read(), f"{name} is stale: make mbist-cases")
            self.assertEqual(sorted(os.listdir(folder)), sorted(os.listdir(gen_mbist.OUTPUT)))

    def test_first_line_names_the_generator(self):
        for name in os.listdir(gen_mbist.OUTPUT):
            with open(os.path.join(gen_mbist.OUTPUT, name)) as handle:
                first = handle.readline()
            self.assertIn("Generated by model/gen_mbist.py", first, name)
            self.assertIn("do not edit", first, name)

    def test_fault_list_reads_back(self):
        with open(os.path.join(gen_mbist.OUTPUT, "faults.txt")) as handle:
            faults = [mbist.parse_fault(line) for line in handle if line.strip() and not line.startswith("//")]
        planted = [fault for number, test in enumerate(gen_mbist.TESTS) for fault in gen_mbist.planted(number, test)]
        self.assertEqual(faults, planted)


if __name__ == "__main__":
    unittest.main()
