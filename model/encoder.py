# ==================================================================
# encoder.py : bit-exact reference model of the block encoder
# ==================================================================

import heapq
from dataclasses import dataclass


# ==================================================================
# Constants
# ==================================================================

BLOCK_BYTES   = 4096
ORIGIN_BITS   = 12
RUNA          = 0
RUNB          = 1
EOB           = 257
ALPHABET      = 258
GROUP_SIZE    = 128
MAX_GROUPS    = 32
MAX_TABLES    = 6
MAX_LENGTH    = 15
COUNT_BITS    = 13
WEIGHT_BITS   = 16
BEAT_BITS     = 64
BEAT_MASK     = (1 << BEAT_BITS) - 1
RESET_MARKER  = 1 << 63

MERGE_WIDTH   = 8
MERGE_WIDTHS  = (8, 16)
FIXED_CYCLES  = 5066
BUDGET_MARGIN = 74

FIELD_ORIGIN  = 12
FIELD_SYMBOLS = 13
FIELD_GROUPS  = 6
FIELD_TABLES  = 3
FIELD_SELECT  = 3
FIELD_LENGTH  = 4


# ==================================================================
# Configuration and result
# ==================================================================

@dataclass(frozen=True)
class Config:
    enable: int = 1
    table_limit: int = 6
    threshold: int = 128

    def __post_init__(self):
        if self.enable not in (0, 1):
            raise ValueError(f"enable must be 0 or 1, got {self.enable}")
        if not 0 <= self.table_limit <= 7:
            raise ValueError(f"table_limit is a 3-bit field, got {self.table_limit}")
        if not 0 <= self.threshold <= 511:
            raise ValueError(f"threshold is a 9-bit field, got {self.threshold}")

    @property
    def tables_allowed(self):
        # Field value 0 acts as 1 and 7 as 6, so the limit is always a legal table count.
        return min(max(self.table_limit, 1), MAX_TABLES)


@dataclass
class EncodedBlock:
    origin: int
    symbols: list
    n_groups: int
    n_tables: int
    selectors: list
    distances: list
    counts: list
    lengths: list
    codes: list
    header_bits: int
    total_bits: int
    beats: list
    distinct: int = 0
    founded: int = 0
    merge_width: int = MERGE_WIDTH

    @property
    def n_symbols(self):
        return len(self.symbols)

    @property
    def leaf_counts(self):
        return [sum(1 for count in table if count) for table in self.counts]


# ==================================================================
# Move-to-front and zero-run coding
# ==================================================================

def move_to_front(data):
    recency = list(range(256))
    indices = []
    for byte in data:
        index = recency.index(byte)
        indices.append(index)
        if index:
            del recency[index]
            recency.insert(0, byte)
    return indices


def run_digits(length):
    digits = []
    while length > 0:
        if length & 1:
            digits.append(RUNA)
            length = (length - 1) >> 1
        else:
            digits.append(RUNB)
            length = (length - 2) >> 1
    return digits


def zero_run_code(indices):
    symbols = []
    run = 0
    for index in indices:
        if index == 0:
            run += 1
            continue
        symbols.extend(run_digits(run))
        run = 0
        symbols.append(index + 1)
    symbols.extend(run_digits(run))
    symbols.append(EOB)
    return symbols


def mtf_rle(data):
    return zero_run_code(move_to_front(data))


# ==================================================================
# Groups and table selection
# ==================================================================

def group_of(position):
    return min(position >> 7, MAX_GROUPS - 1)


