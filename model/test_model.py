import dataclasses
import random
import unittest

import gen_vectors
import vpr_model as vpr


def register(elements, width):
    """A 2048-bit register holding the given elements from element 0."""
    return sum(value << (8 * width * i) for i, value in enumerate(elements))


def lanes(beat):
    return vpr.lane_words(beat.data)


class SlideTest(unittest.TestCase):
    def test_slideup_by_three_sew64(self):
        operation = vpr.Operation(vpr.SLIDEUP, sew=3, lmul=0, vl=32, vd=4, vs1=0, vs2=8, scalar=3)
        registers = {8: register([0x1000 + j for j in range(32)], 8)}
        beats = vpr.return_beats(operation, registers)

        self.assertEqual([(b.vreg, b.beat) for b in beats], [(4, 0), (4, 1), (4, 2), (4, 3)])
        self.assertEqual(lanes(beats[0]), [0, 0, 0, 0x1000, 0x1001, 0x1002, 0x1003, 0x1004])
        self.assertEqual(beats[0].be, 0xFFFFFFFFFF000000)
        self.assertEqual(lanes(beats[3]), [0x1015, 0x1016, 0x1017, 0x1018, 0x1019, 0x101A, 0x101B, 0x101C])
        self.assertEqual(beats[3].be, 2**64 - 1)
        self.assertFalse(any(b.scalar for b in beats))

    def test_slideup_offset_past_vl_writes_nothing(self):
        operation = vpr.Operation(vpr.SLIDEUP, sew=0, lmul=1, vl=512, vd=2, vs1=0, vs2=4, scalar=2**63)
        registers = {4: 2**2048 - 1, 5: 2**2048 - 1}
        beats = vpr.return_beats(operation, registers)

        self.assertEqual(len(beats), 8)
        self.assertEqual({(b.data, b.be) for b in beats}, {(0, 0)})

    def test_slidedn_past_vlmax_reads_zero(self):
        operation = vpr.Operation(vpr.SLIDEDN, sew=1, lmul=0, vl=128, vd=1, vs1=0, vs2=2, scalar=126)
        registers = {2: register([0x2000 + j for j in range(128)], 2)}
        beats = vpr.return_beats(operation, registers)

        self.assertEqual(lanes(beats[0])[0], 0x0000_0000_207F_207E)
        self.assertEqual(beats[0].data >> 64, 0)
        self.assertEqual([b.be for b in beats], [2**64 - 1] * 4)

    def test_slide1dn_inserts_at_vl_minus_one(self):
        operation = vpr.Operation(vpr.SLIDE1DN, sew=2, lmul=0, vl=5, vd=3, vs1=0, vs2=6, scalar=0xFFFF_FFFF_CAFE_F00D)
        registers = {6: register([0x3000 + j for j in range(64)], 4)}
        beats = vpr.return_beats(operation, registers)

        self.assertEqual(lanes(beats[0])[:3], [0x0000_3002_0000_3001, 0x0000_3004_0000_3003, 0xCAFE_F00D])
        self.assertEqual(beats[0].be, 0xF_FFFF)

    def test_slide1up_inserts_at_zero(self):
        operation = vpr.Operation(vpr.SLIDE1UP, sew=0, lmul=0, vl=3, vd=3, vs1=0, vs2=6, scalar=0x1AB)
        registers = {6: register([0x40 + j for j in range(64)], 1)}
        beats = vpr.return_beats(operation, registers)

        self.assertEqual(lanes(beats[0])[0], 0x41_40_AB)
        self.assertEqual(beats[0].be, 0x7)


class SlideupReadTest(unittest.TestCase):
    def offsets(self, operation):
        per_register = vpr.REGISTER_BYTES // operation.width
        vlmax = operation.vlmax
        return [0, 1, per_register - 1, per_register, per_register + 3, vlmax - per_register,
                vlmax - 1, vlmax, vlmax + 5, 0x1000, 2**63 + 7, 2**64 - 1]

    def test_unread_registers_do_not_matter(self):
        rng = random.Random(5)
        for sew in range(4):
            for lmul in range(4):
                base = vpr.Operation(vpr.SLIDEUP, sew=sew, lmul=lmul, vl=0, vd=8, vs1=0, vs2=16)
                for offset in self.offsets(base):
                    operation = dataclasses.replace(base, vl=base.vlmax, scalar=offset)
                    read = vpr.registers_read(operation)
                    staged = operation.group - min(offset, operation.vlmax) * operation.sew_bits // 2048
                    self.assertEqual(len(read), staged)
                    self.assertEqual(read, vpr.data_registers(operation)[:staged])
                    registers = {vreg: rng.getrandbits(2048) for vreg in vpr.data_registers(operation)}
                    beats = vpr.return_beats(operation, registers)
                    changed = dict(registers)
                    for vreg in vpr.data_registers(operation)[staged:]:
                        changed[vreg] = rng.getrandbits(2048)
                    self.assertEqual(vpr.return_beats(operation, changed), beats)
                    if read:
                        changed[read[-1]] ^= 1 << (operation.sew_bits - 1)
                        self.assertNotEqual(vpr.return_beats(operation, changed), beats)


