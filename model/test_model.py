import os
import random
import struct
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spw_model as model
from spw_model import Schema, VARIABLE


def scan_sequences(stream):
    """(literal count, match length, offset) of every sequence in a stream."""
    out = []
    i = 0
    while i < len(stream):
        token = stream[i]
        i += 1
        count = token >> 4
        if count == 15:
            count += stream[i]
            i += 1
        i += count
        offset = stream[i] | stream[i + 1] << 8
        i += 2
        length = 0
        if offset:
            length = (token & 15) + 4
            if token & 15 == 15:
                length += stream[i]
                i += 1
        out.append((count, length, offset))
    return out


def structured_pages(rng):
    yield bytes(8)
    yield bytes(4096)
    yield bytes(range(256)) * 16
    for period in range(1, 21):
        pattern = bytes(rng.getrandbits(8) for _ in range(period))
        yield (pattern * (4096 // period + 1))[:rng.choice([64, 1000, 4096]) // 8 * 8]
    for _ in range(10):
        vocabulary = [bytes(rng.getrandbits(8) for _ in range(rng.randint(4, 12)))
                      for _ in range(rng.randint(2, 30))]
        out = bytearray()
        while len(out) < 4096:
            out += rng.choice(vocabulary)
        yield bytes(out[:rng.randrange(8, 4097, 8)])


def random_pages(rng, count):
    for _ in range(count):
        length = rng.randrange(8, 4097, 8)
        kind = rng.randrange(4)
        if kind == 0:
            yield bytes(rng.getrandbits(8) for _ in range(length))
        elif kind == 1:
            yield bytes(rng.randrange(3) for _ in range(length))
        elif kind == 2:
            out = bytearray(rng.getrandbits(8) for _ in range(64))
            while len(out) < length:
                if rng.random() < 0.5:
                    start = rng.randrange(len(out))
                    out += out[start:start + rng.randint(1, 300)]
                else:
                    out += bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 20)))
            yield bytes(out[:length])
        else:
            yield bytes((i * rng.randint(1, 9)) % rng.randint(2, 40)
                        for i in range(length))


class SequenceFormat(unittest.TestCase):
    def check_stream(self, page, stream):
        self.assertEqual(model.decode(stream), page)
        self.assertLessEqual(len(stream), 4352)
        for count, length, offset in scan_sequences(stream):
            self.assertLessEqual(count, model.MAX_LITERALS)
            if offset:
                self.assertLess(count, model.MAX_LITERALS)
                self.assertTrue(4 <= length <= model.MAX_MATCH)
                self.assertLessEqual(offset, model.MAX_OFFSET)
            else:
                self.assertGreater(count, 0)

    def test_round_trip_structured(self):
        rng = random.Random(11)
        compressor = model.Compressor()
        for page in structured_pages(rng):
            self.check_stream(page, model.compress_page(page, compressor=compressor))

    def test_round_trip_random_every_compare_width(self):
        rng = random.Random(12)
        for compare_bytes in range(4, 17):
            compressor = model.Compressor(compare_bytes)
            for page in random_pages(rng, 12):
                stream = model.compress_page(page, compressor=compressor)
                self.check_stream(page, stream)

    def test_round_trip_through_writer(self):
        rng = random.Random(13)
        writer = model.Writer()
        writer.write_register(model.REG_SCHEMA, 3)
        writer.write_register(model.REG_COLTYPE[0], 0x341)
        schema = writer.schema
        for _ in range(40):
            rows = rng.randint(1, 40)
            columns = [
                [(rng.random() < 0.2, rng.getrandbits(16).to_bytes(2, "little"))
                 for _ in range(rows)],
                [(False, bytes(rng.randrange(4) for _ in range(rng.randint(0, 40))))
                 for _ in range(rows)],
                [(False, bytes(rng.getrandbits(8) for _ in range(8)))
                 for _ in range(rows)],
            ]
            writer.take_batch(schema, columns)
        writer.flush()
        self.assertGreater(len(writer.pages), 3)
        for page in writer.pages:
            self.check_stream(page.image, page.stream)

    def test_decoder_rejects_bad_streams(self):
        bad = [
            bytes([0x10, 0x41, 0x05, 0x00]),          # offset past the start
            bytes([0x01, 0x00, 0x00]),                # cut short
            bytes([0x11, 0x41, 0x00, 0x00]),          # literal-only with a code
            bytes([0xF0, 0xFF]) + bytes(300),         # second literal extra
        ]
        page = b"".join(model.sequence_bytes(bytes(64)) for _ in range(64))
        self.assertEqual(len(model.decode(page + bytes([0x00, 0xFF, 0x0F]))), 4100)
        bad.append(page + bytes([0x00, 0x00, 0x10]))  # offset 4,096
        for stream in bad:
            with self.assertRaises(model.FormatError):
                model.decode(stream)

    def test_length_codes(self):
        self.assertEqual(model.sequence_bytes(b"x" * 14), b"\xe0" + b"x" * 14 + b"\0\0")
        self.assertEqual(model.sequence_bytes(b"x" * 15), b"\xf0\x00" + b"x" * 15 + b"\0\0")
        self.assertEqual(model.sequence_bytes(b"", 18, 1), b"\x0e\x01\x00")
        self.assertEqual(model.sequence_bytes(b"", 19, 1), b"\x0f\x01\x00\x00")
        self.assertEqual(model.sequence_bytes(b"", 273, 2), b"\x0f\x02\x00\xfe")

    def test_literal_runs_split_at_64(self):
        page = bytes(range(130)) + bytes(range(30, 40)) + bytes(range(200, 208))
        stream = model.pack(page, [(130, 10, 100)])
        self.assertEqual(scan_sequences(stream),
                         [(64, 0, 0), (64, 0, 0), (2, 10, 100), (8, 0, 0)])
        self.assertEqual(model.decode(stream), page)


