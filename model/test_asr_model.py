# ----------------------------------------------------------------------
# test_asr_model.py : checks of the reference and cycle models
# ----------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asr_model as asr
import asr_throughput as cycle_model

PASID_A = 0x01034
PASID_B = 0x02034
PASID_C = 0x00077
TABLE_A = 0x00_1234_5000
TABLE_B = 0x00_4321_0000
TABLE_C = 0x00_0777_0000


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def descriptor(pasid, granule, **values):
    return asr.WayWord(pasid=pasid, granule_high=granule >> 10, **values).pack()


def request(pasid, granule, page=0, low=0, rtag=0x5a5, attr=0b0000001):
    va = granule << 21 | page << 12 | low
    return asr.Request(pasid=pasid, va=va, rtag=rtag, attr=attr).pack()


def write_context(block, pasid, table):
    return asr.apply_command(block, asr.command_word(asr.OP_CTX_WRITE, pasid=pasid, table=table))


def status(word):
    return asr.Response.unpack(word).status


class Fixture(unittest.TestCase):
    def setUp(self):
        self.block = asr.Resolver()
        write_context(self.block, PASID_A, TABLE_A)

    def fetches(self):
        return len(self.block.fetches)


# ----------------------------------------------------------------------
# Word layouts
# ----------------------------------------------------------------------

class WordTest(unittest.TestCase):
    def test_fields_fill_their_words(self):
        request = asr.Request(pasid=(1 << 20) - 1, va=(1 << 57) - 1, rtag=0xfff, attr=0x7f)
        self.assertEqual(request.pack(), (1 << 96) - 1)
        response = asr.Response(rtag=0xfff, status=7, home=3, target=0xfff, perm=7,
                                pa=(1 << 52) - 1, attr=0x7f)
        self.assertEqual(response.pack(), (1 << 91) - 1)
        way = asr.WayWord(pasid=(1 << 20) - 1, granule_high=(1 << 26) - 1, epoch=0xff, home=3,
                          target=0xfff, base=(1 << 31) - 1, lower=511, upper=511, perm=7,
                          ecc=0xff)
        self.assertEqual(way.pack(), (1 << 128) - 1)
        context = asr.ContextEntry(valid=1, ctag=0xfff, epoch=0xff, table=(1 << 40) - 1)
        self.assertEqual(context.pack(), (1 << 61) - 1)

    def test_round_trip(self):
        rng = random.Random(9)
        for _ in range(200):
            request = asr.Request.unpack(rng.getrandbits(96))
            self.assertEqual(asr.Request.unpack(request.pack()), request)
            way = asr.WayWord.unpack(rng.getrandbits(128))
            self.assertEqual(asr.WayWord.unpack(way.pack()), way)
            response = asr.Response.unpack(rng.getrandbits(91))
            self.assertEqual(asr.Response.unpack(response.pack()), response)
            context = asr.ContextEntry.unpack(rng.getrandbits(61))
            self.assertEqual(asr.ContextEntry.unpack(context.pack()), context)

    def test_field_positions(self):
        word = asr.Request(pasid=0x12345, va=0x1_0000_0020_0abc, rtag=0x9a, attr=0x41).pack()
        self.assertEqual(asr.field(word, 19, 0), 0x12345)
        self.assertEqual(asr.field(word, 76, 20), 0x1_0000_0020_0abc)
        self.assertEqual(asr.field(word, 88, 77), 0x9a)
        self.assertEqual(asr.field(word, 95, 89), 0x41)
        self.assertEqual(asr.ContextEntry(ctag=1).pack(), 1 << 1)
        self.assertEqual(asr.ContextEntry(epoch=1).pack(), 1 << 13)
        self.assertEqual(asr.ContextEntry(table=1).pack(), 1 << 21)
        self.assertEqual(asr.WayWord(pasid=0, granule_high=0, home=1, upper=0, perm=0).pack(),
                         1 << 54)
        self.assertEqual(asr.Response(rtag=0, status=1).pack(), 1 << 12)


# ----------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------

