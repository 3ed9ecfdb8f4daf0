import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import fidx_model as fm
from fidx_model import Beat, FidxModel, Record


def bitwise_mul(a, b):
    result = 0
    for i in range(128):
        if (b >> i) & 1:
            result ^= a
        a <<= 1
        if a >> 128:
            a ^= fm.POLY
    return result


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def one_flow(offset=0):
    return Record(src_addr=0x0A000001, dst_addr=0x0A000102, src_port=1000, dst_port=80,
                  protocol=6, offset=offset)


class Field(unittest.TestCase):
    def test_matches_shift_and_add(self):
        rng = random.Random(7)
        for _ in range(200):
            a = rng.getrandbits(128)
            b = rng.getrandbits(128)
            self.assertEqual(fm.gf_mul(a, b), bitwise_mul(a, b))

    def test_reduction_of_x128(self):
        self.assertEqual(fm.gf_mul(1 << 127, 2), 0x87)
        self.assertEqual(fm.reduce(fm.POLY), 0)

    def test_identity_and_order(self):
        rng = random.Random(8)
        a = rng.getrandbits(128)
        b = rng.getrandbits(128)
        self.assertEqual(fm.gf_mul(a, 1), a)
        self.assertEqual(fm.gf_mul(a, b), fm.gf_mul(b, a))

    def test_slice_constants(self):
        self.assertEqual(fm.slice_constant(0), fm.C0)
        self.assertEqual(fm.slice_constant(5), fm.C0 ^ (1 << 96) ^ (1 << 113))

    def test_position_is_linear_in_constant(self):
        key = 0xC0A80001
        for s in range(fm.SLICES):
            q = fm.position(key, fm.C0)
            for bit, shift in enumerate(fm.D_SHIFTS):
                if (s >> bit) & 1:
                    q ^= fm.position(key, 1 << shift)
            self.assertEqual(q, fm.position(key, fm.slice_constant(s)))


class Formats(unittest.TestCase):
    def test_record_round_trip(self):
        record = Record(1, 2 << 100, 0x1234, 0x5678, 17, 0xDEADBEEF, 1500, 0xABCDE)
        self.assertEqual(fm.decode(record.tdata()), record)
        self.assertEqual(fm.beat_kind(record.tdata()), fm.KIND_RECORD)
        self.assertEqual(field(record.tdata(), 256, 40), (17 << 32) | (0x5678 << 16) | 0x1234)

    def test_index_word_fields(self):
        word = fm.index_word(0x12345, fm.IDX_FILTER, 5, 3, 127, 1 << 63)
        self.assertEqual(field(word, 96, 32), 0)
        self.assertEqual(field(word, 80, 16), 0x2345)
        self.assertEqual(field(word, 77, 3), 0)
        self.assertEqual(field(word, 74, 3), 5)
        self.assertEqual(field(word, 72, 2), 3)
        self.assertEqual(field(word, 64, 8), 127)

    def test_register_beats(self):
        write = fm.write_tdata(0x01, 0x1122334455667788, filler=(1 << 380) - 1)
        self.assertEqual(fm.beat_kind(write), fm.KIND_WRITE)
        self.assertEqual(field(write, 0, 8), 0x01)
        self.assertEqual(field(write, 64, 64), 0x1122334455667788)


class FlowTable(unittest.TestCase):
    def test_count_saturates(self):
        model = FidxModel()
        beats = [Beat(one_flow(n).tdata()) for n in range(2100)]
        beats.append(Beat(fm.marker_tdata()))
        expected = model.run(beats)
        selected, index, tag = fm.flow_select(one_flow())
        entry = expected.streams[selected][512 + index]
        self.assertEqual(field(entry, 63, 1), 1)
        self.assertEqual(field(entry, 43, 20), tag)
        self.assertEqual(field(entry, 32, 11), 2047)
        self.assertEqual(field(entry, 0, 32), 0)

    def test_collision_keeps_entry_and_saturates(self):
        piece = fm.Slice(2)
        piece.record(one_flow(64), True, 9, 0x11111)
        piece.copies[piece.active].collisions = fm.COLLISION_MAX - 1
        for _ in range(3):
            piece.record(one_flow(128), True, 9, 0x22222)
        words = piece.swap_and_drain(0)
        self.assertEqual(words[512 + 9] & ((1 << 64) - 1), (1 << 63) | (0x11111 << 43) | (1 << 32) | 64)
        self.assertEqual(words[-1] & ((1 << 64) - 1), fm.COLLISION_MAX)

    def test_unselected_slices_set_filters_only(self):
        model = FidxModel()
        expected = model.run([Beat(one_flow().tdata()), Beat(fm.marker_tdata())])
        selected = fm.flow_select(one_flow())[0]
        for s in range(fm.SLICES):
            stream = expected.streams[s]
            flows = [word for word in stream[512:768] if field(word, 63, 1)]
            self.assertEqual(len(flows), 1 if s == selected else 0)
            bits = sum(bin(field(word, 0, 64)).count("1") for word in stream[:512])
            self.assertIn(bits, (1, 2, 3))


