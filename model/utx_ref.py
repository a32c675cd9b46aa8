# Pamir-UTX reference model

from collections import namedtuple

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK66 = (1 << 66) - 1
MASK256 = (1 << 256) - 1

BLOCKS_PER_CODEWORD = 220
COLUMNS = 57
ROWS = 12
COLUMN_BITS = 256
FULL_CODEWORD_WORDS = 270
PARITY_WORDS = 42
TABLE_DEPTH = 256
IDLE_DELETE_LIMIT = 40
HEADER_TYPE = 0xC3
POSITION_MASK = (1 << 30) - 1

IDLE_BLOCK = (0x1E << 2) | 0b01
SYNC_WORD = 0x3C3CA5A5C3C35A5A
BURST_DELIMITER = 0xB32D9A1EC4F70E85
END_DELIMITER = 0x4CD265E13B08F17A


# 64B/66B blocks

def data_block(payload):
    return ((payload & MASK64) << 2) | 0b10


def control_block(block_type, payload):
    return ((payload & ((1 << 56) - 1)) << 10) | ((block_type & 0xFF) << 2) | 0b01


def is_control(block):
    return block & 0b11 == 0b01


def is_idle(block):
    return block == IDLE_BLOCK


def block_type(block):
    return (block >> 2) & 0xFF


Header = namedtuple("Header", "llid length position")


def pack_header(llid, length, position):
    assert 0 <= llid < (1 << 16)
    assert 0 <= length < (1 << 10)
    return (0b01
            | (HEADER_TYPE << 2)
            | (llid << 10)
            | (length << 26)
            | ((position & POSITION_MASK) << 36))


def is_header(block):
    return is_control(block) and block_type(block) == HEADER_TYPE


def unpack_header(block):
    if not is_header(block):
        return None
    return Header((block >> 10) & 0xFFFF, (block >> 26) & 0x3FF, (block >> 36) & POSITION_MASK)


# Information bits and columns