class HashTest(unittest.TestCase):
    def test_known_indices(self):
        self.assertEqual(asr.hash(0, 0x3ff), 0x3ff)
        self.assertEqual(asr.hash(0x00401, 0x345), 0x345)
        self.assertEqual(asr.hash(0, 0x12345), 0x30d)
        self.assertEqual(asr.hash(1, 0), 1)
        self.assertEqual(asr.hash(0, 1 << 30), 1)
        self.assertEqual(asr.hash(0, 1 << 20 | 1 << 10), 0)

    def test_low_granule_bits_recovered(self):
        rng = random.Random(7)
        for _ in range(20000):
            pasid = rng.getrandbits(20)
            granule = rng.getrandbits(36)
            bank = asr.bank_of(pasid, granule)
            set_index = asr.set_of(pasid, granule)
            tag = asr.key_tag(pasid, granule)
            self.assertLess(set_index, asr.SETS)
            self.assertEqual(asr.granule_from(bank, set_index, tag), granule)

    def test_spread_over_banks(self):
        rng = random.Random(8)
        counts = [0] * asr.BANKS
        for _ in range(40000):
            counts[asr.bank_of(rng.getrandbits(20), rng.getrandbits(36))] += 1
        for count in counts:
            self.assertAlmostEqual(count / 10000, 1.0, delta=0.05)


# ----------------------------------------------------------------------
# SEC-DED
# ----------------------------------------------------------------------

class EccTest(unittest.TestCase):
    def words(self, count, seed):
        rng = random.Random(seed)
        data = [0, asr.DATA_MASK] + [rng.getrandbits(asr.DATA_BITS) for _ in range(count - 2)]
        return [asr.with_ecc(value) for value in data]

    def test_positions(self):
        self.assertEqual(asr.ECC_POSITIONS[:5], (3, 5, 6, 7, 9))
        self.assertEqual(asr.ECC_POSITIONS[-1], 127)
        self.assertEqual(len(set(asr.ECC_POSITIONS)), asr.DATA_BITS)

    def test_clean_words(self):
        for word in self.words(64, 11):
            self.assertTrue(asr.ecc_check(word).clean)

    def test_every_single_flip(self):
        for word in self.words(16, 12):
            for bit in range(asr.WORD_BITS):
                check = asr.ecc_check(word ^ 1 << bit)
                self.assertFalse(check.clean, bit)
                self.assertTrue(check.single, bit)
                if bit < asr.DATA_BITS:
                    self.assertEqual(check.syndrome, asr.ECC_POSITIONS[bit])
                elif bit < asr.WORD_BITS - 1:
                    self.assertEqual(check.syndrome, 1 << (bit - asr.DATA_BITS))
                else:
                    self.assertEqual(check.syndrome, 0)

    def test_every_double_flip(self):
        for word in self.words(6, 13):
            for first in range(asr.WORD_BITS):
                for second in range(first + 1, asr.WORD_BITS):
                    check = asr.ecc_check(word ^ 1 << first ^ 1 << second)
                    self.assertFalse(check.clean, (first, second))
                    self.assertTrue(check.double, (first, second))


# ----------------------------------------------------------------------
# Result rules
# ----------------------------------------------------------------------

