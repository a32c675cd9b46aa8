# Reference model self-tests

import contextlib
import io
import os
import random
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import utx_ref as ref

CASES = os.path.join(HERE, "..", "tests", "cases")


def regular_table(seed, per_column=2):
    """A valid table with per_column entries in every column and random rows and shifts."""
    rng = random.Random(seed)
    table = []
    for column in range(ref.COLUMNS):
        rows = rng.sample(range(ref.ROWS), per_column)
        for index, row in enumerate(rows):
            table.append(ref.make_entry(rng.randrange(256), row, column,
                                        column_last=index == per_column - 1))
    table[-1] |= 1 << 19
    return table


def random_blocks(rng, count, idle_share=0.0):
    blocks = []
    for _ in range(count):
        if rng.random() < idle_share:
            blocks.append(ref.IDLE_BLOCK)
        elif rng.random() < 0.8:
            blocks.append(ref.data_block(rng.getrandbits(64)))
        else:
            blocks.append(ref.control_block(rng.choice([0x1E, 0x33, 0x78, 0x87, 0xFF]),
                                            rng.getrandbits(56)))
    return blocks


def read_hex(name):
    values = []
    with open(os.path.join(CASES, name)) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


class Blocks(unittest.TestCase):

    def test_idle_block(self):
        self.assertEqual(ref.IDLE_BLOCK, 0x79)
        self.assertTrue(ref.is_control(ref.IDLE_BLOCK))
        self.assertEqual(ref.block_type(ref.IDLE_BLOCK), 0x1E)

    def test_data_and_control(self):
        self.assertEqual(ref.data_block(1), 0b110)
        self.assertEqual(ref.data_block((1 << 64) - 1), (1 << 66) - 2)
        self.assertEqual(ref.control_block(0x87, 1), 0x61D)

    def test_header_by_hand(self):
        # 01 | C3 << 2 | 1234 << 10 | 6 << 26 | 5 << 36
        word = ref.pack_header(0x1234, 6, 5)
        self.assertEqual(word, 0x501848D30D)
        self.assertEqual(ref.unpack_header(word), (0x1234, 6, 5))
        self.assertIsNone(ref.unpack_header(ref.IDLE_BLOCK))
        self.assertIsNone(ref.unpack_header(ref.data_block(0xC3 << 0)))

    def test_header_position_wraps(self):
        word = ref.pack_header(0xFFFF, 1022, (1 << 30) + 7)
        self.assertEqual(ref.unpack_header(word), (0xFFFF, 1022, 7))
        self.assertEqual(word >> 66, 0)


class Columns(unittest.TestCase):

    def test_column_count(self):
        self.assertEqual([ref.columns_for_blocks(b) for b in (0, 1, 3, 4, 10, 217, 218, 220)],
                         [0, 1, 1, 2, 3, 56, 57, 57])

    def test_block_bits_by_hand(self):
        # block 3 bits 58 and 65 are information bits 256 and 263, column 1 bits 0 and 7
        blocks = [0, 0, 0, (1 << 65) | (1 << 58)]
        self.assertEqual(ref.info_columns(blocks), [0, 0x81])
        blocks = [0, 1 << 1]
        self.assertEqual(ref.info_columns(blocks), [1 << 67])

    def test_full_codeword_tail_zero(self):
        blocks = [(1 << 66) - 1] * 220
        columns = ref.info_columns(blocks)
        self.assertEqual(len(columns), 57)
        self.assertEqual(columns[56], (1 << (14520 - 56 * 256)) - 1)

    def test_rot_by_hand(self):
        self.assertEqual(ref.rot(1, 1), 1 << 255)
        self.assertEqual(ref.rot(2, 1), 1)
        self.assertEqual(ref.rot(1, 255), 2)
        self.assertEqual(ref.rot(1 << 255, 255), 1)
        self.assertEqual(ref.rot(1 << 200, 100), 1 << 100)
        self.assertEqual(ref.rot(0x79, 0), 0x79)
        self.assertEqual(ref.rot(0x79, 1), 0x3C | (1 << 255))


