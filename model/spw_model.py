import struct

COMPARE_BYTES = 16

PAGE_BYTES = 4096
BITMAP_OFFSET = 8
MAX_COLUMNS = 32
MAX_ROWS = 1024
BANK_WORDS = 256
MAX_LITERALS = 64
MIN_MATCH = 4
MAX_MATCH = 273
MAX_OFFSET = 4095
TAG_COUNT = 15
NO_ENTRY = 0xFFFF
HEADER_BYTES = 16
HEADER_MAGIC = 0x5057

FLAG_VALID = 0x01
FLAG_AXI_ERROR = 0x02
FLAG_FLUSH = 0x04
FLAG_IDLE = 0x08
FLAG_FULL = 0x10

VARIABLE = 0  # width code of a variable-length column

# REGISTER MAP
REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_ERROR = 0x03
REG_SCHEMA = 0x04
REG_COLTYPE = (0x05, 0x06, 0x07, 0x08)
REG_BASE_LO = 0x09
REG_BASE_HI = 0x0A
REG_SLOTS = 0x0B
REG_CONSUMER = 0x0C
REG_PRODUCER = 0x0D
REG_IDLE_LIMIT = 0x0E
REG_DROPPED = 0x0F

CTRL_ENABLE = 0x1
CTRL_FLUSH = 0x2

ERROR_BATCH = 0x1
ERROR_COLUMN = 0x2
ERROR_LOCKED = 0x10

LOCKED_REGISTERS = (REG_SCHEMA,) + REG_COLTYPE + (REG_BASE_LO, REG_BASE_HI, REG_SLOTS)

RESET_REGISTERS = {
    REG_CTRL: 0,
    REG_ERROR: 0,
    REG_SCHEMA: 1,
    REG_COLTYPE[0]: 0,
    REG_COLTYPE[1]: 0,
    REG_COLTYPE[2]: 0,
    REG_COLTYPE[3]: 0,
    REG_BASE_LO: 0,
    REG_BASE_HI: 0,
    REG_SLOTS: 1,
    REG_CONSUMER: 0,
    REG_IDLE_LIMIT: 1024,
}

# READINGS WHERE THE DOCUMENTS LEAVE ROOM
# The window read keeps copy 3 in its cycle, so lane 3's chain candidate of a
# group with g mod 4 = 2 is never fetched (the compressor section's C4 order).
CHAIN_FETCH_BESIDE_WINDOW = False

# The last group of a page has no next group, so its chain candidates are
# always fetched.
CHAIN_FETCH_AFTER_LAST_GROUP = True

# A group that does not insert also does not forward between its own lanes.
FORWARD_IN_RESCAN = False

# Masking by the end of the last match acts in select only, so a restart
# group still hashes and inserts the lanes below the match end.
MASK_BEFORE_INSERT = False

# A batch that ends before its last schema column counts as a column error.
SHORT_BATCH_IS_COLUMN_ERROR = True

# A page closed before a row that does not fit is flagged as closed because
# full, like one closed on the space below the fixed row size.
NO_FIT_FLAG = FLAG_FULL


def empty_value_offset(next_offset):
    # An empty (non-null) variable value points at the place its bytes would
    # take, which is where the next value of the row starts.
    return next_offset


def pad8(length):
    return (length + 7) & ~7