class ResultTest(Fixture):
    granule = 0x9_8765_4321

    def store(self, **values):
        self.block.memory.write(TABLE_A, self.granule, descriptor(PASID_A, self.granule, **values))

    def test_ok_word(self):
        self.store(home=asr.HOME_PEER, target=0xabc, base=0x5555_1234, lower=4, upper=9, perm=0b011)
        word = asr.resolve(self.block, request(PASID_A, self.granule, page=7, low=0x9f3,
                                               rtag=0x8e1, attr=0b1010011))
        result = asr.Response.unpack(word)
        self.assertEqual(result.status, asr.STATUS_OK)
        self.assertEqual(result.rtag, 0x8e1)
        self.assertEqual(result.attr, 0b1010011)
        self.assertEqual(result.home, asr.HOME_PEER)
        self.assertEqual(result.target, 0xabc)
        self.assertEqual(result.perm, 0b011)
        self.assertEqual(result.pa, 0x5555_1234 << 21 | 7 << 12 | 0x9f3)
        self.assertEqual(word >> 91, 0)

    def test_descriptor_fault_first(self):
        self.store(home=asr.HOME_RESERVED, target=0x123, base=0x77, lower=5, upper=6, perm=0)
        word = asr.resolve(self.block, request(PASID_A, self.granule, page=9, attr=0b111))
        self.assertEqual(word, asr.Response(rtag=0x5a5, status=asr.STATUS_DESC_FAULT,
                                            attr=0b111).pack())

    def test_reserved_home_is_cached(self):
        self.store(home=asr.HOME_RESERVED)
        asr.resolve(self.block, request(PASID_A, self.granule))
        word = asr.resolve(self.block, request(PASID_A, self.granule))
        self.assertEqual(status(word), asr.STATUS_DESC_FAULT)
        self.assertEqual(self.fetches(), 1)

    def test_bounds_before_permission(self):
        self.store(lower=5, upper=6, perm=0)
        word = asr.resolve(self.block, request(PASID_A, self.granule, page=9, attr=0b111))
        self.assertEqual(status(word), asr.STATUS_BOUNDS)

    def test_bounds_edges(self):
        self.store(lower=5, upper=300)
        expected = {4: asr.STATUS_BOUNDS, 5: asr.STATUS_OK, 300: asr.STATUS_OK,
                    301: asr.STATUS_BOUNDS}
        for page, code in expected.items():
            self.assertEqual(status(asr.resolve(self.block, request(PASID_A, self.granule,
                                                                    page=page))), code)

    def test_permission(self):
        self.store(perm=0b101)
        cases = {0b0000000: asr.STATUS_OK, 0b1111101: asr.STATUS_OK,
                 0b0000010: asr.STATUS_PERMISSION, 0b0000111: asr.STATUS_PERMISSION}
        for attr, code in cases.items():
            word = asr.resolve(self.block, request(PASID_A, self.granule, attr=attr))
            self.assertEqual(status(word), code)
            self.assertEqual(asr.Response.unpack(word).attr, attr)

    def test_context_fault(self):
        self.store()
        for pasid in (PASID_B, PASID_C):
            word = asr.resolve(self.block, request(pasid, self.granule, rtag=0x3c3, attr=0x55))
            self.assertEqual(word, asr.Response(rtag=0x3c3, status=asr.STATUS_CTX_FAULT,
                                                attr=0x55).pack())
        self.assertEqual(self.fetches(), 0)

    def test_fill_error_not_installed(self):
        self.block.memory.write(TABLE_A, self.granule, descriptor(PASID_A, self.granule), error=1)
        for _ in range(2):
            word = asr.resolve(self.block, request(PASID_A, self.granule))
            self.assertEqual(word, asr.Response(rtag=0x5a5, status=asr.STATUS_FILL_ERROR,
                                                attr=1).pack())
        self.assertEqual(self.fetches(), 2)

    def test_unmapped_not_installed(self):
        self.block.memory.write(TABLE_A, self.granule, descriptor(PASID_A, self.granule ^ 1 << 35))
        for _ in range(2):
            word = asr.resolve(self.block, request(PASID_A, self.granule))
            self.assertEqual(status(word), asr.STATUS_UNMAPPED)
        self.assertEqual(self.fetches(), 2)

    def test_fetch_address(self):
        self.store()
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.assertEqual(self.block.fetches, [((TABLE_A << 12) + (self.granule << 4)) >> 4])
        fetch = asr.fetch_word(0x55, TABLE_A, self.granule)
        self.assertEqual(fetch & 0x7f, 0x55)
        self.assertEqual(fetch >> 7, self.block.fetches[0])
        self.assertEqual(fetch >> 55, 0)

    def test_hit_after_fill(self):
        self.store(base=0x42)
        first = asr.resolve(self.block, request(PASID_A, self.granule))
        second = asr.resolve(self.block, request(PASID_A, self.granule))
        self.assertEqual(first, second)
        self.assertEqual(self.fetches(), 1)

    def test_installed_word_carries_context_epoch(self):
        self.store(epoch=0x99)
        for _ in range(2):
            asr.apply_command(self.block, asr.command_word(asr.OP_INV_PASID, pasid=PASID_A))
        asr.resolve(self.block, request(PASID_A, self.granule))
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.assertEqual(self.fetches(), 1)
        bank = self.block.banks[asr.bank_of(PASID_A, self.granule)]
        way = bank.lookup(asr.set_of(PASID_A, self.granule),
                          asr.key_tag(PASID_A, self.granule), 3)
        self.assertTrue(asr.ecc_check(way.word).clean)

    def test_ecc_error_refetches(self):
        self.store(base=0x1234)
        expected = asr.resolve(self.block, request(PASID_A, self.granule))
        bank = self.block.banks[asr.bank_of(PASID_A, self.granule)]
        set_index = asr.set_of(PASID_A, self.granule)
        way = bank.lookup(set_index, asr.key_tag(PASID_A, self.granule), 1)
        for flips in (1 << 80, 1 << 70 | 1 << 121, 1 << 127):
            way.word ^= flips
            self.assertEqual(asr.resolve(self.block, request(PASID_A, self.granule)), expected)
            self.assertTrue(way.valid)
            self.assertTrue(asr.ecc_check(way.word).clean)
        self.assertEqual(self.fetches(), 4)
        self.assertEqual(sum(item.valid for item in bank.sets[set_index]), 1)


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