class Parity(unittest.TestCase):

    def test_single_entry_by_hand(self):
        # idle block rotated by 1 into row 2: bit 0 moves to bit 255
        table = [ref.make_entry(1, 2, 0, True, True)]
        parity = ref.encode(table, ref.info_columns([ref.IDLE_BLOCK]))
        self.assertEqual(parity.rows[2], 0x8000000000000000_0000000000000000_0000000000000000_000000000000003C)
        self.assertEqual(parity.touched, 0b100)
        words = ref.codeword_words(table, [ref.IDLE_BLOCK])
        self.assertEqual(len(words), 46)
        self.assertEqual(words[:4], [0x79, 0, 0, 0])
        self.assertEqual(words[4:6], [0, 0])
        self.assertEqual(words[6:10], [0x3C, 0, 0, 0x8000000000000000])
        self.assertEqual(words[10:], [0] * 36)

    def test_two_columns_by_hand(self):
        # U0 = 0, U1 = 0x81; row 5 = rot(U1, 4), row 7 = rot(U1, 255)
        table = [ref.make_entry(0, 5, 0, True),
                 ref.make_entry(4, 5, 1),
                 ref.make_entry(255, 7, 1, True, True)]
        blocks = [0, 0, 0, (1 << 65) | (1 << 58)]
        parity = ref.encode(table, ref.info_columns(blocks))
        self.assertEqual(parity.rows[5], (1 << 252) | (1 << 3))
        self.assertEqual(parity.rows[7], 0x102)
        self.assertEqual(parity.touched, (1 << 5) | (1 << 7))
        self.assertEqual(parity.processed, 3)
        words = ref.codeword_words(table, blocks)
        self.assertEqual(len(words), 50)
        self.assertEqual(words[4:8], [0x81, 0, 0, 0])
        self.assertEqual(words[22:26], [8, 0, 0, 0x1000000000000000])
        self.assertEqual(words[30:34], [0x102, 0, 0, 0])
        self.assertEqual(sum(1 for w in words if w), 4)

    def test_same_row_accumulates_by_hand(self):
        # row 3 = rot(U0, 0) xor rot(U0, 8); the low byte of rot(U0, 8) wraps to bits 255:248
        table = [ref.make_entry(0, 3, 0), ref.make_entry(8, 3, 0, True, True)]
        parity = ref.encode(table, [0x7979])
        self.assertEqual(parity.rows[3], (0x79 << 248) | 0x7900)

    def test_punctured_rows(self):
        # row 0 and row 1 bits 127:0 are never sent
        table = [ref.make_entry(0, 0, 0), ref.make_entry(0, 1, 0, True, True)]
        column = (1 << 255) | (1 << 128) | (1 << 127) | 1
        words = ref.parity_words(ref.encode(table, [column]))
        self.assertEqual(words[:2], [1, 1 << 63])
        self.assertEqual(words[2:], [0] * 40)

    def test_full_codeword_words(self):
        rng = random.Random(5)
        table = regular_table(6)
        blocks = random_blocks(rng, 220)
        words = ref.codeword_words(table, blocks)
        self.assertEqual(len(words), 270)
        info = sum(w << (64 * i) for i, w in enumerate(words[:228]))
        self.assertEqual(info, ref.info_bits(blocks))