def ceil_div(a, b):
    return -(-a // b)


# SCHEMA
def coltype_width(code):
    return {0: 1, 1: 2, 2: 4, 3: 8, 4: VARIABLE}.get(code & 0xF, 8)


def width_code(width):
    return {1: 0, 2: 1, 4: 2, 8: 3, VARIABLE: 4}[width]


class Schema:
    def __init__(self, widths):
        self.widths = list(widths)
        if not 1 <= len(self.widths) <= MAX_COLUMNS:
            raise ValueError("column count out of range")

    @classmethod
    def from_registers(cls, count, coltypes):
        count &= 0x3F
        count = min(max(count, 1), MAX_COLUMNS)
        widths = []
        for column in range(count):
            code = (coltypes[column // 8] >> (4 * (column % 8))) & 0xF
            widths.append(coltype_width(code))
        return cls(widths)

    def registers(self):
        coltypes = [0, 0, 0, 0]
        for column, width in enumerate(self.widths):
            coltypes[column // 8] |= width_code(width) << (4 * (column % 8))
        return len(self.widths), coltypes

    @property
    def columns(self):
        return len(self.widths)

    @property
    def fixed_row_bytes(self):
        return 8 + 8 * len(self.widths)

    def describe(self):
        names = {1: "u8", 2: "u16", 4: "u32", 8: "u64", VARIABLE: "var"}
        return " ".join(names[w] for w in self.widths)


# BATCHES AND BEATS
# A batch is a list of columns, each a list of (null, data) values. A fixed
# value always carries its full width of bytes, which the row ignores when it
# is null. A variable value carries its bytes (none when null).
class Beat:
    __slots__ = ("data", "null", "tag", "count", "end_value", "end_column",
                 "end_batch", "gap")

    def __init__(self, data, null, tag, count, end_value=False,
                 end_column=False, end_batch=False, gap=0):
        self.data = bytes(data).ljust(16, b"\0")
        self.null = null
        self.tag = tag
        self.count = count
        self.end_value = end_value
        self.end_column = end_column
        self.end_batch = end_batch
        self.gap = gap


def column_beats(width, tag, values, filler=None):
    beats = []
    if width == VARIABLE:
        for null, data in values:
            if null or not data:
                beats.append(Beat(b"", 1 if null else 0, tag, 0, end_value=True))
                continue
            for start in range(0, len(data), 16):
                chunk = data[start:start + 16]
                beats.append(Beat(chunk, 0, tag, len(chunk),
                                  end_value=start + 16 >= len(data)))
    else:
        per_beat = 16 // width
        for start in range(0, len(values), per_beat):
            chunk = values[start:start + per_beat]
            data = b"".join(d for _, d in chunk)
            null = sum(1 << j for j, (n, _) in enumerate(chunk) if n)
            beats.append(Beat(data, null, tag, len(data)))
    if filler is not None:
        for beat in beats:
            if beat.count < 16:
                beat.data = beat.data[:beat.count] + filler(16 - beat.count)
    if beats:
        beats[-1].end_column = True
    return beats


def batch_beats(schema, columns, tags=None, filler=None):
    tags = list(range(len(columns))) if tags is None else tags
    beats = []
    for tag, values in zip(tags, columns):
        width = schema.widths[tag] if tag < schema.columns else 8
        beats.extend(column_beats(width, tag, values, filler))
    beats[-1].end_batch = True
    return beats


def bank_words(schema, columns):
    words = 0
    for width, values in zip(schema.widths, columns):
        rows = len(values)
        words += ceil_div(rows, 64)
        if width == VARIABLE:
            words += ceil_div(rows, 4)
            words += sum(ceil_div(len(d), 8) for n, d in values if not n)
        else:
            words += ceil_div(rows * width, 8)
    return words


class BatchResult:
    def __init__(self, columns, errors, words):
        self.columns = columns
        self.errors = errors
        self.words = words

    @property
    def accepted(self):
        return not self.errors

    @property
    def rows(self):
        return len(self.columns[0]) if self.columns else 0


class BatchReceiver:
    """Collects beats into batches and applies the batch checks."""

    def __init__(self):
        self.start()

    def start(self):
        self.columns = []
        self.errors = 0
        self.expected_tag = 0
        self.value = bytearray()
        self.receiving = False

    def take(self, schema, beat):
        self.receiving = True
        if beat.tag != self.expected_tag or beat.tag >= schema.columns:
            self.errors |= ERROR_COLUMN
        tag = beat.tag
        width = schema.widths[tag] if tag < schema.columns else 8
        if len(self.columns) <= self.expected_tag:
            self.columns.append([])
        values = self.columns[-1]
        if width == VARIABLE:
            if beat.null & 1:
                values.append((True, b""))
                self.value = bytearray()
            else:
                self.value += beat.data[:beat.count]
                if beat.end_value:
                    values.append((False, bytes(self.value)))
                    self.value = bytearray()
        else:
            for j in range(beat.count // width):
                values.append((bool(beat.null >> j & 1),
                               beat.data[j * width:(j + 1) * width]))
        if beat.end_column:
            self.expected_tag += 1
        if not beat.end_batch:
            return None

        columns = self.columns
        errors = self.errors
        if self.expected_tag != schema.columns and SHORT_BATCH_IS_COLUMN_ERROR:
            errors |= ERROR_COLUMN
        if any(len(v) != len(columns[0]) for v in columns):
            errors |= ERROR_COLUMN
        words = bank_words(schema, columns)
        if len(columns[0]) > MAX_ROWS or words > BANK_WORDS:
            errors |= ERROR_BATCH
        self.start()
        return BatchResult(columns, errors, words)


# ROWS
def build_row(schema, values):
    bitmap = 0
    slots = bytearray()
    tail = bytearray()
    offset = schema.fixed_row_bytes
    for column, (width, (null, data)) in enumerate(zip(schema.widths, values)):
        if null:
            bitmap |= 1 << column
            slots += bytes(8)
        elif width == VARIABLE:
            where = offset if data else empty_value_offset(offset)
            slots += struct.pack("<HH4x", where, len(data))
            tail += data + bytes(pad8(len(data)) - len(data))
            offset += pad8(len(data))
        else:
            slots += data[:width].ljust(8, b"\0")
    return struct.pack("<Q", bitmap) + bytes(slots) + bytes(tail)


def batch_rows(schema, columns):
    return [build_row(schema, [column[r] for column in columns])
            for r in range(len(columns[0]))]


# COMPRESSOR
def hash_word(word):
    return (word & 0x7FF) ^ ((word >> 11) & 0x7FF) ^ (word >> 22)


def entry_position(value, tag, below):
    """Position held by a head or chain entry, or None if it is not valid."""
    if value >> 12 != tag:
        return None
    position = value & 0xFFF
    return position if position < below else None


class Front:
    __slots__ = ("positions", "hashes", "granted", "head", "chain",
                 "window", "inserted")


class CompressorStats:
    def __init__(self):
        self.head_matches = 0
        self.chain_matches = 0
        self.extensions = 0
        self.rescanned_groups = 0
        self.skipped_groups = 0
        self.lost_grants = 0
        self.window_drops = 0
        self.chain_conflicts = 0
        self.chain_fetch_drops = 0

    def add(self, other):
        for key, value in vars(other).items():
            setattr(self, key, getattr(self, key) + value)


class Compressor:
    def __init__(self, compare_bytes=COMPARE_BYTES, use_chain=True):
        if not 4 <= compare_bytes <= 16:
            raise ValueError("COMPARE_BYTES must be 4 to 16")
        self.compare_bytes = compare_bytes
        self.use_chain = use_chain
        self.clear()

    def clear(self):
        self.head = [NO_ENTRY] * 2048
        self.chain = [[NO_ENTRY] * 4 for _ in range(PAGE_BYTES // 4)]
        self.page_tag = 0

    def compress(self, page):
        scan = PageScan(self, bytes(page))
        matches = scan.run()
        self.page_tag = (self.page_tag + 1) % TAG_COUNT
        return matches, scan.stats


class PageScan:
    def __init__(self, compressor, page):
        self.compressor = compressor
        self.page = page
        self.n = len(page)
        self.groups = ceil_div(self.n, 4)
        self.tag = compressor.page_tag
        self.compare_bytes = compressor.compare_bytes
        self.highest = -1
        self.end = 0
        self.restart_group = None
        self.fronts = {}
        self.next_front = 0
        self.stats = CompressorStats()

    # C1 TO C3
    def front_end(self, g):
        head = self.compressor.head
        chain = self.compressor.chain
        tag = self.tag
        front = Front()
        front.positions = [4 * g + i for i in range(4)]
        front.hashes = []
        for p in front.positions:
            masked = (MASK_BEFORE_INSERT and g == self.restart_group
                      and p < self.end)
            if p + 3 < self.n and not masked:
                word = int.from_bytes(self.page[p:p + 4], "little")
                front.hashes.append(hash_word(word))
            else:
                front.hashes.append(None)

        # head grant, per bank
        granted = [False] * 4
        for bank in range(4):
            lanes = [i for i in range(4)
                     if front.hashes[i] is not None and front.hashes[i] & 3 == bank]
            if lanes:
                row = front.hashes[lanes[0]] >> 4
                for i in lanes:
                    if front.hashes[i] >> 4 == row:
                        granted[i] = True
                    else:
                        self.stats.lost_grants += 1
        front.granted = granted

        # head values and insertion
        insert = g > self.highest
        forward = insert or FORWARD_IN_RESCAN
        written = {}
        values = [NO_ENTRY] * 4
        for i in range(4):
            if not granted[i]:
                continue
            h = front.hashes[i]
            values[i] = written.get(h, head[h]) if forward else head[h]
            if forward:
                written[h] = (tag << 12) | front.positions[i]
        if insert:
            for h, value in written.items():
                head[h] = value
            self.highest = g
        front.inserted = insert

        front.head = [entry_position(values[i], tag, front.positions[i])
                      if granted[i] else None for i in range(4)]

        # window read takes copy 3
        front.window = g % 4 == 3
        if front.window and front.head[3] is not None:
            front.head[3] = None
            self.stats.window_drops += 1

        # chain read grant
        front.chain = [None] * 4
        busy_bank = g % 4 if insert else None
        asking = [(i, c) for i, c in enumerate(front.head) if c is not None]
        for bank in range(4):
            lanes = [(i, c) for i, c in asking if (c // 4) % 4 == bank]
            if not lanes:
                continue
            if bank == busy_bank:
                self.stats.chain_conflicts += len(lanes)
                continue
            row = lanes[0][1] // 16
            for i, c in lanes:
                if c // 16 != row:
                    self.stats.chain_conflicts += 1
                    continue
                value = chain[c // 4][c % 4]
                front.chain[i] = entry_position(value, tag, c)

        if insert:
            chain[g] = values[:]
        return front

    def ensure_fronts(self, last):
        last = min(last, self.groups - 1)
        while self.next_front <= last:
            self.fronts[self.next_front] = self.front_end(self.next_front)
            self.next_front += 1

    # C4 TO C6
    def compare(self, p, c):
        limit = min(self.compare_bytes, 16 - c % 16, self.n - p)
        length = 0
        while length < limit and self.page[p + length] == self.page[c + length]:
            length += 1
        return length

    def extend(self, p, c, length):
        while (length < MAX_MATCH and p + length < self.n
               and self.page[p + length] == self.page[c + length]):
            length += 1
        return length

    # C7
    def select(self, front, following):
        best = None
        for i in range(4):
            p = front.positions[i]
            if p < self.end:
                continue
            options = []
            if front.head[i] is not None:
                options.append((0, front.head[i]))
            if front.chain[i] is not None and self.compressor.use_chain:
                if following is None:
                    taken = not CHAIN_FETCH_AFTER_LAST_GROUP
                else:
                    taken = (following.head[i] is not None
                             or (not CHAIN_FETCH_BESIDE_WINDOW
                                 and following.window and i == 3))
                if taken:
                    self.stats.chain_fetch_drops += 1
                else:
                    options.append((1, front.chain[i]))
            for kind, c in options:
                length = self.compare(p, c)
                if length < MIN_MATCH:
                    continue
                key = (length, -i, -kind)
                if best is None or key > best[0]:
                    best = (key, p, c, length, kind)
        return best

    def run(self):
        matches = []
        g = 0
        while g < self.groups:
            self.ensure_fronts(g + 1)
            if not self.fronts[g].inserted:
                self.stats.rescanned_groups += 1
            best = self.select(self.fronts[g], self.fronts.get(g + 1))
            if best is None:
                g += 1
                continue

            _, p, c, length, kind = best
            if kind:
                self.stats.chain_matches += 1
            else:
                self.stats.head_matches += 1

            if length == self.compare_bytes:
                # extension, then restart behind the match
                length = self.extend(p, c, length)
                self.stats.extensions += 1
                self.ensure_fronts(g + 4)
                self.end = p + length
                matches.append((p, length, p - c))
                restart = self.end // 4
                self.stats.skipped_groups += max(0, restart - self.next_front)
                self.fronts = {}
                self.next_front = restart
                self.restart_group = restart
                g = restart
                continue

            self.end = p + length
            matches.append((p, length, p - c))
            g += 1
        return matches


# PACKER
def sequence_bytes(literals, length=0, offset=0):
    count = len(literals)
    code = length - MIN_MATCH if offset else 0
    out = bytearray([(min(count, 15) << 4) | min(code, 15)])
    if count >= 15:
        out.append(count - 15)
    out += literals
    out += struct.pack("<H", offset)
    if offset and code >= 15:
        out.append(code - 15)
    return bytes(out)


def pack(page, matches):
    out = bytearray()
    pending = bytearray()
    position = 0

    def take_literals(upto):
        nonlocal position
        while position < upto:
            pending.append(page[position])
            position += 1
            if len(pending) == MAX_LITERALS:
                out.extend(sequence_bytes(pending))
                pending.clear()

    for p, length, offset in matches:
        take_literals(p)
        out += sequence_bytes(pending, length, offset)
        pending.clear()
        position = p + length
    take_literals(len(page))
    if pending:
        out += sequence_bytes(pending)
    return bytes(out)


# DECODER
class FormatError(ValueError):
    pass


def decode(stream):
    out = bytearray()
    i = 0

    def byte():
        nonlocal i
        if i >= len(stream):
            raise FormatError("sequence cut short")
        value = stream[i]
        i += 1
        return value

    while i < len(stream):
        token = byte()
        count = token >> 4
        if count == 15:
            extra = byte()
            if extra == 255:
                raise FormatError("literal count needs a second extra byte")
            count += extra
        if i + count > len(stream):
            raise FormatError("literals cut short")
        out += stream[i:i + count]
        i += count
        offset = byte() | byte() << 8
        code = token & 15
        if offset == 0:
            if code:
                raise FormatError("literal-only sequence with a match code")
            continue
        length = code + MIN_MATCH
        if code == 15:
            extra = byte()
            if extra == 255:
                raise FormatError("match length needs a second extra byte")
            length += extra
        if offset > len(out) or offset > MAX_OFFSET:
            raise FormatError("offset reaches before the page")
        for _ in range(length):
            out.append(out[-offset])
    return bytes(out)


# HEADER
def header_bytes(rows, ulen, clen, sequence, flags):
    return struct.pack("<HHHHIHH", rows, BITMAP_OFFSET, ulen, clen,
                       sequence & 0xFFFFFFFF, flags, HEADER_MAGIC)


def parse_header(data):
    rows, offset, ulen, clen, sequence, flags, magic = struct.unpack(
        "<HHHHIHH", bytes(data[:HEADER_BYTES]))
    if magic != HEADER_MAGIC:
        raise FormatError("header constant missing")
    return dict(rows=rows, bitmap_offset=offset, ulen=ulen, clen=clen,
                sequence=sequence, flags=flags)


# WRITER
class Page:
    def __init__(self, rows, image, flags, reason, sequence, tag):
        self.rows = rows
        self.image = image
        self.flags = flags
        self.reason = reason
        self.sequence = sequence
        self.tag = tag
        self.stream = b""
        self.stats = None

    @property
    def ulen(self):
        return len(self.image)

    @property
    def clen(self):
        return len(self.stream)

    def header(self):
        return header_bytes(self.rows, self.ulen, self.clen, self.sequence,
                            self.flags)


class Writer:
    """Writer as seen at the ports: beats and register writes in, pages out."""

    def __init__(self, compare_bytes=COMPARE_BYTES, use_chain=True):
        self.compare_bytes = compare_bytes
        self.use_chain = use_chain
        self.reset()

    def reset(self):
        self.registers = dict(RESET_REGISTERS)
        self.compressor = Compressor(self.compare_bytes, self.use_chain)
        self.receiver = BatchReceiver()
        self.page_rows = []
        self.page_bytes = 0
        self.sequence = 0
        self.pages = []
        self.dropped = 0
        self.batches = []

    # registers
    @property
    def schema(self):
        return Schema.from_registers(
            self.registers[REG_SCHEMA],
            [self.registers[a] for a in REG_COLTYPE])

    @property
    def busy(self):
        return bool(self.page_rows) or self.receiver.receiving

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address in LOCKED_REGISTERS:
            if self.registers[REG_CTRL] & CTRL_ENABLE or self.busy:
                self.registers[REG_ERROR] |= ERROR_LOCKED
                return False
        if address == REG_CTRL:
            self.registers[REG_CTRL] = data & CTRL_ENABLE
            if data & CTRL_FLUSH:
                self.flush()
        elif address == REG_ERROR:
            self.registers[REG_ERROR] &= ~data
        elif address in self.registers:
            self.registers[address] = data
        return True

    # column stream
    def take_beat(self, beat):
        result = self.receiver.take(self.schema, beat)
        if result is None:
            return None
        self.batches.append(result)
        if result.errors:
            self.registers[REG_ERROR] |= result.errors
            self.dropped = min(self.dropped + 1, 0xFFFF)
            return result
        schema = self.schema
        for row in batch_rows(schema, result.columns):
            self.add_row(row, schema.fixed_row_bytes)
        return result

    def take_batch(self, schema, columns, tags=None):
        result = None
        for beat in batch_beats(schema, columns, tags):
            result = self.take_beat(beat)
        return result

    # page building
    def add_row(self, row, fixed_row_bytes):
        if self.page_bytes + len(row) > PAGE_BYTES:
            self.close(NO_FIT_FLAG, "fit")
        self.page_rows.append(row)
        self.page_bytes += len(row)
        if PAGE_BYTES - self.page_bytes < fixed_row_bytes:
            self.close(FLAG_FULL, "space")

    def flush(self):
        if self.page_rows:
            self.close(FLAG_FLUSH, "flush")

    def idle(self):
        if self.page_rows:
            self.close(FLAG_IDLE, "idle")

    @property
    def page_open(self):
        return bool(self.page_rows)

    def close(self, flag, reason):
        image = b"".join(self.page_rows)
        page = Page(len(self.page_rows), image, FLAG_VALID | flag, reason,
                    self.sequence, self.compressor.page_tag)
        matches, page.stats = self.compressor.compress(image)
        page.matches = matches
        page.stream = pack(image, matches)
        self.pages.append(page)
        self.sequence += 1
        self.page_rows = []
        self.page_bytes = 0
        return page


def compress_page(page, compare_bytes=COMPARE_BYTES, compressor=None):
    """Sequence stream of one page from the state that compressor holds."""
    compressor = compressor or Compressor(compare_bytes)
    matches, _ = compressor.compress(page)
    return pack(page, matches)