class CommandTest(Fixture):
    granule = 0x1_2345_6789

    def setUp(self):
        super().setUp()
        self.block.memory.write(TABLE_A, self.granule, descriptor(PASID_A, self.granule))

    def command(self, opcode, **values):
        return asr.apply_command(self.block, asr.command_word(opcode, **values))

    def valid_ways(self):
        return sum(bank.valid_count() for bank in self.block.banks)

    def test_completion_words(self):
        for seq, opcode in enumerate((asr.OP_INV_ALL, asr.OP_INV_PASID, asr.OP_CTX_CLEAR), 1):
            self.assertEqual(asr.completion_fields(self.command(opcode, pasid=PASID_C)),
                             (seq, opcode, asr.CPL_DONE))

    def test_sequence_wraps(self):
        self.block.seq = asr.SEQ_MASK
        self.assertEqual(asr.completion_fields(self.command(asr.OP_INV_ALL)),
                         (asr.SEQ_MASK, asr.OP_INV_ALL, asr.CPL_DONE))
        self.assertEqual(asr.completion_fields(self.command(asr.OP_CTX_CLEAR, pasid=PASID_C)),
                         (0, asr.OP_CTX_CLEAR, asr.CPL_DONE))
        self.assertEqual(asr.completion_fields(self.command(6)), (1, 6, asr.CPL_UNKNOWN))

    def test_unknown_opcodes(self):
        asr.resolve(self.block, request(PASID_A, self.granule))
        before = [entry.pack() for entry in self.block.contexts]
        for seq, opcode in enumerate((0, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15), 1):
            completion = asr.apply_command(self.block, opcode | PASID_A << 4 | TABLE_A << 24)
            self.assertEqual(asr.completion_fields(completion), (seq, opcode, asr.CPL_UNKNOWN))
        self.assertEqual([entry.pack() for entry in self.block.contexts], before)
        self.assertEqual(self.valid_ways(), 1)

    def test_context_write(self):
        entry = self.block.context(PASID_A)
        self.assertEqual((entry.valid, entry.ctag, entry.epoch, entry.table),
                         (1, PASID_A >> 8, 1, TABLE_A))
        self.assertEqual(entry.pack() >> 61, 0)

    def test_context_clear(self):
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.command(asr.OP_CTX_CLEAR, pasid=PASID_A)
        entry = self.block.context(PASID_A)
        self.assertEqual((entry.valid, entry.epoch), (0, 2))
        self.assertEqual(status(asr.resolve(self.block, request(PASID_A, self.granule))),
                         asr.STATUS_CTX_FAULT)

    def test_invalidate_key(self):
        neighbour = self.granule ^ 1 << 10 ^ 1
        self.assertEqual(asr.hash(PASID_A, neighbour), asr.hash(PASID_A, self.granule))
        self.block.memory.write(TABLE_A, neighbour, descriptor(PASID_A, neighbour))
        asr.resolve(self.block, request(PASID_A, self.granule))
        asr.resolve(self.block, request(PASID_A, neighbour))
        self.command(asr.OP_INV_KEY, pasid=PASID_A, granule=self.granule)
        self.assertEqual(self.valid_ways(), 1)
        asr.resolve(self.block, request(PASID_A, neighbour))
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.assertEqual(self.fetches(), 3)

    def test_invalidate_pasid(self):
        write_context(self.block, PASID_C, TABLE_C)
        self.block.memory.write(TABLE_C, self.granule, descriptor(PASID_C, self.granule))
        asr.resolve(self.block, request(PASID_A, self.granule))
        asr.resolve(self.block, request(PASID_C, self.granule))
        self.command(asr.OP_INV_PASID, pasid=PASID_A)
        self.assertEqual(self.block.context(PASID_A).epoch, 2)
        asr.resolve(self.block, request(PASID_C, self.granule))
        self.assertEqual(self.fetches(), 2)
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.assertEqual(self.fetches(), 3)

    def test_invalidate_all(self):
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.command(asr.OP_INV_ALL)
        self.assertEqual(self.valid_ways(), 0)
        self.assertEqual(self.block.context(PASID_A).epoch, 1)

    def test_epoch_wrap_clears_every_way(self):
        write_context(self.block, PASID_C, TABLE_C)
        self.block.memory.write(TABLE_C, self.granule, descriptor(PASID_C, self.granule))
        for _ in range(253):
            self.command(asr.OP_INV_PASID, pasid=PASID_A)
        self.assertEqual(self.block.context(PASID_A).epoch, 254)

        asr.resolve(self.block, request(PASID_A, self.granule))
        asr.resolve(self.block, request(PASID_C, self.granule))
        self.command(asr.OP_INV_PASID, pasid=PASID_A)
        self.assertEqual(self.block.context(PASID_A).epoch, 255)
        self.assertEqual(self.valid_ways(), 2)

        self.command(asr.OP_INV_PASID, pasid=PASID_A)
        self.assertEqual(self.block.context(PASID_A).epoch, 0)
        self.assertEqual(self.valid_ways(), 0)
        asr.resolve(self.block, request(PASID_C, self.granule))
        self.assertEqual(self.fetches(), 3)

    def test_context_write_over_other_pasid(self):
        self.assertEqual(PASID_A & 0xff, PASID_B & 0xff)
        self.block.memory.write(TABLE_B, self.granule, descriptor(PASID_B, self.granule, base=0xb))
        asr.resolve(self.block, request(PASID_A, self.granule))

        write_context(self.block, PASID_B, TABLE_B)
        entry = self.block.context(PASID_B)
        self.assertEqual((entry.valid, entry.ctag, entry.epoch, entry.table),
                         (1, PASID_B >> 8, 2, TABLE_B))
        self.assertEqual(status(asr.resolve(self.block, request(PASID_A, self.granule))),
                         asr.STATUS_CTX_FAULT)
        word = asr.resolve(self.block, request(PASID_B, self.granule))
        self.assertEqual(asr.Response.unpack(word).pa >> 21, 0xb)

        write_context(self.block, PASID_A, TABLE_A)
        self.assertEqual(self.block.context(PASID_A).epoch, 3)
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.assertEqual(self.fetches(), 3)

    def test_core_reset(self):
        asr.resolve(self.block, request(PASID_A, self.granule))
        self.block.reset_core()
        self.assertEqual(self.valid_ways(), 0)
        self.assertEqual(self.block.context(PASID_A).pack(), 0)
        self.assertEqual(asr.completion_fields(self.command(asr.OP_INV_ALL))[0], 0)


# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

class ThroughputTest(unittest.TestCase):
    settings = cycle_model.Settings(cycles=30000)

    def test_sustained(self):
        self.assertGreaterEqual(cycle_model.sustained(self.settings).resolutions_per_cycle, 2.4)

    def test_peak(self):
        self.assertGreaterEqual(cycle_model.peak(self.settings).resolutions_per_cycle, 4.0)

    def test_hit_latency(self):
        self.assertLessEqual(cycle_model.latency(self.settings).hit_latency_max, 9)

    # Largest tracker and a slow fabric that grants enough fetch credits
    def test_sustained_deep(self):
        settings = cycle_model.Settings(cycles=30000, tracker_entries=112, fill_latency=224,
                                        fetch_credits=32)
        self.assertGreaterEqual(cycle_model.sustained(settings).resolutions_per_cycle, 2.4)


if __name__ == "__main__":
    unittest.main()