class HandCases(unittest.TestCase):
    """Pages whose streams were worked out from the compressor rules."""

    def stream(self, page, **options):
        # the streams below were worked out for eight compare bytes
        options.setdefault("compare_bytes", 8)
        compressor = model.Compressor(**options)
        matches, stats = compressor.compress(page)
        return model.pack(page, matches), matches, stats

    def test_zero_page(self):
        # lanes 1 to 3 of group 0 see forwarded candidates 0, 1, 2, all
        # fetch 8 matching bytes, lane 1 wins and extends to the page end
        stream, matches, _ = self.stream(bytes(16))
        self.assertEqual(matches, [(1, 15, 1)])
        self.assertEqual(stream, bytes([0x1B, 0x00, 0x01, 0x00]))

    def test_match_limit_and_restart(self):
        # the first match stops at 273 and the front end restarts at group
        # 68, where lanes 0 and 1 are masked and lane 2 wins again
        stream, matches, _ = self.stream(bytes(304))
        self.assertEqual(matches, [(1, 273, 1), (274, 30, 1)])
        self.assertEqual(stream, bytes([0x1F, 0x00, 0x01, 0x00, 0xFE,
                                        0x0F, 0x01, 0x00, 0x0B]))

    def test_literals_only(self):
        page = bytes(range(72))
        stream, matches, _ = self.stream(page)
        self.assertEqual(matches, [])
        self.assertEqual(stream, bytes([0xF0, 0x31]) + page[:64] + b"\0\0"
                         + bytes([0x80]) + page[64:] + b"\0\0")

    def chain_page(self):
        first = 0x44332211
        delta = 0x155
        second = first ^ (delta | delta << 11)
        x = first.to_bytes(4, "little")
        y = second.to_bytes(4, "little")
        page = (x + bytes(range(0x90, 0x94)) + y + bytes(range(0xA0, 0xA4))
                + x + bytes(range(0xB0, 0xBC)))
        return page, first, second

    def test_chain_candidate(self):
        # the word at 16 shares its bucket with the other pattern at 8, so the
        # head candidate fails and the chain of group 2 leads back to 0
        page, first, second = self.chain_page()
        self.assertEqual(model.hash_word(first), model.hash_word(second))
        hashes = [model.hash_word(int.from_bytes(page[p:p + 4], "little"))
                  for p in range(len(page) - 3)]
        self.assertEqual(hashes.count(hashes[0]), 3)
        self.assertEqual(hashes.count(hashes[20]), 1)
        stream, matches, stats = self.stream(page)
        self.assertEqual(matches, [(16, 4, 16)])
        self.assertEqual(stats.chain_matches, 1)
        self.assertEqual(stream, bytes([0xF0, 0x01]) + page[:16] + b"\x10\x00"
                         + bytes([0xC0]) + page[20:] + b"\0\0")
        _, matches, _ = self.stream(page, use_chain=False)
        self.assertEqual(matches, [])

    def test_window_read_drops_lane_3(self):
        # 15 repeats 3 for eight bytes, but lane 3 of group 3 loses its head
        # candidate to the window read, so the match starts at 16 with c = 4
        page = bytes(range(0x40, 0x4F)) + bytes(range(0x43, 0x4B)) + bytes(range(0xC0, 0xC9))
        stream, matches, stats = self.stream(page)
        self.assertEqual(matches, [(16, 7, 12)])
        self.assertEqual(stats.window_drops, 1)
        self.assertEqual(stream, bytes([0xF3, 0x01]) + page[:16] + b"\x0c\x00"
                         + bytes([0x90]) + page[23:] + b"\0\0")

    def grant_page(self, lane_zero):
        word = bytes([0x5A, 0x6B, 0x7C, 0x8D])
        return (word + bytes(range(0xE0, 0xEC)) + bytes([lane_zero]) + word
                + bytes(range(0xD0, 0xDB)))

    def test_head_grant_conflict(self):
        # 0x30 puts lane 0 of group 4 into the bank of the repeated word at
        # 17 (bank 2) but another row, so lane 1 is not granted
        def bank(b):
            return (b[0] & 3) ^ ((b[1] >> 3) & 3) ^ ((b[2] >> 6) & 3)

        blocked = self.grant_page(0x30)
        self.assertEqual(bank(blocked[16:20]), bank(blocked[17:21]))
        _, matches, _ = self.stream(blocked)
        self.assertEqual(matches, [])
        free = self.grant_page(0x31)
        self.assertNotEqual(bank(free[16:20]), bank(free[17:21]))
        _, matches, _ = self.stream(free)
        self.assertEqual(matches, [(17, 4, 17)])

    def test_page_tag_hides_previous_page(self):
        page = bytes(range(64)) * 2
        compressor = model.Compressor()
        first = model.pack(page, compressor.compress(page)[0])
        second = model.pack(page, compressor.compress(page)[0])
        self.assertEqual(first, second)
        self.assertEqual(compressor.page_tag, 2)

    def test_page_tag_wraps_after_15_pages(self):
        page = bytes(range(0x20, 0x40))
        shifted = bytes([0xF1, 0xF2, 0xF3, 0xF4]) + page
        for pages_between, expected in ((13, None), (14, 0)):
            compressor = model.Compressor()
            compressor.compress(page)
            for _ in range(pages_between):
                compressor.compress(bytes(8))
            scan = model.PageScan(compressor, shifted)
            scan.front_end(0)
            self.assertEqual(scan.front_end(1).head[0], expected)

    def test_reset_clears_history(self):
        compressor = model.Compressor()
        compressor.compress(bytes(range(64)))
        compressor.clear()
        self.assertEqual(compressor.page_tag, 0)
        self.assertTrue(all(v == model.NO_ENTRY for v in compressor.head))


