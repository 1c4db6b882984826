# Reference model tests

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import rse_model as model


class RegionTest(unittest.TestCase):

    def test_lowest_hit_wins(self):
        one = model.Slice()
        one.entries[3] = model.Entry(True, 0x30, 1000, 1255, 4)
        one.entries[5] = model.Entry(True, 0x30, 1128, 1511, 8)
        self.assertEqual(one.write(0x30, 1200), 3)
        self.assertEqual(one.write(0x30, 1300), 5)
        self.assertIsNone(one.write(0x31, 1200))
        self.assertEqual(one.nohit, 1)

    def test_walk_is_ascending_and_clears(self):
        one = model.Slice()
        one.entries[0] = model.Entry(True, 1, 500, 500 + 1023, 16)
        for line in (900, 501, 700, 501, 1523):
            one.write(1, line)
        self.assertEqual(one.walk(0), [501, 700, 900, 1523])
        self.assertEqual(one.walk(0), [])

    def test_reset_hides_old_bits(self):
        one = model.Slice()
        one.entries[0] = model.Entry(True, 1, 0, 255, 0)
        one.write(1, 3)
        one.reset()
        one.entries[0].enable = True
        one.write(1, 4)
        self.assertEqual(one.walk(0), [4])


class BankTest(unittest.TestCase):

    def test_two_rows_of_one_bank(self):
        indices = [k % 2 * 256 for k in range(10)]
        times = model.BankSchedule().cycles(indices)
        self.assertEqual(times[-1] - times[0], 27)

    def test_dense_stream(self):
        times = model.BankSchedule().cycles(range(300))
        self.assertEqual(times[-1] - times[0], 299)


class TagTest(unittest.TestCase):

    def test_retries_run_out(self):
        top = model.Top()
        top.end_quarantine()
        tag = top.grant(0, 77, 2)
        outcomes = []
        for _ in range(4):
            outcomes.append(top.acknowledge(0x40, tag))
            if outcomes[-1] == "reissue":
                self.assertEqual(top.reissue(), (tag, 0, 77))
        self.assertEqual(outcomes, ["reissue", "reissue", "reissue", "abandoned"])
        self.assertEqual((top.refuse, top.abandon, top.outstanding[2]), (4, 1, 0))

    def test_stale_and_quarantine(self):
        top = model.Top()
        self.assertIsNone(top.grant(0, 1, 0))
        self.assertEqual(top.acknowledge(0, 9), "stale")
        top.end_quarantine()
        self.assertEqual(top.acknowledge(0, 9), "stale")
        self.assertEqual(top.stale, 2)


class RingTest(unittest.TestCase):

    def test_decode(self):
        block = model.Block()
        ok = block.ring(model.ring_word(model.OP_READ, 0x1000, 0))
        self.assertEqual(ok >> 46, model.OP_DONE)
        self.assertEqual(ok & 0xFFFFFFFF, 1)
        error = block.ring(model.ring_word(model.OP_READ, 0x1009, 0))
        self.assertEqual(error >> 46, model.OP_ERROR)
        passing = model.ring_word(model.OP_WRITE, 0x1800, 5)
        self.assertEqual(block.ring(passing), passing)


if __name__ == "__main__":
    unittest.main()