class GatherTest(unittest.TestCase):
    def test_upper_index_bits_return_zero(self):
        operation = vpr.Operation(vpr.GATHER, sew=2, lmul=0, vl=2, vd=1, vs1=2, vs2=3)
        registers = {
            2: register([0x0001_0002, 0x0000_0002], 4),
            3: register([0xA000_0000 + j for j in range(64)], 4),
        }
        beats = vpr.return_beats(operation, registers)

        self.assertEqual(lanes(beats[0]), [0xA000_0002_0000_0000] + [0] * 7)
        self.assertEqual([b.be for b in beats], [0xFF, 0, 0, 0])
        self.assertEqual([b.data for b in beats[1:]], [0, 0, 0])

    def test_split_sew8_gather_second_half(self):
        operation = vpr.Operation(vpr.GATHER, sew=0, lmul=3, vl=1030, vd=8, vs1=16, vs2=0, scalar=1024)
        registers = {r: bytes((256 * r + b) * 7 + 3 & 0xFF for b in range(256)) for r in range(8)}
        registers.update({r: bytes(256) for r in range(16, 24)})
        registers[20] = bytes([5, 0, 255, 3, 7, 9]) + bytes(250)
        beats = vpr.return_beats(operation, registers)
        sources = vpr.source_beats(operation, registers)

        self.assertEqual([b.vreg for b in beats[::4]], [12, 13, 14, 15])
        self.assertEqual(lanes(beats[0])[0], 0x0000_4234_18FC_0326)
        self.assertEqual(beats[0].be, 0x3F)
        self.assertEqual({b.be for b in beats[1:]}, {0})
        self.assertEqual([s.vreg for s in sources if s.index][::4], [20, 21, 22, 23])
        self.assertEqual(len(sources), 16 + 32)

    def test_gatherei_sends_index_beats_first(self):
        operation = vpr.Operation(vpr.GATHEREI, sew=3, lmul=0, vl=32, vd=1, vs1=2, vs2=3)
        registers = {2: register([31 - j for j in range(32)], 2), 3: register(range(100, 132), 8)}
        sources = vpr.source_beats(operation, registers)
        beats = vpr.return_beats(operation, registers)

        self.assertEqual([(s.vreg, s.beat, s.ew, s.index) for s in sources[:5]],
                         [(2, 0, 1, True), (2, 1, 1, True), (2, 2, 1, True), (2, 3, 1, True), (3, 0, 3, False)])
        self.assertEqual(lanes(beats[0])[:2], [131, 130])
        self.assertEqual(lanes(beats[3])[7], 100)


class CompressTest(unittest.TestCase):
    def test_five_mask_bits(self):
        operation = vpr.Operation(vpr.COMPRESS, sew=1, lmul=0, vl=20, vd=1, vs1=0, vs2=2)
        registers = {0: 0x0208_1092, 2: register([0xB000 + j for j in range(128)], 2)}
        beats = vpr.return_beats(operation, registers)
        sources = vpr.source_beats(operation, registers)

        self.assertEqual(lanes(beats[0])[:3], [0xB00C_B007_B004_B001, 0xB013, 0])
        self.assertEqual(beats[0].be, 0x03FF)
        self.assertEqual(sources[0].data, 0x0208_1092)
        self.assertTrue(sources[0].index)


class ReductionTest(unittest.TestCase):
    def test_vl_zero_writes_nothing(self):
        operation = vpr.Operation(vpr.REDSUM, sew=2, lmul=2, vl=0, vd=4, vs1=0, vs2=8, scalar=0x1234_5678_9ABC_DEF0)
        registers = {r: 2**2048 - 1 for r in range(8, 12)}
        beats = vpr.return_beats(operation, registers)

        self.assertEqual(len(beats), 1)
        self.assertEqual((beats[0].vreg, beats[0].beat, beats[0].scalar, beats[0].be), (4, 0, True, 0))
        self.assertEqual(lanes(beats[0]), [0x9ABC_DEF0] * 8)

    def test_sew8_reductions(self):
        registers = {0: register([0xF0, 0x05, 0x81, 0x7F], 1)}
        expected = {
            vpr.REDSUM: 0x74,
            vpr.REDMAX: 0x05,
            vpr.REDMAXU: 0xFE,
            vpr.REDMIN: 0x81,
            vpr.REDMINU: 0x05,
            vpr.REDAND: 0x00,
            vpr.REDOR: 0xFF,
            vpr.REDXOR: 0x8A,
        }
        for op, result in expected.items():
            operation = vpr.Operation(op, sew=0, lmul=0, vl=3, vd=1, vs1=0, vs2=0, scalar=0x3FE)
            beat = vpr.return_beats(operation, registers)[0]
            self.assertEqual(lanes(beat), [result] * 8, vpr.OP_NAMES[op])
            self.assertEqual(beat.be, 0x01)