class BatchLimits(unittest.TestCase):
    def column(self, width, rows, length=0):
        if width == VARIABLE:
            return [(False, bytes(length)) for _ in range(rows)]
        return [(False, bytes(width)) for _ in range(rows)]

    def test_fixed_words(self):
        schema = Schema([8])
        self.assertEqual(model.bank_words(schema, [self.column(8, 252)]), 256)
        self.assertEqual(model.bank_words(schema, [self.column(8, 253)]), 257)
        schema = Schema([1])
        self.assertEqual(model.bank_words(schema, [self.column(1, 1024)]), 144)
        self.assertEqual(model.bank_words(schema, [self.column(1, 65)]), 2 + 9)
        schema = Schema([1] * 32)
        self.assertEqual(model.bank_words(schema, [self.column(1, 56)] * 32), 256)
        self.assertEqual(model.bank_words(schema, [self.column(1, 57)] * 32), 288)
        schema = Schema([2, 4])
        self.assertEqual(model.bank_words(schema, [self.column(2, 5), self.column(4, 5)]),
                         1 + 2 + 1 + 3)

    def test_variable_words(self):
        schema = Schema([VARIABLE])
        self.assertEqual(model.bank_words(schema, [self.column(VARIABLE, 5, 8)]), 1 + 2 + 5)
        self.assertEqual(model.bank_words(schema, [self.column(VARIABLE, 5, 9)]), 1 + 2 + 10)
        self.assertEqual(model.bank_words(schema, [self.column(VARIABLE, 1, 2100)]), 1 + 1 + 263)
        self.assertEqual(model.bank_words(schema, [self.column(VARIABLE, 1, 2032)]), 256)
        nulls = [(True, b"")] * 4
        self.assertEqual(model.bank_words(schema, [nulls]), 2)

    def receive(self, schema, columns, tags=None):
        writer = model.Writer()
        count, coltypes = schema.registers()
        writer.write_register(model.REG_SCHEMA, count)
        for address, value in zip(model.REG_COLTYPE, coltypes):
            writer.write_register(address, value)
        result = writer.take_batch(schema, columns, tags)
        writer.flush()
        return result, writer

    def test_drops(self):
        schema = Schema([8])
        result, writer = self.receive(schema, [self.column(8, 252)])
        self.assertTrue(result.accepted)
        self.assertEqual(writer.pages[0].rows, 252)
        result, writer = self.receive(schema, [self.column(8, 253)])
        self.assertEqual(result.errors, model.ERROR_BATCH)
        self.assertEqual((writer.dropped, writer.pages), (1, []))

        result, _ = self.receive(Schema([1]), [self.column(1, 1025)])
        self.assertEqual(result.errors, model.ERROR_BATCH)
        result, _ = self.receive(Schema([VARIABLE]), [self.column(VARIABLE, 1, 2100)])
        self.assertEqual(result.errors, model.ERROR_BATCH)

        schema = Schema([4, 2, 1])
        columns = [self.column(4, 9), self.column(2, 9), self.column(1, 8)]
        result, _ = self.receive(schema, columns)
        self.assertEqual(result.errors, model.ERROR_COLUMN)
        columns = [self.column(4, 9), self.column(1, 9), self.column(2, 9)]
        result, _ = self.receive(schema, [columns[0], columns[2], columns[1]],
                                 tags=[0, 2, 1])
        self.assertEqual(result.errors, model.ERROR_COLUMN)
        result, _ = self.receive(schema, columns[:2])
        self.assertEqual(result.errors, model.ERROR_COLUMN)