def columns_for_blocks(block_count):
    return -(-66 * block_count // COLUMN_BITS)


def info_bits(blocks):
    assert len(blocks) <= BLOCKS_PER_CODEWORD
    value = 0
    for k, block in enumerate(blocks):
        assert 0 <= block <= MASK66
        value |= block << (66 * k)
    return value


def info_columns(blocks):
    """Columns 0 to m - 1 of a codeword, m = ceil(66 b / 256)."""
    value = info_bits(blocks)
    return [(value >> (COLUMN_BITS * c)) & MASK256 for c in range(columns_for_blocks(len(blocks)))]


def rot(x, s):
    """rot(x, s)[j] = x[(j + s) mod 256], a right rotation by s."""
    s %= COLUMN_BITS
    if s == 0:
        return x & MASK256
    return ((x >> s) | (x << (COLUMN_BITS - s))) & MASK256


# Shift table

Entry = namedtuple("Entry", "shift row column column_last table_last")


def make_entry(shift, row, column, column_last=False, table_last=False):
    return ((shift & 0xFF)
            | ((row & 0xF) << 8)
            | ((column & 0x3F) << 12)
            | (int(bool(column_last)) << 18)
            | (int(bool(table_last)) << 19))


def decode_entry(word):
    return Entry(word & 0xFF, (word >> 8) & 0xF, (word >> 12) & 0x3F,
                 bool((word >> 18) & 1), bool((word >> 19) & 1))


def table_violations(table):
    """Rules of a valid shift table that the given words break (empty when valid)."""
    problems = []
    if len(table) > TABLE_DEPTH:
        problems.append("more than 256 words")
    entries = []
    for word in table[:TABLE_DEPTH]:
        entry = decode_entry(word)
        entries.append(entry)
        if entry.table_last:
            break
    else:
        problems.append("no table_last")
    counts = {}
    previous_column = None
    for address, entry in enumerate(entries):
        if table[address] >> 20:
            problems.append("reserved bits set at %d" % address)
        if entry.row >= ROWS:
            problems.append("row %d at %d" % (entry.row, address))
        if entry.column >= COLUMNS:
            problems.append("column %d at %d" % (entry.column, address))
        if previous_column is not None and entry.column < previous_column:
            problems.append("column decreases at %d" % address)
        counts[entry.column] = counts.get(entry.column, 0) + 1
        is_last_of_column = (address + 1 == len(entries)
                             or entries[address + 1].column != entry.column)
        if entry.column_last != is_last_of_column:
            problems.append("column_last mismatch at %d" % address)
        previous_column = entry.column
    for column in range(COLUMNS):
        if counts.get(column, 0) < 2:
            problems.append("column %d has %d entries" % (column, counts.get(column, 0)))
    return sorted(set(problems), key=problems.index)


# LDPC encoder

Parity = namedtuple("Parity", "rows touched skips processed")


def encode(table, columns):
    """Parity rows for a codeword whose information columns are given (m = len(columns))."""
    m = len(columns)
    assert m <= COLUMNS
    rows = [0] * ROWS
    touched = 0
    skips = 0
    processed = 0
    register = 0
    load = True
    if m == 0:
        return Parity(rows, touched, skips, processed)
    for address in range(TABLE_DEPTH):
        # words beyond the given list read as 0
        word = table[address] if address < len(table) else 0
        entry = decode_entry(word)
        if entry.column >= m:
            break
        processed += 1

        # load the column register at the first entry and after each column_last
        if load:
            register = columns[entry.column]
        load = entry.column_last

        # The column test never fails here, because a column of 57 or more is at
        # least m and stops the encoder first.
        if entry.row < ROWS and entry.column < COLUMNS:
            rows[entry.row] ^= rot(register, entry.shift)
            touched |= 1 << entry.row
        else:
            skips += 1

        if entry.table_last:
            break
    return Parity(rows, touched, skips, processed)


def touched_rows(table, m):
    """Rows that a codeword of m columns touches, as a set."""
    parity = encode(table, [0] * m)
    return {r for r in range(ROWS) if (parity.touched >> r) & 1}


def column_words(value):
    return [(value >> (64 * j)) & MASK64 for j in range(4)]


def codeword_words(table, blocks):
    """The codeword's 4m + 42 words before scrambling."""
    columns = info_columns(blocks)
    parity = encode(table, columns)
    words = []
    for column in columns:
        words += column_words(column)
    words += parity_words(parity)
    return words


def parity_words(parity):
    rows = [row if (parity.touched >> r) & 1 else 0 for r, row in enumerate(parity.rows)]
    words = column_words(rows[1])[2:]
    for r in range(2, ROWS):
        words += column_words(rows[r])
    return words


# Scrambler

def scrambler_bits_slow(count):
    bits = []
    for n in range(count):
        bits.append(1 if n < 58 else bits[n - 39] ^ bits[n - 58])
    return bits


def scrambler_words(count):
    """The first count 64-bit words of the sequence, bit n of the stream at word n // 64, bit n % 64."""
    # Generate 39 bits at a time from a 58-bit window, window bit i being p[n - 58 + i].
    total = 64 * count
    chunks = [(1 << 58) - 1]
    produced = 58
    window = (1 << 58) - 1
    mask39 = (1 << 39) - 1
    while produced < total:
        new = ((window >> 19) ^ window) & mask39
        chunks.append(new)
        window = (window >> 39) | (new << 19)
        produced += 39
    stream = 0
    shift = 0
    pieces = []
    for i, chunk in enumerate(chunks):
        width = 58 if i == 0 else 39
        stream |= chunk << shift
        shift += width
        while shift >= 64:
            pieces.append(stream & MASK64)
            stream >>= 64
            shift -= 64
    if shift:
        pieces.append(stream & MASK64)
    return pieces[:count]


def scramble(words, offset=0):
    """XOR the burst's codeword words with the sequence; offset is the index of words[0] in the stream."""
    sequence = scrambler_words(offset + len(words))[offset:]
    return [w ^ p for w, p in zip(words, sequence)]


# Bursts

def burst_words(table, codewords, sp_words):
    """64-bit words of a burst whose codewords are given as block lists."""
    plain = []
    for blocks in codewords:
        plain += codeword_words(table, blocks)
    return ([SYNC_WORD] * sp_words
            + [BURST_DELIMITER]
            + scramble(plain)
            + [END_DELIMITER])


def lane_words(words64):
    out = []
    for word in words64:
        out.append(word & MASK32)
        out.append(word >> 32)
    return out


# Grants

def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def capacity(length, sp_words):
    """Blocks that fit in a grant of length block slots, headers included."""
    words = 66 * length // 64 - sp_words - 2
    if words <= 0:
        return 0
    full = words // FULL_CODEWORD_WORDS
    rest = words - FULL_CODEWORD_WORDS * full
    last_columns = min((rest - PARITY_WORDS) // 4, COLUMNS - 1) if rest >= 46 else 0
    return BLOCKS_PER_CODEWORD * full + COLUMN_BITS * last_columns // 66


GRANT_ACCEPTED = "accepted"
GRANT_PAST = "past"
GRANT_OVERLAP = "overlap"
GRANT_SHORT = "short"


class GrantChecker:
    """Checks accepted grants in order, keeping each channel's last queued end."""

    def __init__(self, sp_words=32):
        self.sp_words = sp_words
        self.last_end = [None, None]

    def check(self, now, channel, start, length):
        if signed32(start - now) < 16:
            return GRANT_PAST
        end = self.last_end[channel]
        if end is not None and signed32(start - end) < 0:
            return GRANT_OVERLAP
        if length == 0 or capacity(length, self.sp_words) < 3:
            return GRANT_SHORT
        self.last_end[channel] = (start + 3 * length) & MASK32
        return GRANT_ACCEPTED


# Envelopes and idle deletion

def envelope_length(remaining, credit):
    """Largest even n not above min(R, credit) - 1, or None when no envelope may open."""
    limit = min(remaining, credit)
    if limit < 3:
        return None
    n = limit - 1
    return n - (n & 1)


def delete_idles(blocks):
    """Split a burst's blocks into codewords, deleting up to 40 idle blocks for each codeword.

    The budget of a codeword starts when the previous one closes at 220 blocks.
    The burst's last block is never deleted, because it carries the last-of-burst
    mark that closes the last codeword.
    """
    codewords = []
    current = []
    deleted = 0
    deleted_total = 0
    for index, block in enumerate(blocks):
        last = index == len(blocks) - 1
        if is_idle(block) and deleted < IDLE_DELETE_LIMIT and not last:
            deleted += 1
            deleted_total += 1
            continue
        current.append(block)
        if len(current) == BLOCKS_PER_CODEWORD:
            codewords.append(current)
            current = []
            deleted = 0
    if current:
        codewords.append(current)
    return codewords, deleted_total


Grant = namedtuple("Grant", "channel start length llid")


def split_stream(grants, mac_blocks, sp_words=32, credit=456, position=0):
    """Cut a MAC stream into envelopes for the given accepted grants.

    Timing is not modelled, so credit is a fixed bound on the envelope length
    (456 is the full credit at the default queue of 16 blocks). A MAC stream
    that runs out is continued with idle blocks. Returns each grant's blocks
    in order, headers included, and the next position.
    """
    source = iter(mac_blocks)
    queues = [[g for g in grants if g.channel == c] for c in (0, 1)]
    state = []
    for c in (0, 1):
        state.append({"index": 0, "remaining": None, "taken": 0})
    out = {id(g): [] for g in grants}

    def current(c):
        if state[c]["index"] >= len(queues[c]):
            return None
        grant = queues[c][state[c]["index"]]
        if state[c]["remaining"] is None:
            state[c]["remaining"] = capacity(grant.length, sp_words)
            state[c]["taken"] = 0
        return grant

    while True:
        choice = None
        for c in (0, 1):
            grant = current(c)
            if grant is None or state[c]["remaining"] < 3:
                continue
            due = (grant.start + 3 * state[c]["taken"]) & MASK32
            if choice is None or signed32(due - choice[1]) < 0:
                choice = (c, due)
        if choice is None:
            break

        c = choice[0]
        grant = current(c)
        n = envelope_length(state[c]["remaining"], credit)
        blocks = [pack_header(grant.llid, n, position)]
        for _ in range(n):
            block = next(source, IDLE_BLOCK)
            if not is_idle(block):
                position += 1
            blocks.append(block)
        out[id(grant)] += blocks
        state[c]["remaining"] -= n + 1
        state[c]["taken"] += n + 1

        # move to the channel's next grant after its last envelope
        if state[c]["remaining"] < 3:
            state[c]["index"] += 1
            state[c]["remaining"] = None
    return [out[id(g)] for g in grants], position


# Receiver

class Received:
    def __init__(self):
        self.bursts = []
        self.errors = []
        self.stream = []
        self.first_position = 0


def trim_zero_fill(blocks):
    """Drop trailing zero-fill blocks; returns (blocks, error or None).

    An all-zero 66-bit vector has the illegal sync header 00, so the MAC never
    sends one and it can only be fill. A zero block followed by a non-zero one
    is an error.
    """
    end = len(blocks)
    while end and blocks[end - 1] == 0:
        end -= 1
    if any(block == 0 for block in blocks[:end]):
        return blocks[:end], "zero block inside the data"
    return blocks[:end], None


def split_codeword_sizes(count):
    """Sizes of the codewords in count codeword words, or None when no split fits."""
    if count == 0:
        return []
    full, rest = divmod(count, FULL_CODEWORD_WORDS)
    if rest == 0:
        return [FULL_CODEWORD_WORDS] * full
    if rest < PARITY_WORDS or (rest - PARITY_WORDS) % 4:
        return None
    return [FULL_CODEWORD_WORDS] * full + [rest]


def decode_burst(table, words64, sp_words=None):
    """Check and unpack one burst given as 64-bit words."""
    burst = {"errors": [], "codewords": [], "blocks": [], "envelopes": [], "sp_words": 0}
    errors = burst["errors"]

    # check sync pattern and delimiters
    sync = 0
    while sync < len(words64) and words64[sync] == SYNC_WORD:
        sync += 1
    burst["sp_words"] = sync
    if sp_words is not None and sync != sp_words:
        errors.append("sync pattern of %d words, expected %d" % (sync, sp_words))
    if sync >= len(words64) or words64[sync] != BURST_DELIMITER:
        errors.append("no burst delimiter")
        return burst
    if len(words64) < sync + 2 or words64[-1] != END_DELIMITER:
        errors.append("no end-of-burst delimiter")
        return burst
    body = words64[sync + 1:-1]
    sizes = split_codeword_sizes(len(body))
    if sizes is None:
        errors.append("%d codeword words fit no codeword sizes" % len(body))
        return burst

    # descramble and check each codeword
    plain = scramble(body)
    offset = 0
    for index, size in enumerate(sizes):
        words = plain[offset:offset + size]
        offset += size
        m = (size - PARITY_WORDS) // 4
        columns = []
        for c in range(m):
            columns.append(sum(words[4 * c + j] << (64 * j) for j in range(4)))
        expected = parity_words(encode(table, columns))
        parity_ok = words[4 * m:] == expected
        if not parity_ok:
            errors.append("codeword %d: parity mismatch" % index)

        info = sum(column << (COLUMN_BITS * c) for c, column in enumerate(columns))
        capacity_blocks = COLUMN_BITS * m // 66
        if info >> (66 * capacity_blocks):
            errors.append("codeword %d: non-zero bits after the last block" % index)
        blocks = [(info >> (66 * k)) & MASK66 for k in range(capacity_blocks)]
        blocks, problem = trim_zero_fill(blocks)
        if problem:
            errors.append("codeword %d: %s" % (index, problem))
        if columns_for_blocks(len(blocks)) != m:
            errors.append("codeword %d: %d blocks in %d columns" % (index, len(blocks), m))
        if index < len(sizes) - 1 and len(blocks) != BLOCKS_PER_CODEWORD:
            errors.append("codeword %d: %d blocks before the last codeword" % (index, len(blocks)))
        burst["codewords"].append({"columns": m, "blocks": blocks, "parity_ok": parity_ok})
        burst["blocks"] += blocks

    burst["envelopes"] = parse_envelopes(burst["blocks"], errors)
    return burst


def parse_envelopes(blocks, errors):
    envelopes = []
    for block in blocks:
        header = unpack_header(block)
        if header is not None:
            envelopes.append({"header": header, "blocks": []})
            continue
        if not envelopes:
            errors.append("block before the first envelope header")
            continue
        envelopes[-1]["blocks"].append(block)
    for envelope in envelopes:
        header = envelope["header"]
        if header.length & 1:
            errors.append("odd envelope length %d" % header.length)
        if len(envelope["blocks"]) > header.length:
            errors.append("envelope at %d holds %d blocks, length %d"
                          % (header.position, len(envelope["blocks"]), header.length))
    return envelopes


def find_bursts(lane):
    """Runs of tx_en in a lane given as (tx_en, data) pairs; returns (bursts of 64-bit words, errors)."""
    bursts = []
    errors = []
    run = None
    for index, (tx_en, data) in enumerate(lane + [(0, 0)]):
        if tx_en:
            if run is None:
                run = []
            run.append(data & MASK32)
            continue
        if data:
            errors.append("data %08x outside a burst at %d" % (data, index))
        if run is not None:
            if len(run) & 1:
                errors.append("burst of an odd number of lane words ending at %d" % index)
                run.append(0)
            bursts.append([run[i] | (run[i + 1] << 32) for i in range(0, len(run), 2)])
            run = None
    return bursts, errors


def receive(table, lanes, sp_words=None):
    """Decode both lanes and rebuild the MAC stream of non-idle blocks.

    Returns a Received with each lane's decoded bursts and the rebuilt stream
    (stream, first position). Positions are taken as 30-bit values without wrap.
    """
    result = Received()
    placed = {}
    for lane_index, lane in enumerate(lanes):
        bursts, errors = find_bursts(lane)
        result.errors += ["lane %d: %s" % (lane_index, e) for e in errors]
        decoded_bursts = []
        for burst_index, words in enumerate(bursts):
            burst = decode_burst(table, words, sp_words)
            result.errors += ["lane %d burst %d: %s" % (lane_index, burst_index, e)
                              for e in burst["errors"]]
            for envelope in burst["envelopes"]:
                position = envelope["header"].position
                for block in envelope["blocks"]:
                    if is_idle(block):
                        continue
                    if position in placed:
                        result.errors.append("position %d received twice" % position)
                    placed[position] = block
                    position = (position + 1) & POSITION_MASK
            decoded_bursts.append(burst)
        result.bursts.append(decoded_bursts)
    first = min(placed) if placed else 0
    for position in sorted(placed):
        if position != first + len(result.stream):
            result.errors.append("gap in the stream before position %d" % position)
            break
        result.stream.append(placed[position])
    result.first_position = first
    return result


# Whole transmission

def transmit(table, grants, mac_blocks, sp_words=32, credit=456, gap=8):
    """Lane words of both lanes for the grants, each burst followed by gap idle lane words.

    Bursts of a channel follow one another in grant order; lane timing is not modelled.
    """
    grant_blocks, _ = split_stream(grants, mac_blocks, sp_words, credit)
    lanes = [[], []]
    detail = []
    for grant, blocks in zip(grants, grant_blocks):
        codewords, deleted = delete_idles(blocks)
        words = burst_words(table, codewords, sp_words)
        lanes[grant.channel] += [(1, w) for w in lane_words(words)]
        lanes[grant.channel] += [(0, 0)] * gap
        detail.append({"grant": grant, "blocks": blocks, "codewords": codewords,
                       "deleted": deleted, "words": words})
    return lanes, detail