class Blocks(unittest.TestCase):
    def test_drain_order_and_clear(self):
        model = FidxModel()
        beats = [Beat(one_flow().tdata()), Beat(fm.marker_tdata()), Beat(fm.marker_tdata(), gap=9000)]
        expected = model.run(beats)
        self.assertEqual(expected.blocks, 2)
        for s in range(fm.SLICES):
            stream = expected.streams[s]
            self.assertEqual(len(stream), 2 * fm.WORDS_PER_SLICE)
            for n, word in enumerate(stream[:fm.WORDS_PER_SLICE]):
                self.assertEqual(field(word, 74, 3), s)
                if n < 512:
                    self.assertEqual((field(word, 77, 3), field(word, 72, 2), field(word, 64, 8)),
                                     (fm.IDX_FILTER, n // 128, n % 128))
                elif n < 768:
                    self.assertEqual((field(word, 77, 3), field(word, 72, 2), field(word, 64, 8)),
                                     (fm.IDX_FLOW, 0, n - 512))
                else:
                    self.assertEqual((field(word, 77, 3), field(word, 64, 8)), (fm.IDX_TRAILER, 0))
            second = stream[fm.WORDS_PER_SLICE:]
            self.assertTrue(all(field(word, 80, 16) == 1 for word in second))
            self.assertTrue(all(field(word, 0, 64) == 0 for word in second))

    def test_marker_splits_back_to_back_records(self):
        model = FidxModel()
        beats = [Beat(one_flow(16).tdata()), Beat(fm.marker_tdata()), Beat(one_flow(32).tdata()),
                 Beat(fm.marker_tdata(), gap=9000)]
        expected = model.run(beats)
        selected, index, tag = fm.flow_select(one_flow())
        stream = expected.streams[selected]
        for block, offset in ((0, 16), (1, 32)):
            entry = stream[block * fm.WORDS_PER_SLICE + 512 + index]
            self.assertEqual(field(entry, 32, 11), 1)
            self.assertEqual(field(entry, 0, 32), offset)

    def test_copies_alternate(self):
        model = FidxModel()
        model.run([Beat(fm.marker_tdata())])
        self.assertTrue(all(s.active == 1 for s in model.slices))
        model.run([Beat(fm.marker_tdata(), gap=9000)])
        self.assertTrue(all(s.active == 0 for s in model.slices))


class Registers(unittest.TestCase):
    def replies(self, beats):
        return FidxModel().run(beats).replies

    def test_id_scratch_and_unused(self):
        replies = self.replies([
            Beat(fm.read_tdata(fm.REG_ID)),
            Beat(fm.write_tdata(fm.REG_SCRATCH, 0xABCD)),
            Beat(fm.read_tdata(fm.REG_SCRATCH)),
            Beat(fm.write_tdata(fm.REG_ID, 5)),
            Beat(fm.read_tdata(fm.REG_ID)),
            Beat(fm.read_tdata(0x80)),
        ])
        values = [field(word, 0, 64) for word, mask in replies]
        self.assertEqual(values, [fm.ID_VALUE, 0xABCD, fm.ID_VALUE, 0])
        self.assertEqual(field(replies[3][0], 64, 8), 0x80)
        self.assertEqual(field(replies[0][0], 77, 3), fm.IDX_REPLY)

    def test_counters_and_clear(self):
        record = Beat(one_flow().tdata())
        replies = self.replies([
            record, record, Beat(5 << 380), Beat(fm.marker_tdata()),
            Beat(fm.read_tdata(fm.REG_RECORDS)),
            Beat(fm.read_tdata(fm.REG_MARKERS)),
            Beat(fm.write_tdata(fm.REG_CONTROL, 1)),
            record,
            Beat(fm.read_tdata(fm.REG_RECORDS)),
            Beat(fm.read_tdata(fm.REG_MARKERS)),
        ])
        self.assertEqual([field(word, 0, 64) for word, mask in replies], [2, 1, 1, 0])

    def test_records_wrap_at_48_bits(self):
        model = FidxModel()
        model.records = (1 << 48) - 1
        model.run([Beat(one_flow().tdata()), Beat(fm.read_tdata(fm.REG_RECORDS))])
        self.assertEqual(field(model.expected.replies[0][0], 0, 64), 0)

    def test_early_marker_counted(self):
        replies = self.replies([
            Beat(fm.marker_tdata()),
            Beat(fm.marker_tdata(), gap=100),
            Beat(fm.marker_tdata(), gap=9000),
            Beat(fm.read_tdata(fm.REG_EARLY_MARKERS)),
        ])
        self.assertEqual(field(replies[0][0], 0, 64), 1)

    def test_ambiguous_spacing_refused(self):
        with self.assertRaises(fm.CaseError):
            FidxModel().run([Beat(fm.marker_tdata()), Beat(fm.marker_tdata(), gap=6000)])
        with self.assertRaises(fm.CaseError):
            FidxModel().run([Beat(fm.marker_tdata()), Beat(fm.marker_tdata(), gap=10, wait=True)])

    def test_uncertain_fields_masked(self):
        replies = self.replies([
            Beat(fm.marker_tdata()),
            Beat(fm.read_tdata(fm.REG_BLOCKS)),
            Beat(fm.read_tdata(fm.REG_STATUS)),
            Beat(fm.read_tdata(fm.REG_BLOCKS), gap=3000),
            Beat(fm.read_tdata(fm.REG_BLOCKS), wait=True),
            Beat(fm.read_tdata(fm.REG_STATUS)),
            Beat(fm.read_tdata(fm.REG_LATENCY_BANK)),
        ])
        block_field = 0xFFFF << 80
        self.assertEqual(replies[0], (fm.index_word(0, fm.IDX_REPLY, address=fm.REG_BLOCKS),
                                      (1 << 128) - 1))
        self.assertEqual(replies[1][1] & (0x3F << 8), 0)
        self.assertEqual(replies[2][1] & block_field, 0)
        self.assertEqual(replies[2][1] & ((1 << 64) - 1), 0)
        self.assertEqual(replies[3][0], fm.index_word(1, fm.IDX_REPLY, address=fm.REG_BLOCKS, data=1))
        self.assertEqual(field(replies[4][0], 0, 64), 0x3F3F)
        self.assertEqual(replies[5][1] & ((1 << 64) - 1), 0)


if __name__ == "__main__":
    unittest.main()