class RowsAndPages(unittest.TestCase):
    def test_row_layout(self):
        schema = Schema([2, VARIABLE, 1, VARIABLE, 8])
        values = [(False, b"\x34\x12"), (False, b"abc"), (True, b"\xff"),
                  (False, b""), (False, bytes(range(1, 9)))]
        row = model.build_row(schema, values)
        expected = (struct.pack("<Q", 4)
                    + b"\x34\x12" + bytes(6)
                    + bytes([48, 0, 3, 0]) + bytes(4)
                    + bytes(8)
                    + bytes([56, 0, 0, 0]) + bytes(4)
                    + bytes(range(1, 9))
                    + b"abc" + bytes(5))
        self.assertEqual(row, expected)

    def test_null_variable_has_no_bytes(self):
        schema = Schema([VARIABLE, VARIABLE])
        row = model.build_row(schema, [(True, b""), (False, b"z" * 9)])
        self.assertEqual(len(row), 24 + 16)
        self.assertEqual(row[8:16], bytes(8))
        self.assertEqual(row[16:20], bytes([24, 0, 9, 0]))

    def writer(self, widths):
        writer = model.Writer()
        count, coltypes = Schema(widths).registers()
        writer.write_register(model.REG_SCHEMA, count)
        for address, value in zip(model.REG_COLTYPE, coltypes):
            writer.write_register(address, value)
        return writer

    def test_close_rules(self):
        writer = self.writer([8])
        column = [(False, bytes(8))] * 128
        writer.take_batch(writer.schema, [column])
        writer.take_batch(writer.schema, [column])
        self.assertEqual([(p.ulen, p.reason) for p in writer.pages], [(4096, "space")])
        self.assertFalse(writer.page_open)
        writer.flush()
        writer.idle()
        self.assertEqual(len(writer.pages), 1)

        writer = self.writer([VARIABLE])
        for _ in range(5):
            writer.take_batch(writer.schema, [[(False, bytes(984))]])
        self.assertEqual([(p.rows, p.ulen, p.reason) for p in writer.pages],
                         [(4, 4000, "fit")])
        writer.idle()
        writer.take_batch(writer.schema, [[(False, bytes(8))]])
        writer.flush()
        self.assertEqual([(p.flags, p.sequence) for p in writer.pages],
                         [(0x11, 0), (0x09, 1), (0x05, 2)])

        writer = self.writer([8] * 8)
        rows = [(False, bytes(8))] * 28
        for _ in range(2):
            writer.take_batch(writer.schema, [rows] * 8)
        self.assertEqual([(p.rows, p.ulen, p.reason) for p in writer.pages],
                         [(56, 4032, "space")])

    def test_header(self):
        header = model.header_bytes(3, 48, 16, 0x12345, 0x11)
        self.assertEqual(header, bytes([3, 0, 8, 0, 48, 0, 16, 0, 0x45, 0x23, 0x01, 0,
                                        0x11, 0, 0x57, 0x50]))
        self.assertEqual(model.parse_header(header)["sequence"], 0x12345)

    def test_schema_registers(self):
        schema = Schema.from_registers(0, [0xFFFFFFFF] * 4)
        self.assertEqual(schema.widths, [8])
        schema = Schema.from_registers(40, [0x43210, 0, 0, 0x5])
        self.assertEqual(schema.columns, 32)
        self.assertEqual(schema.widths[:6], [1, 2, 4, 8, VARIABLE, 1])
        self.assertEqual(schema.widths[24], 8)

    def test_locked_registers(self):
        writer = model.Writer()
        writer.write_register(model.REG_CTRL, model.CTRL_ENABLE)
        self.assertFalse(writer.write_register(model.REG_SCHEMA, 4))
        self.assertEqual(writer.schema.columns, 1)
        self.assertTrue(writer.registers[model.REG_ERROR] & model.ERROR_LOCKED)
        self.assertTrue(writer.write_register(model.REG_IDLE_LIMIT, 5))


if __name__ == "__main__":
    unittest.main()
