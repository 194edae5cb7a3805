#!/usr/bin/env python3
import argparse
import heapq
import random
import sys

TOTAL_FREQ = 4096
FREQ_BITS = 12
MAX_LENGTH = 11
STATE_LOW = 1 << 16
STATE_BITS = 24
SLOT_BYTES = 2048
WORD_BYTES = 16
HUFFMAN_TABLE_BYTES = 128
RANS_TABLE_BYTES = 384
MAX_BLOCK = 4096
MAX_LANES = 3
BEAT_BYTES = 32
BLOCK_BEATS = 128
FULL_KEEP = (1 << 32) - 1

CODER_RAW = 0
CODER_HUFFMAN = 1
CODER_RANS = 2
CODER_SINGLE = 3

MODE_AUTO = 0
MODE_HUFFMAN = 1
MODE_RANS = 2
MODE_RAW = 3

RESERVED_HEADER_BITS = sum(((1 << (high - low + 1)) - 1) << low for high, low in (
    (31, 29), (35, 34), (47, 43), (63, 59), (79, 77), (95, 93), (111, 109)))

LG_TABLE = [0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244]


def lane_segments(block, lanes):
    size = -(-len(block) // lanes)
    return [bytes(block[k * size:min((k + 1) * size, len(block))]) for k in range(lanes)]


def histogram(block):
    counts = [0] * 256
    for value in block:
        counts[value] += 1
    return counts


def ordered_leaves(counts):
    return sorted((count, symbol) for symbol, count in enumerate(counts) if count > 0)


def merge_level(leaf_weights, upper):
    packages = [upper[2 * i][0] + upper[2 * i + 1][0] for i in range(len(upper) // 2)]
    merged = []
    leaf_index = 0
    package_index = 0
    while leaf_index < len(leaf_weights) or package_index < len(packages):
        take_leaf = package_index == len(packages) or (
            leaf_index < len(leaf_weights) and leaf_weights[leaf_index] <= packages[package_index])
        if take_leaf:
            merged.append((leaf_weights[leaf_index], True))
            leaf_index += 1
        else:
            merged.append((packages[package_index], False))
            package_index += 1
    return merged


def package_merge_thresholds(counts):
    leaf_weights = [count for count, _ in ordered_leaves(counts)]
    n = len(leaf_weights)
    if n < 1:
        raise ValueError("no symbol present")

    # lists[j] for levels 1..11
    lists = [None] * (MAX_LENGTH + 1)
    lists[MAX_LENGTH] = [(weight, True) for weight in leaf_weights]
    for level in range(MAX_LENGTH - 1, 0, -1):
        lists[level] = merge_level(leaf_weights, lists[level + 1])
        if lists[level] and lists[level][-1][0] >= 1 << 16:
            raise ValueError("package weight exceeds 16 bits")

    thresholds = []
    taken = 2 * n - 2
    for level in range(1, MAX_LENGTH + 1):
        if taken > len(lists[level]):
            raise ValueError("package-merge ran out of items")
        leaves = sum(1 for _, is_leaf in lists[level][:taken] if is_leaf)
        thresholds.append(leaves)
        taken = 2 * (taken - leaves)
    if taken != 0:
        raise ValueError("package-merge did not close")
    return thresholds


def huffman_lengths(counts):
    thresholds = package_merge_thresholds(counts)
    lengths = [0] * 256
    for rank, (_, symbol) in enumerate(ordered_leaves(counts)):
        lengths[symbol] = sum(1 for a in thresholds if rank < a)
    return lengths


def canonical_codes(lengths):
    count = [0] * (MAX_LENGTH + 2)
    for length in lengths:
        if length:
            count[length] += 1
    next_code = [0] * (MAX_LENGTH + 2)
    for length in range(2, MAX_LENGTH + 1):
        next_code[length] = (next_code[length - 1] + count[length - 1]) << 1
    codes = [0] * 256
    for symbol in range(256):
        length = lengths[symbol]
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def rans_freqs(counts, N):
    if sum(counts) != N:
        raise ValueError("counts do not sum to N")
    freqs = [count * TOTAL_FREQ // N for count in counts]

    # deficit to the largest count, lowest symbol on a tie
    largest = max(range(256), key=lambda symbol: (counts[symbol], -symbol))
    freqs[largest] += TOTAL_FREQ - sum(freqs)
    return freqs


def rans_cum(freqs):
    cums = []
    total = 0
    for freq in freqs:
        cums.append(total)
        total += freq
    return cums


def reciprocal_shift(f):
    return (f - 1).bit_length()


def reciprocal(f):
    if f < 1:
        return 0
    shift = reciprocal_shift(f)
    return -(-(1 << (STATE_BITS + shift)) // f)


def reciprocal_divide(x, f, rcp):
    return (x * rcp) >> (STATE_BITS + reciprocal_shift(f))


def lg(f):
    position = f.bit_length() - 1
    mantissa = ((f << 4) >> position) & 15
    return 256 * position + LG_TABLE[mantissa]


def prices(counts, N, busy_lanes, lengths, freqs):
    price_raw = 256 * 8 * N
    price_huffman = 256 * (1024 + sum(counts[s] * lengths[s] for s in range(256)))
    price_rans = 256 * (3072 + 96 * busy_lanes)
    price_rans += sum(counts[s] * (3072 - lg(freqs[s])) for s in range(256) if counts[s])
    return price_raw, price_huffman, price_rans


def choose_coder(counts, N, mode, busy_lanes):
    present = [symbol for symbol in range(256) if counts[symbol]]
    if len(present) == 1:
        return CODER_SINGLE, present[0]
    if mode == MODE_HUFFMAN:
        return CODER_HUFFMAN, 0
    if mode == MODE_RANS:
        return CODER_RANS, 0
    if mode == MODE_RAW:
        return CODER_RAW, 0

    # auto mode, a tie goes to the earlier coder
    lengths = huffman_lengths(counts)
    freqs = rans_freqs(counts, N)
    price_list = prices(counts, N, busy_lanes, lengths, freqs)
    best = min(range(3), key=lambda coder: (price_list[coder], coder))
    return best, 0


def table_word(s, lengths, codes, freqs, cums):
    word = codes[s] & 0x7ff
    word |= (lengths[s] & 0xf) << 11
    word |= (freqs[s] & 0xfff) << 15
    word |= (cums[s] & 0xfff) << 27
    word |= reciprocal(freqs[s]) << 39
    return word


def huffman_stream(lane, lengths, codes):
    accumulator = 0
    bit_count = 0
    for value in lane:
        accumulator = (accumulator << lengths[value]) | codes[value]
        bit_count += lengths[value]
    padding = -bit_count % 8
    return (accumulator << padding).to_bytes((bit_count + padding) // 8, "big")


def rans_stream(lane, freqs, cums):
    if not lane:
        return b""
    states = [STATE_LOW] * 4
    emitted = bytearray()
    for position in range(len(lane) - 1, -1, -1):
        value = lane[position]
        freq = freqs[value]
        state = states[position % 4]
        while state >= freq << FREQ_BITS:
            emitted.append(state & 255)
            state >>= 8
        quotient = reciprocal_divide(state, freq, reciprocal(freq))
        state = (quotient << FREQ_BITS) + (state - quotient * freq) + cums[value]
        if state >= 1 << STATE_BITS:
            raise ValueError("rans state exceeds 24 bits")
        states[position % 4] = state

    flushed = bytearray()
    for state in states:
        flushed += state.to_bytes(3, "little")
    return bytes(flushed) + bytes(reversed(emitted))


def huffman_table_header(lengths):
    table = bytearray(HUFFMAN_TABLE_BYTES)
    for symbol in range(256):
        table[symbol // 2] |= lengths[symbol] << (4 * (symbol & 1))
    return bytes(table)


def rans_table_header(freqs):
    table = bytearray()
    for pair in range(128):
        value = (freqs[2 * pair] & 0xfff) | ((freqs[2 * pair + 1] & 0xfff) << 12)
        table += value.to_bytes(3, "little")
    return bytes(table)


def pad_to_word(data):
    return bytes(data) + bytes(-len(data) % WORD_BYTES)


def bytes_to_words(data):
    return [int.from_bytes(data[i:i + WORD_BYTES], "little") for i in range(0, len(data), WORD_BYTES)]


def encode_frame(block, mode, lanes=2, seq=0, slice_id=0):
    block = bytes(block)
    N = len(block)
    if not 1 <= N <= MAX_BLOCK:
        raise ValueError("block length out of range")
    if not 1 <= lanes <= MAX_LANES:
        raise ValueError("lane count out of range")
    if not 0 <= mode <= 3:
        raise ValueError("mode out of range")

    segments = lane_segments(block, lanes)
    busy_lanes = sum(1 for segment in segments if segment)
    counts = histogram(block)
    coder, symbol = choose_coder(counts, N, mode, busy_lanes)

    table = b""
    streams = [b""] * lanes
    raw_flags = 0
    if coder == CODER_RAW:
        streams = segments
        raw_flags = (1 << lanes) - 1
    elif coder in (CODER_HUFFMAN, CODER_RANS):
        if coder == CODER_HUFFMAN:
            lengths = huffman_lengths(counts)
            codes = canonical_codes(lengths)
            table = huffman_table_header(lengths)
        else:
            freqs = rans_freqs(counts, N)
            cums = rans_cum(freqs)
            table = rans_table_header(freqs)
        for lane, segment in enumerate(segments):
            if coder == CODER_HUFFMAN:
                stream = huffman_stream(segment, lengths, codes)
            else:
                stream = rans_stream(segment, freqs, cums)
            if len(stream) > SLOT_BYTES:
                stream = segment
                raw_flags |= 1 << lane
            streams[lane] = stream

    body = pad_to_word(table)
    for stream in streams:
        body += pad_to_word(stream)
    frame_words = 1 + len(body) // WORD_BYTES

    header = seq & 0xffff
    header |= N << 16
    header |= coder << 32
    header |= lanes << 36
    header |= (slice_id & 7) << 40
    header |= symbol << 48
    header |= raw_flags << 56
    for lane, stream in enumerate(streams):
        header |= len(stream) << (64 + 16 * lane)
    header |= frame_words << 112
    return [header] + bytes_to_words(body)


def header_fields(header):
    return {
        "seq": header & 0xffff,
        "N": (header >> 16) & 0x1fff,
        "coder": (header >> 32) & 3,
        "lanes": (header >> 36) & 15,
        "slice": (header >> 40) & 7,
        "symbol": (header >> 48) & 255,
        "raw_flags": (header >> 56) & 7,
        "lane_bytes": [(header >> (64 + 16 * lane)) & 0x1fff for lane in range(MAX_LANES)],
        "words": header >> 112,
    }


# literal stream, beat by beat

def keep_count(keep):
    return bin(keep).count("1")


def beat_malformed(keep, last):
    if keep == 0:
        return False
    if last:
        return keep & (keep + 1) != 0
    return keep != FULL_KEEP


def beat_words(data, keep):
    low = (bytes(data[:WORD_BYTES]), keep_count(keep & 0xffff))
    high = (bytes(data[WORD_BYTES:BEAT_BYTES]), keep_count(keep >> 16))
    return [low, high] if high[1] else [low]


def block_from_words(words):
    length = sum(count for _, count in words)
    return b"".join(data for data, _ in words)[:length]


# beats are (data, keep, last); the words of a block still open are returned too
def stream_blocks(beats):
    blocks = []
    words = []
    beat_count = 0
    for data, keep, last in beats:
        if keep:
            words += beat_words(data, keep)
            beat_count += 1
        if words and (last or beat_count == BLOCK_BEATS):
            blocks.append(block_from_words(words))
            words = []
            beat_count = 0
    return blocks, words


def keep_errors(beats):
    return sum(1 for _, keep, last in beats if beat_malformed(keep, last))


def bytes_in(beats):
    return sum(keep_count(keep) for _, keep, _ in beats)


def legal_beats(block, last=True, filler=None):
    beats = []
    for start in range(0, len(block), BEAT_BYTES):
        chunk = block[start:start + BEAT_BYTES]
        data = bytearray(filler(BEAT_BYTES) if filler else bytes(BEAT_BYTES))
        data[:len(chunk)] = chunk
        final = start + BEAT_BYTES >= len(block)
        beats.append((bytes(data), (1 << len(chunk)) - 1, last and final))
    return beats


# decoder, from the frame alone

def decode_huffman_lane(stream, lengths, lane_bytes):
    ordered = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
    lookup = {}
    code = 0
    previous = ordered[0][0]
    for length, symbol in ordered:
        code <<= length - previous
        previous = length
        lookup[(length, code)] = symbol
        code += 1

    out = bytearray()
    bits = int.from_bytes(stream, "big")
    remaining = 8 * len(stream)
    code = 0
    length = 0
    while len(out) < lane_bytes:
        if remaining == 0:
            raise ValueError("huffman stream ends early")
        remaining -= 1
        code = (code << 1) | ((bits >> remaining) & 1)
        length += 1
        if (length, code) in lookup:
            out.append(lookup[(length, code)])
            code = 0
            length = 0
        elif length >= MAX_LENGTH:
            raise ValueError("invalid huffman code")
    if remaining >= 8 or bits & ((1 << remaining) - 1):
        raise ValueError("huffman stream has bad padding")
    return bytes(out)


def decode_rans_lane(stream, freqs, lane_bytes):
    if lane_bytes == 0:
        if stream:
            raise ValueError("empty rans lane has a stream")
        return b""
    if len(stream) < 12:
        raise ValueError("rans stream shorter than its states")
    starts = []
    total = 0
    symbol_of_slot = []
    for symbol, freq in enumerate(freqs):
        starts.append(total)
        symbol_of_slot += [symbol] * freq
        total += freq

    states = [int.from_bytes(stream[3 * k:3 * k + 3], "little") for k in range(4)]
    reader = 12
    out = bytearray()
    for position in range(lane_bytes):
        state = states[position % 4]
        slot = state & (TOTAL_FREQ - 1)
        symbol = symbol_of_slot[slot]
        state = freqs[symbol] * (state >> FREQ_BITS) + slot - starts[symbol]
        while state < STATE_LOW:
            if reader >= len(stream):
                raise ValueError("rans stream ends early")
            state = (state << 8) | stream[reader]
            reader += 1
        states[position % 4] = state
        out.append(symbol)
    if reader != len(stream):
        raise ValueError("rans stream has unread bytes")
    if states != [STATE_LOW] * 4:
        raise ValueError("rans states do not return to their start")
    return bytes(out)


def decode_frame(words):
    if not words:
        raise ValueError("empty frame")
    fields = header_fields(words[0])
    if words[0] & RESERVED_HEADER_BITS:
        raise ValueError("reserved header bits set")
    if fields["words"] != len(words):
        raise ValueError("frame length field does not match")
    length = fields["N"]
    coder = fields["coder"]
    lanes = fields["lanes"]
    if not 1 <= length <= MAX_BLOCK or not 1 <= lanes <= MAX_LANES:
        raise ValueError("bad block length or lane count")
    if fields["raw_flags"] >> lanes or any(fields["lane_bytes"][lanes:]):
        raise ValueError("fields set beyond the lane count")

    if coder == CODER_SINGLE:
        if len(words) != 1 or fields["raw_flags"] or any(fields["lane_bytes"]):
            raise ValueError("bad single-symbol frame")
        return bytes([fields["symbol"]]) * length
    if fields["symbol"]:
        raise ValueError("symbol field set in a coded frame")

    data = b"".join(word.to_bytes(WORD_BYTES, "little") for word in words[1:])
    offset = 0
    lengths = None
    freqs = None
    if coder == CODER_HUFFMAN:
        table = data[:HUFFMAN_TABLE_BYTES]
        offset = HUFFMAN_TABLE_BYTES
        lengths = [(table[s >> 1] >> (4 * (s & 1))) & 15 for s in range(256)]
        if any(length > MAX_LENGTH for length in lengths):
            raise ValueError("huffman length above the limit")
        if sum(1 << (MAX_LENGTH - length) for length in lengths if length) != 1 << MAX_LENGTH:
            raise ValueError("huffman lengths are not complete")
    elif coder == CODER_RANS:
        table = data[:RANS_TABLE_BYTES]
        offset = RANS_TABLE_BYTES
        freqs = []
        for pair in range(128):
            value = int.from_bytes(table[3 * pair:3 * pair + 3], "little")
            freqs += [value & 0xfff, value >> 12]
        if sum(freqs) != TOTAL_FREQ:
            raise ValueError("rans frequencies do not sum to 4096")
    elif fields["raw_flags"] != (1 << lanes) - 1:
        raise ValueError("raw frame without every raw flag")

    lane_size = (length + lanes - 1) // lanes
    out = bytearray()
    for lane in range(lanes):
        lane_bytes = max(0, min(length - lane * lane_size, lane_size))
        stream_bytes = fields["lane_bytes"][lane]
        stream = data[offset:offset + stream_bytes]
        padding = data[offset + stream_bytes:offset + stream_bytes + (-stream_bytes % WORD_BYTES)]
        if len(stream) != stream_bytes or any(padding):
            raise ValueError("lane stream truncated or badly padded")
        offset += stream_bytes + (-stream_bytes % WORD_BYTES)
        if (fields["raw_flags"] >> lane) & 1:
            if stream_bytes != lane_bytes:
                raise ValueError("raw lane length does not match")
            out += stream
        elif stream_bytes > SLOT_BYTES:
            raise ValueError("coded lane longer than its slot")
        elif coder == CODER_HUFFMAN:
            out += decode_huffman_lane(stream, lengths, lane_bytes)
        else:
            out += decode_rans_lane(stream, freqs, lane_bytes)
    if offset != len(data):
        raise ValueError("frame has words beyond its lanes")
    return bytes(out)


# self-test references, written apart from the encoder

def optimal_limited_cost(weights, limit):
    ordered = sorted(weights, reverse=True)
    n = len(ordered)
    suffix = [sum(ordered[i:]) for i in range(n + 1)]
    memo = {}

    # open nodes at this depth take the next heaviest symbols as leaves
    def best(index, depth, open_nodes):
        key = (index, depth, open_nodes)
        if key in memo:
            return memo[key]
        result = None
        for leaves in range(min(open_nodes, n - index) + 1):
            inner = open_nodes - leaves
            if inner == 0:
                if index + leaves == n:
                    result = 0
                continue
            if depth == limit or 2 * inner > n - index - leaves:
                continue
            cost = best(index + leaves, depth + 1, 2 * inner)
            if cost is not None:
                cost += suffix[index + leaves]
                if result is None or cost < result:
                    result = cost
        memo[key] = result
        return result

    return best(0, 0, 1)


def unlimited_huffman_depths(weights):
    heap = [(weight, index, [index]) for index, weight in enumerate(weights)]
    heapq.heapify(heap)
    depths = [0] * len(weights)
    order = len(weights)
    while len(heap) > 1:
        weight_a, _, members_a = heapq.heappop(heap)
        weight_b, _, members_b = heapq.heappop(heap)
        for member in members_a + members_b:
            depths[member] += 1
        heapq.heappush(heap, (weight_a + weight_b, order, members_a + members_b))
        order += 1
    return depths


def explicit_package_merge(counts):
    # items carry how often each symbol is inside them
    leaves = sorted((count, symbol) for symbol, count in enumerate(counts) if count)
    leaf_items = []
    for count, symbol in leaves:
        members = [0] * 256
        members[symbol] = 1
        leaf_items.append((count, members))
    level = list(leaf_items)
    for _ in range(MAX_LENGTH - 1):
        packages = []
        for i in range(0, len(level) - 1, 2):
            members = [a + b for a, b in zip(level[i][1], level[i + 1][1])]
            packages.append((level[i][0] + level[i + 1][0], members))
        merged = []
        leaf_index = 0
        package_index = 0
        while leaf_index < len(leaf_items) or package_index < len(packages):
            if package_index == len(packages) or (
                    leaf_index < len(leaf_items) and leaf_items[leaf_index][0] <= packages[package_index][0]):
                merged.append(leaf_items[leaf_index])
                leaf_index += 1
            else:
                merged.append(packages[package_index])
                package_index += 1
        level = merged
    lengths = [0] * 256
    for _, members in level[:2 * len(leaves) - 2]:
        for symbol in range(256):
            lengths[symbol] += members[symbol]
    return lengths


def fibonacci_counts(terms):
    sequence = [1, 1]
    while len(sequence) < terms:
        sequence.append(sequence[-1] + sequence[-2])
    return sequence[:terms]


def binding_counts_256():
    counts = [1] * 256
    for symbol, value in enumerate(fibonacci_counts(16)):
        counts[symbol * 16 + 5] = value
    return counts


def random_block(rng, length):
    kind = rng.randrange(8)
    if kind == 0:
        return bytes(rng.randrange(256) for _ in range(length))
    if kind == 1:
        alphabet = rng.sample(range(256), rng.randrange(1, 6))
        return bytes(rng.choice(alphabet) for _ in range(length))
    if kind == 2:
        ratio = rng.uniform(0.3, 0.95)
        out = bytearray()
        while len(out) < length:
            value = 0
            while value < 255 and rng.random() < ratio:
                value += 1
            out.append(value)
        return bytes(out)
    if kind == 3:
        weights = fibonacci_counts(rng.randrange(12, 19))
        symbols = rng.sample(range(256), len(weights))
        return bytes(rng.choices(symbols, weights, k=length))
    if kind == 4:
        out = bytearray()
        while len(out) < length:
            out += bytes([rng.randrange(256)]) * rng.randrange(1, 40)
        return bytes(out[:length])
    if kind == 5:
        period = rng.randrange(1, 6)
        pattern = bytes(rng.randrange(256) for _ in range(period))
        return (pattern * (length // period + 1))[:length]
    if kind == 6:
        weights = [1.0 / (rank + 1) for rank in range(256)]
        return bytes(rng.choices(range(256), weights, k=length))
    half = length // 2
    first = bytes(rng.randrange(256) for _ in range(half))
    second = bytes(rng.choice(b"abc") for _ in range(length - half))
    return first + second


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            if self.failures <= 20:
                print("FAIL:", message)

    def report(self, name, before):
        print("%-34s %7d checks, %d failed" % (name, self.checks - before[0], self.failures - before[1]))

    def mark(self):
        return self.checks, self.failures


def test_examples(test):
    mark = test.mark()
    test.check(lane_segments(b"abcde", 2) == [b"abc", b"de"], "lane split of 5 bytes")
    test.check(lane_segments(b"a", 2) == [b"a", b""], "lane split of 1 byte")
    test.check(lane_segments(b"abcd", 3) == [b"ab", b"cd", b""], "lane split of 4 bytes in 3 lanes")

    counts = [0] * 256
    counts[0] = 1
    counts[1] = 1
    counts[2] = 1
    freqs = rans_freqs(counts, 3)
    test.check(freqs[:3] == [1366, 1365, 1365], "deficit to the lowest symbol on a tie")
    counts[2] = 2
    freqs = rans_freqs(counts, 4)
    test.check(freqs[:3] == [1024, 1024, 2048], "deficit to the largest count")

    counts = [0] * 256
    counts[0] = 3
    counts[1] = 1
    lengths = huffman_lengths(counts)
    freqs = rans_freqs(counts, 4)
    test.check(prices(counts, 4, 2, lengths, freqs) == (8192, 263168, 836414), "prices of a 3:1 block")
    test.check(lg(3072) == 2966 and lg(1024) == 2560 and lg(1) == 0 and lg(4095) == 3060, "lg examples")

    # leaves before packages of equal weight
    counts = [0] * 256
    counts[7] = 2
    counts[3] = 1
    counts[9] = 1
    test.check(huffman_lengths(counts)[3] == 2 and huffman_lengths(counts)[7] == 1, "leaf before package on a tie")
    test.check(canonical_codes(huffman_lengths(counts))[3] == 2, "canonical code of the first length-2 symbol")
    test.check(choose_coder(counts, 4, MODE_AUTO, 2) == (CODER_RAW, 0), "auto picks raw for 4 bytes")

    lengths = [0] * 256
    codes = [0] * 256
    freqs = [0] * 256
    cums = [0] * 256
    lengths[9] = 3
    codes[9] = 5
    freqs[9] = 1366
    cums[9] = 1365
    expected = 5 | (3 << 11) | (1366 << 15) | (1365 << 27) | (25153542 << 39)
    test.check(table_word(9, lengths, codes, freqs, cums) == expected, "code table word layout")
    test.check(table_word(8, lengths, codes, freqs, [4096] * 256) == 0, "absent symbol table word")

    frame = encode_frame(b"\x00\x01", MODE_RANS, lanes=1)
    stream = b"".join(word.to_bytes(16, "little") for word in frame[25:])
    test.check(stream[:12] == bytes.fromhex("000002000802000001000001"), "rans flush order")
    frame = encode_frame(b"\x00\x01\x01", MODE_HUFFMAN, lanes=1, seq=0x1234, slice_id=5)
    test.check(frame[9] & 0xff == 0x60, "huffman bit order")
    expected = 0x1234 | (3 << 16) | (1 << 32) | (1 << 36) | (5 << 40) | (1 << 64) | (10 << 112)
    test.check(frame[0] == expected, "huffman header fields")
    frame = encode_frame(bytes(4096), MODE_RANS, seq=7)
    test.check(frame == [7 | (4096 << 16) | (3 << 32) | (2 << 36) | (1 << 112)], "zero page short form")
    test.report("worked examples", mark)


def test_reciprocals(test, rng):
    mark = test.mark()
    for freq in range(1, 4096):
        rcp = reciprocal(freq)
        test.check(rcp < 1 << 25, "reciprocal of %d wider than 25 bits" % freq)
        top = ((1 << 24) - 1) // freq * freq
        values = [0, 1, freq - 1, freq, freq + 1, STATE_LOW, STATE_LOW - 1, (freq << 12) - 1,
                  top - 1, top, (1 << 24) - 1, (1 << 24) - 2]
        values += [rng.randrange(1 << 24) for _ in range(8)]
        for x in values:
            if 0 <= x < 1 << 24:
                test.check(reciprocal_divide(x, freq, rcp) == x // freq,
                           "reciprocal quotient for f=%d x=%d" % (freq, x))
    test.report("reciprocals for f 1..4095", mark)


def test_lengths(test, rng):
    mark = test.mark()
    binding = 0
    for trial in range(400):
        n = rng.randrange(2, 22)
        if trial % 3 == 0:
            weights = [max(1, int(rng.expovariate(1.0) * 4 ** rng.randrange(1, 5))) for _ in range(n)]
        elif trial % 3 == 1:
            weights = [max(1, value + rng.randrange(-1, 2)) for value in fibonacci_counts(n)]
        else:
            weights = [rng.randrange(1, 60) for _ in range(n)]
        counts = [0] * 256
        for symbol, weight in zip(rng.sample(range(256), n), weights):
            counts[symbol] = weight
        lengths = huffman_lengths(counts)
        cost = sum(counts[s] * lengths[s] for s in range(256))
        kraft = sum(1 << (MAX_LENGTH - length) for length in lengths if length)
        test.check(kraft == 1 << MAX_LENGTH, "kraft sum for %s" % weights)
        test.check(all((lengths[s] > 0) == (counts[s] > 0) and lengths[s] <= MAX_LENGTH for s in range(256)),
                   "length range for %s" % weights)
        test.check(cost == optimal_limited_cost(weights, MAX_LENGTH), "optimal cost for %s" % weights)
        test.check(lengths == explicit_package_merge(counts), "explicit package-merge for %s" % weights)
        if optimal_limited_cost(weights, MAX_LENGTH) > optimal_limited_cost(weights, n):
            binding += 1
    test.check(binding >= 20, "too few small histograms where the limit binds (%d)" % binding)
    print("small histograms with the limit binding: %d of 400" % binding)

    # fibonacci-like histograms
    weights = fibonacci_counts(16)
    counts = weights + [0] * 240
    lengths = huffman_lengths(counts)
    cost = sum(c * l for c, l in zip(counts, lengths))
    unlimited = unlimited_huffman_depths(weights)
    test.check(max(unlimited) > MAX_LENGTH, "fibonacci histogram does not exceed the limit")
    test.check(max(lengths) == MAX_LENGTH, "fibonacci lengths do not reach the limit")
    test.check(cost == optimal_limited_cost(weights, MAX_LENGTH), "fibonacci optimal cost")
    test.check(cost > sum(w * d for w, d in zip(weights, unlimited)), "fibonacci cost not above unlimited")

    counts = binding_counts_256()
    lengths = huffman_lengths(counts)
    unlimited = unlimited_huffman_depths(counts)
    kraft = sum(1 << (MAX_LENGTH - length) for length in lengths)
    test.check(sum(counts) <= MAX_BLOCK and min(counts) > 0, "256-symbol histogram shape")
    test.check(max(unlimited) > MAX_LENGTH and max(lengths) == MAX_LENGTH, "256-symbol limit binding")
    test.check(kraft == 1 << MAX_LENGTH, "256-symbol kraft sum")
    test.check(lengths == explicit_package_merge(counts), "256-symbol explicit package-merge")
    print("fibonacci 16: unlimited depth %d, limited %d; 256 symbols: unlimited %d, limited %d" % (
        max(unlimited_huffman_depths(weights)), MAX_LENGTH, max(unlimited), max(lengths)))

    for trial in range(20):
        block = random_block(rng, rng.randrange(256, 4097))
        counts = histogram(block)
        if sum(1 for c in counts if c) >= 2:
            test.check(huffman_lengths(counts) == explicit_package_merge(counts),
                       "explicit package-merge on block %d" % trial)
    test.report("package-merge lengths", mark)


def expected_coder(block, mode, lanes):
    counts = histogram(block)
    if sum(1 for c in counts if c) == 1:
        return CODER_SINGLE
    if mode != MODE_AUTO:
        return {MODE_HUFFMAN: CODER_HUFFMAN, MODE_RANS: CODER_RANS, MODE_RAW: CODER_RAW}[mode]
    busy = sum(1 for segment in lane_segments(block, lanes) if segment)
    return choose_coder(counts, len(block), mode, busy)[0]


def test_round_trip(test, rng):
    mark = test.mark()
    blocks = [b"\x00", b"\xff", bytes(4096), b"\x01" * 4095 + b"\x02", b"\x02" + b"\x01" * 4095,
              bytes(range(256)) * 16, b"ab", b"abc", b"a" * 16 + b"b", b"abcd" * 1024]
    counts = binding_counts_256()
    symbols = [s for s in range(256) for _ in range(counts[s])]
    rng.shuffle(symbols)
    blocks.append(bytes(symbols))
    blocks.append(bytes(rng.randrange(256) for _ in range(2048)) + bytes(rng.choice(b"xy") for _ in range(2048)))
    for length in (1, 2, 3, 4, 5, 15, 16, 17, 31, 32, 33, 1000, 4095, 4096):
        blocks.append(random_block(rng, length))
    for _ in range(70):
        blocks.append(random_block(rng, rng.choice([rng.randrange(1, 65), rng.randrange(1, 4097)])))

    auto_coders = set()
    raw_lanes_in_coded = 0
    frames = 0
    for block in blocks:
        for lanes in (1, 2, 3):
            for mode in range(4):
                seq = rng.randrange(1 << 16)
                slice_id = rng.randrange(8)
                words = encode_frame(block, mode, lanes, seq, slice_id)
                fields = header_fields(words[0])
                frames += 1
                try:
                    decoded = decode_frame(words)
                except ValueError as error:
                    decoded = None
                    test.check(False, "decoder rejected N=%d mode=%d lanes=%d: %s" % (len(block), mode, lanes, error))
                test.check(decoded == block, "round trip N=%d mode=%d lanes=%d" % (len(block), mode, lanes))
                test.check(fields["seq"] == seq and fields["slice"] == slice_id and fields["lanes"] == lanes
                           and fields["N"] == len(block), "header identity fields")
                coder = expected_coder(block, mode, lanes)
                test.check(fields["coder"] == coder, "coder N=%d mode=%d" % (len(block), mode))
                if lanes == 2:
                    test.check(len(words) <= 281, "frame longer than 281 words")
                if mode == MODE_AUTO:
                    auto_coders.add(fields["coder"])
                if fields["coder"] in (CODER_HUFFMAN, CODER_RANS) and fields["raw_flags"]:
                    raw_lanes_in_coded += 1
                if fields["coder"] in (CODER_HUFFMAN, CODER_RANS):
                    test.check(all(fields["lane_bytes"][lane] <= SLOT_BYTES for lane in range(lanes)
                                   if not (fields["raw_flags"] >> lane) & 1), "coded lane over its slot")
                if fields["coder"] != CODER_SINGLE:
                    broken = list(words)
                    broken[-1] ^= 1 << rng.randrange(128)
                    try:
                        corrupted = decode_frame(broken)
                    except ValueError:
                        corrupted = None
                    test.check(corrupted != block, "corrupted frame decoded to the block")
    test.check(auto_coders == {0, 1, 2, 3}, "auto mode did not reach every coder: %s" % sorted(auto_coders))
    test.check(raw_lanes_in_coded > 0, "no coded frame with a raw lane")
    print("round trip: %d blocks, %d frames, %d coded frames with raw lanes" % (
        len(blocks), frames, raw_lanes_in_coded))
    test.report("encode and decode", mark)


def test_literal_stream(test, rng):
    mark = test.mark()

    # which beats are malformed
    runs = [(1 << n) - 1 for n in range(1, 33)]
    keeps = runs + [1 << n for n in range(32)] + [run << shift for run in runs[:8] for shift in (1, 4, 16, 24)]
    keeps += [FULL_KEEP ^ (1 << n) for n in range(32)] + [rng.randrange(1 << 32) for _ in range(2000)] + [0]
    for keep in keeps:
        keep &= FULL_KEEP
        test.check(beat_malformed(keep, True) == (keep != 0 and keep not in runs),
                   "malformed rule for %08x with tlast" % keep)
        test.check(beat_malformed(keep, False) == (keep not in (0, FULL_KEEP)),
                   "malformed rule for %08x without tlast" % keep)

    first = bytes(range(0x40, 0x60))
    second = bytes(range(0xa0, 0xc0))
    other = bytes(range(0x10, 0x30))

    def case(beats, blocks, errors, label):
        found, open_words = stream_blocks(beats)
        test.check(found == blocks and not open_words, "blocks of %s" % label)
        test.check(keep_errors(beats) == errors, "error count of %s" % label)
        test.check(bytes_in(beats) == sum(len(block) for block in blocks), "BYTES_IN of %s" % label)

    case([(first, 0x0000fff0, True)], [first[:12]], 1, "a last beat that starts at bit 4")
    case([(first, 0x00010000, True)], [first[:1]], 1, "a last beat with only bit 16 set")
    case([(first, 0x80000000, True)], [first[:1]], 1, "a last beat with only bit 31 set")
    case([(first, FULL_KEEP, False), (second, 0x000000f7, True)], [first + second[:7]], 1, "a last beat with a hole")
    case([(first, 0x00000fff, False), (second, FULL_KEEP, True)], [first[:16] + second[:28]], 1,
         "a short beat before the last")
    case([(first, 0xffff7fff, False), (second, 0x0000ffff, True)], [first + second[:15]], 1,
         "a hole in a beat before the last")
    case([(first, 0xffff0000, False), (second, 0x00ffffff, True)], [first + second[:8]], 1,
         "a beat with an empty low half")
    case([(other, 0, False), (first, FULL_KEEP, False), (other, 0, False), (other, 0, True), (other, 0, True),
          (second, 0x00000001, True)], [first, second[:1]], 0, "empty beats")

    # a block ends after its 128th beat, and an empty tlast beat then ends nothing
    beats = [(bytes([beat]) * BEAT_BYTES, 0x00000003, False) for beat in range(BLOCK_BEATS)]
    beats += [(other, 0, True), (second, 0x00000003, False), (first, 0, True)]
    expected = b"".join(bytes([beat]) * WORD_BYTES for beat in range(16))
    case(beats, [expected, second[:2]], BLOCK_BEATS + 1, "128 short beats")
    beats = [(bytes([beat]) * BEAT_BYTES, 0x00000003, False) for beat in range(BLOCK_BEATS)] + [(second, 1, True)]
    case(beats, [expected, second[:1]], BLOCK_BEATS, "a beat after 128 short beats")
    found, open_words = stream_blocks([(first, 0x00000003, False), (second, 0, False)])
    test.check(found == [] and open_words == [(first[:16], 2)], "a block left open")

    # a legal stream gives the blocks that it was made of
    for trial in range(60):
        blocks = []
        beats = []
        count = rng.randrange(1, 6)
        for number in range(count):
            length = rng.choice([4096, rng.randrange(1, 4097), rng.randrange(1, 65)])
            block = random_block(rng, length)
            blocks.append(block)
            continued = length == 4096 and number + 1 < count and rng.random() < 0.5
            beats += legal_beats(block, not continued, rng.randbytes)
            if rng.random() < 0.2:
                beats.append((rng.randbytes(BEAT_BYTES), 0, True))
        found, open_words = stream_blocks(beats)
        test.check(found == blocks and not open_words, "legal stream %d" % trial)
        test.check(keep_errors(beats) == 0, "malformed beat in legal stream %d" % trial)

    # random keeps: lengths and counts follow the beats
    for trial in range(200):
        beats = []
        for _ in range(rng.randrange(1, 300)):
            keep = rng.choice([0, FULL_KEEP, rng.randrange(1 << 32), (1 << rng.randrange(1, 33)) - 1,
                               rng.randrange(1 << 16) << rng.choice((0, 16))])
            beats.append((rng.randbytes(BEAT_BYTES), keep, rng.random() < 0.1))
        found, open_words = stream_blocks(beats)
        carried = sum(count for _, count in open_words)
        test.check(sum(len(block) for block in found) + carried == bytes_in(beats), "bytes of random stream %d" % trial)
        test.check(all(1 <= len(block) <= MAX_BLOCK for block in found), "block lengths of random stream %d" % trial)
        ends = sum(1 for _, keep, last in beats if keep and last)
        test.check(len(found) >= ends, "blocks of random stream %d" % trial)
    test.report("literal stream", mark)


def self_test():
    rng = random.Random(20240611)
    test = SelfTest()
    test_examples(test)
    test_reciprocals(test, rng)
    test_lengths(test, rng)
    test_round_trip(test, rng)
    test_literal_stream(test, rng)
    print("total %d checks, %d failed" % (test.checks, test.failures))
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Rameswaram-ENC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