class IssueCheckTest(unittest.TestCase):
    def test_reserved_and_oversized_operations(self):
        with self.assertRaises(ValueError):
            vpr.return_beats(vpr.Operation(7, sew=0, lmul=0, vl=1, vd=0, vs1=0, vs2=1), {})
        with self.assertRaises(ValueError):
            vpr.return_beats(vpr.Operation(vpr.GATHEREI, sew=0, lmul=3, vl=1, vd=0, vs1=8, vs2=16), {})
        with self.assertRaises(ValueError):
            vpr.return_beats(vpr.Operation(vpr.GATHER, sew=0, lmul=3, vl=1, vd=0, vs1=8, vs2=16, scalar=512), {})


class IllegalIssueTest(unittest.TestCase):
    def test_three_cases(self):
        for sew in range(4):
            for lmul in range(4):
                self.assertTrue(vpr.illegal_issue(7, sew, lmul, 0))
        self.assertTrue(vpr.illegal_issue(vpr.GATHEREI, 0, 3, 0))
        self.assertTrue(vpr.illegal_issue(vpr.SLIDEUP, 2, 1, 1))
        self.assertTrue(vpr.illegal_issue(vpr.COMPRESS, 3, 3, 4))

    def test_legal_neighbours(self):
        self.assertFalse(vpr.illegal_issue(vpr.GATHEREI, 0, 2, 0))
        self.assertFalse(vpr.illegal_issue(vpr.GATHEREI, 1, 3, 8))
        self.assertFalse(vpr.illegal_issue(vpr.REDSUM, 0, 3, 5))
        self.assertFalse(vpr.illegal_issue(vpr.GATHER, 0, 3, 24))

    def test_flag_agrees_with_the_issue_check(self):
        for op in range(16):
            for sew in range(4):
                for lmul in range(4):
                    for vd in range(32):
                        operation = vpr.Operation(op, sew=sew, lmul=lmul, vl=0, vd=vd, vs1=0, vs2=0)
                        flagged = vpr.illegal_issue(op, sew, lmul, vd)
                        if flagged:
                            with self.assertRaises(ValueError):
                                vpr.check(operation)


class VectorFileTest(unittest.TestCase):
    def setUp(self):
        generator = gen_vectors.Generator(gen_vectors.SEED)
        generator.build()
        self.cases = generator.cases
        self.text = gen_vectors.DEFAULT_OUTPUT.read_text()

    def test_file_is_current(self):
        self.assertEqual(gen_vectors.encode(self.cases), self.text)

    def test_file_layout(self):
        words = [int(line, 16) for line in self.text.split()]
        self.assertEqual(words[0], len(self.cases))
        position = 1
        for operation, registers in self.cases:
            word = words[position]
            fields = [word & 0xF, word >> 4 & 3, word >> 6 & 3, word >> 8 & 0xFFF, word >> 20 & 31,
                      word >> 25 & 31, word >> 30 & 31, word >> 35 & 63]
            self.assertEqual(fields, [operation.op, operation.sew, operation.lmul, operation.vl, operation.vd,
                                      operation.vs1, operation.vs2, operation.tag])
            self.assertEqual(words[position + 1], operation.scalar)
            sources = word >> 41 & 0x7F
            returns = word >> 48 & 0xFF
            self.assertEqual(sources, len(vpr.source_beats(operation, registers)))
            self.assertEqual(returns, len(vpr.return_beats(operation, registers)))
            position += 2 + 9 * sources + 10 * returns
        self.assertEqual(position, len(words))


class SerialOrderTest(unittest.TestCase):
    def test_spaced_operations_pass(self):
        self.assertEqual(vpr.serial_order_misses([(10, 42), (54, 86), (98, 99)]), [])

    def test_overlapped_operations_fail(self):
        # Back to back, the younger's first beat comes in the cycle of the
        # elder's issue_done pulse.
        self.assertEqual(vpr.serial_order_misses([(10, 42), (42, 74), (80, 90)]), [1])

    def test_mode_bits(self):
        self.assertEqual((vpr.MODE_ISSUE_HOLD, vpr.MODE_SERIAL), (0, 1))


if __name__ == "__main__":
    unittest.main()