class TablesOutsideRules(unittest.TestCase):

    def test_missing_column_last_keeps_register_by_hand(self):
        # the second entry follows one without column_last, so it rotates U0, not U1
        table = [ref.make_entry(0, 0, 0), ref.make_entry(0, 3, 1, True, True)]
        parity = ref.encode(table, [0x5, 0x30])
        self.assertEqual(parity.rows[3], 0x5)
        self.assertEqual(parity.rows[0], 0x5)

    def test_early_column_last_reloads(self):
        table = [ref.make_entry(0, 2, 0, True), ref.make_entry(1, 4, 0, True, True)]
        parity = ref.encode(table, [0x6])
        self.assertEqual(parity.rows[4], 0x3)

    def test_row_out_of_range_skipped(self):
        table = [ref.make_entry(0, 12, 0), ref.make_entry(0, 15, 0), ref.make_entry(0, 2, 0, True, True)]
        parity = ref.encode(table, [0x9])
        self.assertEqual(parity.skips, 2)
        self.assertEqual(parity.touched, 0b100)
        self.assertEqual(parity.rows[2], 0x9)

    def test_stop_before_column_m(self):
        table = [ref.make_entry(0, 2, 0, True), ref.make_entry(0, 3, 1, True),
                 ref.make_entry(0, 4, 0, True, True)]
        parity = ref.encode(table, [0x1])
        self.assertEqual(parity.processed, 1)
        self.assertEqual(parity.touched, 0b100)
        parity = ref.encode(table, [0x1, 0x2])
        self.assertEqual(parity.processed, 3)
        self.assertEqual(parity.rows[4], 0x1)

    def test_column_out_of_range_stops(self):
        table = [ref.make_entry(0, 2, 0, True), ref.make_entry(0, 3, 60, True),
                 ref.make_entry(0, 4, 0, True, True)]
        parity = ref.encode(table, [0x1] * 57)
        self.assertEqual(parity.processed, 1)
        self.assertEqual(parity.skips, 0)

    def test_stop_after_table_last(self):
        table = [ref.make_entry(0, 2, 0, True, True), ref.make_entry(0, 3, 0, True)]
        self.assertEqual(ref.encode(table, [0x1]).touched, 0b100)

    def test_stop_after_address_255(self):
        table = [ref.make_entry(s, 11, 0) for s in range(256)]
        parity = ref.encode(table, [0x1])
        self.assertEqual(parity.processed, 256)
        expected = 0
        for s in range(256):
            expected ^= ref.rot(1, s)
        self.assertEqual(parity.rows[11], expected)
        self.assertEqual(expected, ref.MASK256)

    def test_zero_columns(self):
        parity = ref.encode(regular_table(1), [])
        self.assertEqual((parity.rows, parity.touched, parity.processed), ([0] * 12, 0, 0))
        words = ref.codeword_words(regular_table(1), [])
        self.assertEqual(words, [0] * 42)

    def test_rule_check(self):
        self.assertEqual(ref.table_violations(regular_table(2)), [])
        broken = regular_table(2)
        broken[0] = ref.make_entry(0, 12, 0)
        self.assertTrue(ref.table_violations(broken))
        broken = regular_table(2)
        broken[-1] &= ~(1 << 19)
        self.assertIn("no table_last", ref.table_violations(broken))
        broken = regular_table(2)
        broken[1] &= ~(1 << 18)
        self.assertTrue(any("column_last" in p for p in ref.table_violations(broken)))
        broken = regular_table(2)
        del broken[0]
        self.assertIn("column 0 has 1 entries", ref.table_violations(broken))