def group_count(n_symbols):
    return min((n_symbols + GROUP_SIZE - 1) // GROUP_SIZE, MAX_GROUPS)


def group_span(group, n_symbols):
    first = group * GROUP_SIZE
    if group == group_count(n_symbols) - 1:
        return first, n_symbols
    return first, first + GROUP_SIZE


def half_distance(histogram_a, histogram_b):
    return sum(abs(a - b)
               for parity in (0, 1)
               for a, b in zip(histogram_a[parity], histogram_b[parity]))


def _select(symbols, cfg):
    n_symbols = len(symbols)
    n_groups = group_count(n_symbols)
    limit = cfg.tables_allowed
    histograms = [[[0] * ALPHABET, [0] * ALPHABET] for _ in range(n_groups)]
    leaders = []
    selectors = []
    distances = []

    for group in range(n_groups):
        first, end = group_span(group, n_symbols)
        current = histograms[group]

        # running distance to each leader
        distance = []
        for leader in leaders:
            size = sum(histograms[leader][0]) + sum(histograms[leader][1])
            assert size == GROUP_SIZE, "a leader is always a full group"
            distance.append(size)

        for position in range(first, end):
            symbol = symbols[position]
            parity = position & 1
            for table, leader in enumerate(leaders):
                if current[parity][symbol] < histograms[leader][parity][symbol]:
                    distance[table] -= 1
                else:
                    distance[table] += 1
            current[parity][symbol] += 1

        for table, leader in enumerate(leaders):
            assert distance[table] == half_distance(current, histograms[leader])
        distances.append(distance)

        # join or found
        if not leaders:
            leaders.append(group)
            selectors.append(0)
            continue
        nearest = min(distance)
        chosen = distance.index(nearest)
        if nearest > cfg.threshold and len(leaders) < limit:
            selectors.append(len(leaders))
            leaders.append(group)
        else:
            selectors.append(chosen)

    return selectors, len(leaders), distances


def select_tables(symbols, cfg):
    selectors, n_tables, _ = _select(symbols, cfg)
    return selectors, n_tables


# ==================================================================
# Sort budget and table fold
# ==================================================================

def check_merge_width(merge_width):
    if merge_width not in MERGE_WIDTHS:
        raise ValueError(f"MERGE_WIDTH {merge_width} has no sort budget, only {MERGE_WIDTHS}")


def list_lengths(n):
    lengths = [n]
    for _ in range(2, MAX_LENGTH + 1):
        lengths.append(min(2 * n - 2, n + lengths[-1] // 2))
    return lengths


def _ceil_div(a, b):
    return -(-a // b)


def table_cycles(n, merge_width=MERGE_WIDTH):
    # Upper bound on the sorter's scan to limits for one table of n leaves.
    check_merge_width(merge_width)
    if not 1 <= n <= ALPHABET:
        raise ValueError(f"a table has 1 to {ALPHABET} leaves, got {n}")
    if n == 1:
        return 266 + 15 + 28
    runs = _ceil_div(n, 16)
    passes = max(1, (runs - 1).bit_length())
    merged = list_lengths(n)[1:]
    return (266
            + passes * (_ceil_div(n, merge_width) + 14)
            + sum(_ceil_div(length, merge_width) + 10 for length in merged)
            + sum(_ceil_div(length, 64) + 2 for length in merged)
            + 28)


def sort_budget(merge_width=MERGE_WIDTH):
    check_merge_width(merge_width)
    return BLOCK_BYTES + 49152 // merge_width - FIXED_CYCLES - BUDGET_MARGIN


def tables_allowed(distinct, merge_width=MERGE_WIDTH):
    return min(MAX_TABLES, max(1, sort_budget(merge_width) // table_cycles(distinct, merge_width)))


def distinct_symbols(symbols):
    return len(set(symbols))


def fold_selectors(selectors, n_tables, allowed):
    if n_tables <= allowed:
        return list(selectors), n_tables
    folded = [selector % allowed for selector in selectors]

    # Table t below the allowed count keeps its leader, so none is left empty.
    assert set(folded) == set(range(allowed)), "a folded table has no group"
    return folded, allowed


def table_counts(symbols, selectors, n_tables):
    counts = [[0] * ALPHABET for _ in range(n_tables)]
    for position, symbol in enumerate(symbols):
        counts[selectors[group_of(position)]][symbol] += 1
    for table in counts:
        assert max(table) < 1 << COUNT_BITS
    return counts


# ==================================================================
# Code lengths
# ==================================================================

def _merge_lists(leaves, packages):
    # A leaf goes ahead of a package of equal weight.
    merged = []
    leaf = 0
    package = 0
    while leaf < len(leaves) or package < len(packages):
        take_leaf = package == len(packages) or (
            leaf < len(leaves) and leaves[leaf] <= packages[package])
        if take_leaf:
            merged.append((leaves[leaf], True))
            leaf += 1
        else:
            merged.append((packages[package], False))
            package += 1
    return merged


def _package_merge(weights, truncate):
    n = len(weights)
    keep = 2 * n - 2
    lists = [[(weight, True) for weight in weights]]
    for _ in range(2, MAX_LENGTH + 1):
        previous = lists[-1]
        packages = [previous[2 * j][0] + previous[2 * j + 1][0]
                    for j in range(len(previous) // 2)]
        merged = _merge_lists(weights, packages)
        if truncate:
            merged = merged[:keep]
            assert all(weight < 1 << WEIGHT_BITS for weight, _ in merged)
        lists.append(merged)

    # leaves chosen per list
    chosen = [0] * (MAX_LENGTH + 1)
    taken = keep
    for level in range(MAX_LENGTH, 0, -1):
        items = lists[level - 1]
        assert taken <= len(items)
        leaves = sum(1 for _, is_leaf in items[:taken] if is_leaf)
        chosen[level] = leaves
        taken = 2 * (taken - leaves)
    assert taken == 0

    return [sum(1 for level in range(1, MAX_LENGTH + 1) if i < chosen[level])
            for i in range(n)]


def huffman_lengths(weights):
    heap = [(weight, i, [i]) for i, weight in enumerate(weights)]
    heapq.heapify(heap)
    depth = [0] * len(weights)
    cost = 0
    order = len(weights)
    while len(heap) > 1:
        weight_a, _, members_a = heapq.heappop(heap)
        weight_b, _, members_b = heapq.heappop(heap)
        for member in members_a + members_b:
            depth[member] += 1
        cost += weight_a + weight_b
        heapq.heappush(heap, (weight_a + weight_b, order, members_a + members_b))
        order += 1
    return depth, cost


def code_lengths(counts, check=False):
    leaves = sorted((count, symbol) for symbol, count in enumerate(counts) if count)
    assert leaves, "a table always has a leaf"
    lengths = [0] * len(counts)

    if len(leaves) == 1:
        lengths[leaves[0][1]] = 1
        return lengths

    weights = [count for count, _ in leaves]
    for (_, symbol), length in zip(leaves, _package_merge(weights, truncate=True)):
        lengths[symbol] = length

    # Kraft equality and depth limit
    used = [length for length in lengths if length]
    assert max(used) <= MAX_LENGTH
    assert sum(1 << (MAX_LENGTH - length) for length in used) == 1 << MAX_LENGTH

    if check:
        full = _package_merge(weights, truncate=False)
        truncated = [lengths[symbol] for _, symbol in leaves]
        assert full == truncated, "truncation changed the package-merge result"
        cost = sum(weight * length for weight, length in zip(weights, truncated))
        huffman_depth, huffman_cost = huffman_lengths(weights)
        if max(huffman_depth) <= MAX_LENGTH:
            assert cost == huffman_cost, "limited code is not optimal"
        else:
            assert cost >= huffman_cost

    return lengths


def canonical_codes(lengths):
    bl_count = [0] * (MAX_LENGTH + 1)
    for length in lengths:
        if length:
            bl_count[length] += 1
    next_code = [0] * (MAX_LENGTH + 1)
    code = 0
    for length in range(1, MAX_LENGTH + 1):
        code = (code + bl_count[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
            assert codes[symbol] < 1 << length
    return codes


# ==================================================================
# Bit packer
# ==================================================================

class BitWriter:
    def __init__(self):
        self.bits = []

    def field(self, value, width):
        assert 0 <= value < 1 << width
        self.bits.extend((value >> i) & 1 for i in range(width))

    def code(self, value, length):
        self.bits.extend((value >> i) & 1 for i in range(length - 1, -1, -1))

    def beats(self):
        # floor(bits/64)+1 beats always leaves bit 63 of the last beat as padding
        count = len(self.bits) // BEAT_BITS + 1
        padded = self.bits + [0] * (count * BEAT_BITS - len(self.bits))
        beats = []
        for beat in range(count):
            chunk = padded[beat * BEAT_BITS:(beat + 1) * BEAT_BITS]
            beats.append(sum(bit << i for i, bit in enumerate(chunk)))
        return beats


def header_bits(n_groups, n_tables):
    return (FIELD_ORIGIN + FIELD_SYMBOLS + FIELD_GROUPS + FIELD_TABLES
            + FIELD_SELECT * n_groups + FIELD_LENGTH * ALPHABET * n_tables)


# ==================================================================
# Block encoder
# ==================================================================

def encode_block(data, origin, cfg=None, check=False, merge_width=MERGE_WIDTH):
    if cfg is None:
        cfg = Config()
    check_merge_width(merge_width)
    if not cfg.enable:
        raise ValueError("the encoder starts no block while enable is 0")
    if len(data) != BLOCK_BYTES:
        raise ValueError(f"a block is {BLOCK_BYTES} bytes, got {len(data)}")
    if not 0 <= origin < 1 << ORIGIN_BITS:
        raise ValueError(f"origin is a 12-bit field, got {origin}")

    symbols = mtf_rle(bytes(data))
    n_symbols = len(symbols)
    assert 2 <= n_symbols <= BLOCK_BYTES + 1

    founded_selectors, founded, distances = _select(symbols, cfg)
    distinct = distinct_symbols(symbols)
    allowed = tables_allowed(distinct, merge_width)
    selectors, n_tables = fold_selectors(founded_selectors, founded, allowed)
    n_groups = len(selectors)
    counts = table_counts(symbols, selectors, n_tables)
    assert all(sum(1 for count in table if count) <= distinct for table in counts)
    assert n_tables * table_cycles(distinct, merge_width) <= sort_budget(merge_width) \
        or n_tables == 1
    lengths = [code_lengths(table, check) for table in counts]
    codes = [canonical_codes(table) for table in lengths]

    # header
    writer = BitWriter()
    writer.field(origin, FIELD_ORIGIN)
    writer.field(n_symbols, FIELD_SYMBOLS)
    writer.field(n_groups, FIELD_GROUPS)
    writer.field(n_tables, FIELD_TABLES)
    for selector in selectors:
        writer.field(selector, FIELD_SELECT)
    for symbol in range(ALPHABET):
        for table in range(n_tables):
            writer.field(lengths[table][symbol], FIELD_LENGTH)
    header = len(writer.bits)
    assert header == header_bits(n_groups, n_tables)

    # coded symbols
    for position, symbol in enumerate(symbols):
        table = selectors[group_of(position)]
        assert lengths[table][symbol] > 0
        writer.code(codes[table][symbol], lengths[table][symbol])

    return EncodedBlock(origin=origin, symbols=symbols, n_groups=n_groups,
                        n_tables=n_tables, selectors=selectors,
                        distances=distances, counts=counts,
                        lengths=lengths, codes=codes, header_bits=header,
                        total_bits=len(writer.bits), beats=writer.beats(),
                        distinct=distinct, founded=founded,
                        merge_width=merge_width)