class Scrambler(unittest.TestCase):

    def test_first_bits_by_hand(self):
        # p[0..57] = 1, p[58..96] = 0, p[97..115] = 1, p[116..135] = 0, p[136] = 1
        self.assertEqual(ref.scrambler_words(2), [0x03FFFFFFFFFFFFFF, 0x000FFFFE00000000])
        bits = ref.scrambler_bits_slow(137)
        self.assertEqual(bits[:58], [1] * 58)
        self.assertEqual(bits[58:97], [0] * 39)
        self.assertEqual(bits[97:116], [1] * 19)
        self.assertEqual(bits[116:136], [0] * 20)
        self.assertEqual(bits[136], 1)

    def test_fast_matches_recurrence(self):
        count = 300
        bits = ref.scrambler_bits_slow(64 * count)
        words = ref.scrambler_words(count)
        for n, bit in enumerate(bits):
            self.assertEqual((words[n // 64] >> (n % 64)) & 1, bit, n)

    def test_runs_across_codewords(self):
        table = regular_table(3)
        rng = random.Random(4)
        first = random_blocks(rng, 220)
        second = random_blocks(rng, 7)
        words = ref.burst_words(table, [first, second], 4)
        body = words[5:-1]
        sequence = ref.scrambler_words(270 + 50)
        plain = ref.codeword_words(table, first) + ref.codeword_words(table, second)
        self.assertEqual(body, [a ^ b for a, b in zip(plain, sequence)])
        self.assertEqual(ref.scramble(plain[270:], 270), body[270:])


class Grants(unittest.TestCase):

    def test_capacity_by_hand(self):
        # D = floor(66 L / 64) - SP - 2, f = D // 270, R = D - 270 f, t = (R - 42) // 4
        self.assertEqual(ref.capacity(0, 32), 0)
        self.assertEqual(ref.capacity(77, 32), 0)      # D = 45
        self.assertEqual(ref.capacity(78, 32), 3)      # D = 46, t = 1
        self.assertEqual(ref.capacity(100, 32), 23)    # D = 69, t = 6
        self.assertEqual(ref.capacity(300, 32), 220)   # D = 275, R = 5
        self.assertEqual(ref.capacity(350, 32), 231)   # D = 326, R = 56, t = 3
        self.assertEqual(ref.capacity(100, 4), 50)     # D = 97, t = 13
        self.assertEqual(ref.capacity(65535, 32), 55003)  # D = 67548, f = 250, R = 48, t = 1
        self.assertEqual(ref.capacity(65535, 255), 54830)  # D = 67325, f = 249, R = 95, t = 13

    def test_capacity_fits_lane_time(self):
        for sp in (4, 32, 255):
            for length in range(0, 3000, 7):
                blocks = ref.capacity(length, sp)
                if blocks == 0:
                    continue
                full, last = divmod(blocks, 220)
                words = 270 * full + (4 * ref.columns_for_blocks(last) + 42 if last else 0)
                self.assertLessEqual(64 * (sp + 2 + words), 66 * length, (sp, length))

    def test_checks(self):
        checker = ref.GrantChecker(32)
        self.assertEqual(checker.check(1000, 0, 1015, 500), ref.GRANT_PAST)
        self.assertEqual(checker.check(1000, 0, 1016, 500), ref.GRANT_ACCEPTED)
        self.assertEqual(checker.check(1000, 0, 2515, 500), ref.GRANT_OVERLAP)
        self.assertEqual(checker.check(1000, 1, 2000, 500), ref.GRANT_ACCEPTED)
        self.assertEqual(checker.check(1000, 0, 2516, 77), ref.GRANT_SHORT)
        self.assertEqual(checker.check(1000, 0, 2516, 0), ref.GRANT_SHORT)
        self.assertEqual(checker.check(1000, 0, 2516, 78), ref.GRANT_ACCEPTED)
        self.assertEqual(checker.last_end[0], 2516 + 234)

    def test_checks_wrap(self):
        checker = ref.GrantChecker(32)
        now = 0xFFFFFFF0
        self.assertEqual(checker.check(now, 0, 0x10, 100), ref.GRANT_ACCEPTED)
        self.assertEqual(checker.last_end[0], 0x10 + 300)
        self.assertEqual(checker.check(now, 0, 0x13B, 100), ref.GRANT_OVERLAP)
        self.assertEqual(checker.check(now, 0, 0x13C, 100), ref.GRANT_ACCEPTED)
        self.assertEqual(checker.check(now, 1, now + (1 << 31), 100), ref.GRANT_PAST)
        self.assertEqual(checker.check(now, 1, now + (1 << 31) - 1, 100), ref.GRANT_ACCEPTED)

    def test_envelope_length(self):
        self.assertEqual(ref.envelope_length(10, 456), 8)
        self.assertEqual(ref.envelope_length(11, 456), 10)
        self.assertEqual(ref.envelope_length(500, 5), 4)
        self.assertEqual(ref.envelope_length(3, 3), 2)
        self.assertIsNone(ref.envelope_length(2, 456))
        self.assertIsNone(ref.envelope_length(456, 2))


class IdleDeletion(unittest.TestCase):

    def test_forty_per_codeword(self):
        data = [ref.data_block(i) for i in range(400)]
        blocks = [ref.IDLE_BLOCK] * 50 + data[:170] + [ref.IDLE_BLOCK] * 45 + data[170:]
        codewords, deleted = ref.delete_idles(blocks)
        # the first codeword keeps 50 idles after deleting 40, the last 5 fall in the next budget
        self.assertEqual(deleted, 45)
        self.assertEqual(codewords[0], [ref.IDLE_BLOCK] * 10 + data[:170] + [ref.IDLE_BLOCK] * 40)
        self.assertEqual(codewords[1], data[170:390])
        self.assertEqual(codewords[2], data[390:])

    def test_last_of_burst_kept(self):
        header = ref.pack_header(1, 2, 0)
        codewords, deleted = ref.delete_idles([header, ref.IDLE_BLOCK, ref.IDLE_BLOCK])
        self.assertEqual(codewords, [[header, ref.IDLE_BLOCK]])
        self.assertEqual(deleted, 1)

    def test_headers_pass(self):
        header = ref.pack_header(1, 2, 0)
        codewords, deleted = ref.delete_idles([header, ref.IDLE_BLOCK, ref.IDLE_BLOCK, header,
                                               ref.data_block(1), ref.IDLE_BLOCK])
        self.assertEqual(codewords, [[header, header, ref.data_block(1), ref.IDLE_BLOCK]])
        self.assertEqual(deleted, 2)


class RoundTrip(unittest.TestCase):

    def test_single_burst(self):
        table = regular_table(7, 4)
        rng = random.Random(8)
        mac = random_blocks(rng, 600, 0.1)
        grant = ref.Grant(0, 1000, 700, 0x0042)
        lanes, detail = ref.transmit(table, [grant], mac, sp_words=32)
        received = ref.receive(table, lanes, sp_words=32)
        self.assertEqual(received.errors, [])
        self.assertEqual(received.first_position, 0)
        sent = [b for b in detail[0]["blocks"] if not ref.is_idle(b) and not ref.is_header(b)]
        self.assertEqual(received.stream, sent)
        sizes = [len(c) for c in detail[0]["codewords"]]
        self.assertEqual(sizes[:-1], [220, 220])
        self.assertEqual(len(sizes), 3)
        for envelope in received.bursts[0][0]["envelopes"]:
            self.assertEqual(envelope["header"].llid, 0x0042)

    def test_both_lanes(self):
        table = regular_table(9, 3)
        rng = random.Random(10)
        mac = random_blocks(rng, 3000, 0.3)
        grants = [ref.Grant(0, 2000, 600, 1), ref.Grant(1, 2100, 900, 2),
                  ref.Grant(0, 4000, 300, 3), ref.Grant(1, 4800, 80, 4)]
        lanes, detail = ref.transmit(table, grants, mac, sp_words=8, credit=100)
        received = ref.receive(table, lanes, sp_words=8)
        self.assertEqual(received.errors, [])
        taken = sum(1 for d in detail for b in d["blocks"] if not ref.is_header(b))
        expected = [b for b in mac[:taken] if not ref.is_idle(b)]
        self.assertEqual(received.stream, expected)
        self.assertEqual(len(received.bursts[0]), 2)
        self.assertEqual(len(received.bursts[1]), 2)

    def test_capacity_is_filled(self):
        table = regular_table(11)
        for length, sp in ((78, 32), (350, 32), (640, 4), (1200, 16)):
            grant = ref.Grant(0, 0, length, 7)
            blocks = ref.split_stream([grant], [ref.data_block(i) for i in range(5000)], sp)[0][0]
            self.assertLessEqual(len(blocks), ref.capacity(length, sp))
            self.assertGreater(len(blocks), ref.capacity(length, sp) - 3)
            codewords, _ = ref.delete_idles(blocks)
            words = ref.burst_words(table, codewords, sp)
            self.assertLessEqual(64 * len(words), 66 * length)

    def test_empty_last_codeword_and_late_burst(self):
        table = regular_table(12)
        rng = random.Random(13)
        header = ref.pack_header(5, 230, 0)
        first = [header] + random_blocks(rng, 219)
        second = random_blocks(rng, 11)
        for codewords, count in (([first, []], 219), ([first], 219), ([], 0),
                                 ([first, second], 230)):
            words = ref.burst_words(table, codewords, 4)
            lane = [(1, w) for w in ref.lane_words(words)] + [(0, 0)] * 3
            received = ref.receive(table, [lane], sp_words=4)
            self.assertEqual(received.errors, [])
            self.assertEqual(len(received.stream), count)
            sizes = [c["columns"] for c in received.bursts[0][0]["codewords"]]
            self.assertEqual(sizes, [ref.columns_for_blocks(len(c)) for c in codewords])

    def test_receiver_catches_errors(self):
        table = regular_table(14)
        rng = random.Random(15)
        codewords = [[ref.pack_header(5, 230, 0)] + random_blocks(rng, 219), random_blocks(rng, 11)]
        words = ref.burst_words(table, codewords, 4)

        def errors(words64):
            lane = [(1, w) for w in ref.lane_words(words64)]
            return ref.receive(table, [lane], sp_words=4).errors

        self.assertEqual(errors(words), [])
        for index in (5, 5 + 100, 5 + 269, 5 + 270 + 30, len(words) - 2):
            damaged = list(words)
            damaged[index] ^= 1 << 17
            self.assertTrue(any("parity" in e for e in errors(damaged)), index)
        self.assertTrue(errors(words[:-1] + [0]))
        self.assertTrue(errors(words[1:]))
        self.assertTrue(errors(words[:4] + [0] + words[5:]))
        self.assertTrue(any("fit no codeword sizes" in e for e in errors(words[:-2] + words[-1:])))
        self.assertTrue(any("fit no codeword sizes" in e for e in errors(words[:5] + words[-41:])))
        wrong_table = list(table)
        wrong_table[0] ^= 1
        lane = [(1, w) for w in ref.lane_words(words)]
        self.assertTrue(ref.receive(wrong_table, [lane]).errors)

    def test_zero_block_inside_data(self):
        table = regular_table(16)
        blocks = [ref.pack_header(1, 4, 0), ref.data_block(1), 0, ref.data_block(2)]
        lane = [(1, w) for w in ref.lane_words(ref.burst_words(table, [blocks], 4))]
        self.assertTrue(any("zero block" in e for e in ref.receive(table, [lane]).errors))

    def test_zero_fill_column(self):
        # two zero blocks after one data block leave a whole column of fill
        table = regular_table(17)
        blocks = [ref.pack_header(1, 2, 0)] + [ref.data_block(3)] * 2 + [0] * 2
        lane = [(1, w) for w in ref.lane_words(ref.burst_words(table, [blocks], 4))]
        errors = ref.receive(table, [lane]).errors
        self.assertTrue(any("3 blocks in 2 columns" in e for e in errors), errors)

    def test_data_outside_burst(self):
        lane = [(0, 0), (0, 5)]
        self.assertTrue(ref.receive(regular_table(1), [lane]).errors)


class CaseFiles(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(ref.table_violations(read_hex("table_full.hex")), [])
        self.assertEqual(len(read_hex("table_full.hex")), 256)
        self.assertEqual(ref.table_violations(read_hex("table_short.hex")), [])
        problems = ref.table_violations(read_hex("table_rules.hex"))
        print("\n  table_rules.hex breaks: %s" % "; ".join(problems[:6]), file=sys.stderr)
        self.assertTrue(problems)
        touched = 0
        for word in read_hex("table_full.hex"):
            touched |= 1 << ref.decode_entry(word).row
        self.assertEqual(touched, 0xFFF)

    def test_known_answers(self):
        for name, table_name in (("kat_b220", "table_full.hex"), ("kat_b3", "table_full.hex"),
                                 ("kat_b10", "table_full.hex"), ("kat_rules_b220", "table_rules.hex"),
                                 ("kat_rules_b34", "table_rules.hex")):
            table = read_hex(table_name)
            blocks = read_hex(name + "_blocks.hex")
            plain = ref.codeword_words(table, blocks)
            self.assertEqual(read_hex(name + "_plain.hex"), plain, name)
            self.assertEqual(read_hex(name + "_words.hex"), ref.scramble(plain), name)

    def test_burst_file(self):
        table = read_hex("table_full.hex")
        lane = [(1, w) for w in read_hex("kat_burst_lane.hex")]
        received = ref.receive(table, [lane], sp_words=4)
        self.assertEqual(received.errors, [])
        blocks = read_hex("kat_burst_blocks.hex")
        self.assertEqual(received.stream, [b for b in blocks if not ref.is_idle(b) and not ref.is_header(b)])

    def test_files_match_generator(self):
        sys.path.insert(0, CASES)
        import gen_cases
        with tempfile.TemporaryDirectory() as directory:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(directory)
            names = sorted(os.listdir(directory))
            self.assertIn("table_full.hex", names)
            for name in names:
                with open(os.path.join(directory, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                    self.assertEqual(fresh.read(), kept.read(), name)
            kept_names = sorted(n for n in os.listdir(CASES) if n.endswith(".hex"))
            self.assertEqual(kept_names, names)

    def test_touched_rows(self):
        table = read_hex("table_full.hex")
        self.assertEqual(ref.touched_rows(table, 57), set(range(12)))
        self.assertEqual(ref.touched_rows(table, 0), set())
        first = {ref.decode_entry(w).row for w in table if ref.decode_entry(w).column == 0}
        self.assertEqual(ref.touched_rows(table, 1), first)

    def test_capacity_file(self):
        for value in read_hex("capacity.hex"):
            sp, length, blocks = value >> 32, (value >> 16) & 0xFFFF, value & 0xFFFF
            self.assertEqual(ref.capacity(length, sp), blocks, (sp, length))


if __name__ == "__main__":
    unittest.main(verbosity=2)
