# ==================================================================
# selftest.py : round trips and directed checks of the model
# ==================================================================

import random
import sys

from model.blocksort import sort_block, unsort_block
from model.decoder import (decode_block, inverse_move_to_front,
                           is_reset_marker, run_indices)
from model.encoder import (ALPHABET, BLOCK_BYTES, EOB, GROUP_SIZE, MAX_GROUPS,
                           MAX_TABLES, RESET_MARKER, RUNA, RUNB, Config,
                           canonical_codes, code_lengths, encode_block,
                           fold_selectors, half_distance, huffman_lengths,
                           mtf_rle, select_tables, sort_budget, table_cycles,
                           tables_allowed)


# ==================================================================
# Text generators
# ==================================================================

VOCABULARY = """
the of and to in is that for it as was with be by on not he this are or his
from at which but have an they you were her she there been one all we their
has would when if so no will more can out up about into than them some could
time these two may then do first any my now such like other only over new
very well after most also made where many before must through back years
much your way down should because each those people just how too little
state good world still own see men work long here between both life being
under never day same another know while last might great old year off come
since against go came right used take three place small found part around
house water number sound point page letter mother answer country plant
study light thought head under story saw left few line family open side
river city earth eyes court market report order power system value table
block stream memory signal clock data field group count length code
""".split()

PUNCTUATION = [", ", ", ", "; ", " "]

NAMES = """
adams baker clark davis evans foster green harris irwin jones king lewis
moore nolan owens parker quinn roberts scott turner
""".split()

ITEMS = """
bolt nut washer bracket hinge gasket spring valve pulley bearing
""".split()


def english_text(seed, size=BLOCK_BYTES):
    rng = random.Random(seed)
    weights = [1.0 / (rank + 1) for rank in range(len(VOCABULARY))]
    text = []
    length = 0
    while length < size:
        words = rng.choices(VOCABULARY, weights, k=rng.randint(5, 16))
        words[0] = words[0].capitalize()
        sentence = words[0]
        for word in words[1:]:
            separator = rng.choice(PUNCTUATION) if rng.random() < 0.08 else " "
            sentence += separator + word
        sentence += rng.choice([". ", ". ", ". ", "? ", ".\n"])
        text.append(sentence)
        length += len(sentence)
    return "".join(text).encode("ascii")[:size]


def random_bytes(seed, size=BLOCK_BYTES):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(size))


def record_text(seed, size=BLOCK_BYTES):
    rng = random.Random(seed)
    records = []
    length = 0
    serial = rng.randrange(100000)
    while length < size:
        serial += rng.randint(1, 3)
        record = "{:06d} {:<8} {:<8} {:5d} {:9.2f} 2024-{:02d}-{:02d}\n".format(
            serial, rng.choice(NAMES), rng.choice(ITEMS), rng.randint(1, 500),
            rng.randint(100, 999999) / 100, rng.randint(1, 12), rng.randint(1, 28))
        records.append(record)
        length += len(record)
    return "".join(records).encode("ascii")[:size]


# ==================================================================
# Directed block generators
# ==================================================================

def block_from_symbols(symbols, size=BLOCK_BYTES):
    # Any index sequence is reachable by inverting the move-to-front list.
    data = [symbol for symbol in symbols if symbol != EOB]
    indices = run_indices(data)
    if len(indices) < size:
        raise ValueError(f"symbols give only {len(indices)} bytes")
    return inverse_move_to_front(indices[:size])


def all_symbols_block(seed):
    rng = random.Random(seed)
    symbols = [RUNA, 2, RUNB] + list(range(3, 257))
    symbols += [rng.randrange(2, 257) for _ in range(BLOCK_BYTES - len(symbols))]
    return block_from_symbols(symbols)


def period_two_block():
    symbols = []
    for position in range(BLOCK_BYTES + GROUP_SIZE):
        phase = (position >> 7) & 1
        symbols.append(2 if (position & 1) == phase else RUNA)
    return block_from_symbols(symbols)


def equal_counts_block():
    return block_from_symbols([2 + (position % 8) for position in range(BLOCK_BYTES)])


LIMIT_COUNTS = [1, 1, 3, 4, 7, 11, 18, 29, 47, 76, 123, 199, 322, 521, 843, 1891]


def length_limit_block(seed):
    rng = random.Random(seed)
    symbols = []
    for rank, count in enumerate(LIMIT_COUNTS):
        symbols.extend([20 + 7 * rank] * count)
    rng.shuffle(symbols)
    return block_from_symbols(symbols)


def worst_case_symbols(seed):
    # Six leaders of one repeated symbol each lie 256 apart, so they found all six tables.
    # Every later group holds its leader's symbol twice and so joins that table, and the
    # followers of each table cover all 257 symbols other than EOB, which occurs once.
    rng = random.Random(seed)
    data_symbols = BLOCK_BYTES - MAX_TABLES
    symbols = []

    # leaders founding tables 0 to 5
    for table in range(MAX_TABLES):
        symbols.extend([2 + table] * GROUP_SIZE)

    # followers dealt round robin
    members = {table: [] for table in range(MAX_TABLES)}
    for group in range(MAX_TABLES, MAX_GROUPS):
        members[(group - MAX_TABLES) % MAX_TABLES].append(group)
    contents = {}
    for table, groups in members.items():
        required = [RUNA, RUNB] + [symbol for symbol in range(2, 257) if symbol != 2 + table]
        rng.shuffle(required)
        for index, symbol in enumerate(required):
            contents.setdefault(groups[index % len(groups)], []).append(symbol)

    for group in range(MAX_TABLES, MAX_GROUPS):
        table = (group - MAX_TABLES) % MAX_TABLES
        capacity = min(GROUP_SIZE, data_symbols - group * GROUP_SIZE) - 2
        body = contents[group]
        body += [rng.randrange(2 + MAX_TABLES, 257) for _ in range(capacity - len(body))]

        # RUNA and RUNB apart, so each stays a run of its own
        while True:
            rng.shuffle(body)
            runs = [index for index, symbol in enumerate(body) if symbol in (RUNA, RUNB)]
            if all(b - a > 1 for a, b in zip(runs, runs[1:])):
                break
        symbols.extend([2 + table, 2 + table] + body)

    assert len(symbols) == data_symbols
    return symbols + [EOB]


def distinct_symbols_block(seed, distinct):
    # Six leaders found six tables as in the worst case, and the followers of every
    # table cover symbol 256 and symbols 2 to distinct - 1, so each table has about
    # distinct leaves and the block has exactly distinct symbols with EOB.
    rng = random.Random(seed)
    alphabet = list(range(2, distinct)) + [256]
    assert MAX_TABLES < len(alphabet) < 255
    data_symbols = BLOCK_BYTES
    symbols = []
    for table in range(MAX_TABLES):
        symbols.extend([alphabet[table]] * GROUP_SIZE)

    members = {table: [] for table in range(MAX_TABLES)}
    for group in range(MAX_TABLES, MAX_GROUPS):
        members[(group - MAX_TABLES) % MAX_TABLES].append(group)
    contents = {}
    for table, groups in members.items():
        required = [symbol for symbol in alphabet if symbol != alphabet[table]]
        rng.shuffle(required)
        for index, symbol in enumerate(required):
            contents.setdefault(groups[index % len(groups)], []).append(symbol)

    for group in range(MAX_TABLES, MAX_GROUPS):
        table = (group - MAX_TABLES) % MAX_TABLES
        capacity = min(GROUP_SIZE, data_symbols - group * GROUP_SIZE) - 2
        body = contents[group]
        body += [rng.choice(alphabet[MAX_TABLES:]) for _ in range(capacity - len(body))]
        rng.shuffle(body)
        symbols.extend([alphabet[table]] * 2 + body)

    assert len(symbols) == data_symbols
    symbols.append(EOB)
    block = block_from_symbols(symbols)
    assert mtf_rle(block) == symbols
    return block


def worst_case_block(seed):
    symbols = worst_case_symbols(seed)
    block = block_from_symbols(symbols)
    assert mtf_rle(block) == symbols
    return block


# ==================================================================
# Case runner
# ==================================================================

class Runner:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def case(self, name, function):
        try:
            detail = function()
        except Exception as error:
            self.failed += 1
            print(f"FAIL  {name:<24} {type(error).__name__}: {error}")
            return
        self.passed += 1
        print(f"PASS  {name:<24} {detail}")


def describe(result, extra=""):
    return (f"N={result.n_symbols:4d} G={result.n_groups:2d} T={result.n_tables} "
            f"bits={result.total_bits:5d} beats={len(result.beats):3d}{extra}")


def round_trip(block, origin, cfg, text=None):
    result = encode_block(block, origin, cfg, check=True)
    decoded_origin, decoded = decode_block(result.beats)
    assert decoded_origin == origin, "origin differs"
    assert decoded == block, "block differs"
    assert len(result.beats) == result.total_bits // 64 + 1
    assert result.beats[-1] >> 63 == 0
    assert result.header_bits == 34 + 3 * result.n_groups + 1032 * result.n_tables
    if text is not None:
        assert unsort_block(decoded, decoded_origin) == text, "text differs after unsort"
    return result


def text_case(text, cfg=None):
    block, origin = sort_block(text)
    result = round_trip(block, origin, cfg or Config(), text)
    ratio = len(text) / (len(result.beats) * 8)
    return result, describe(result, f" ratio={ratio:.2f}")


def cost(counts, lengths):
    return sum(count * length for count, length in zip(counts, lengths))


# ==================================================================
# Round-trip cases
# ==================================================================

def case_english(seed):
    return lambda: text_case(english_text(seed))[1]


def case_records(seed):
    return lambda: text_case(record_text(seed))[1]


def case_random(merge_width, tables):
    def run():
        text = random_bytes(11)
        block, origin = sort_block(text)
        result = encode_block(block, origin, Config(), check=True, merge_width=merge_width)
        decoded_origin, decoded = decode_block(result.beats)
        assert (decoded_origin, decoded) == (origin, block)
        assert unsort_block(decoded, decoded_origin) == text
        assert result.distinct > 203 and (result.founded, result.n_tables) == (6, tables), \
            (result.distinct, result.founded, result.n_tables)
        return describe(result, f" W={merge_width} D={result.distinct} founded {result.founded}")
    return run


def case_all_equal():
    result, line = text_case(b"A" * BLOCK_BYTES)
    assert (result.n_symbols, result.n_groups, result.n_tables) == (14, 1, 1)
    return line


def case_all_equal_threshold_zero():
    # Hand-worked stream: RUNA has code 0, symbol 66 code 10 and EOB code 11.
    origin = 0x5A5
    result = round_trip(b"A" * BLOCK_BYTES, origin, Config(table_limit=6, threshold=0))
    assert (result.n_symbols, result.n_groups, result.n_tables) == (14, 1, 1)
    assert result.total_bits == 1069 + 16
    first = origin | 14 << 12 | 1 << 25 | 1 << 31 | 1 << 37
    last = 1 << 42 | 1 << 45 | 1 << 59 | 1 << 60
    assert result.beats[0] == first, hex(result.beats[0])
    assert result.beats[-1] == last, hex(result.beats[-1])
    assert (result.beats[4] >> 45) & 0xF == 2
    return describe(result)


def case_period_two():
    result = round_trip(period_two_block(), 1, Config())
    groups = result.n_groups
    assert result.n_tables == 2, result.n_tables
    assert result.selectors[:groups - 1] == [g & 1 for g in range(groups - 1)]
    return describe(result, " phase-shifted groups found a second table")


def case_beat_boundary(generator, seed, remainder):
    def run():
        result, line = text_case(generator(seed))
        assert result.total_bits % 64 == remainder, result.total_bits % 64
        if remainder == 0:
            assert result.beats[-1] == 0, "a stream ending on a beat boundary gets one all-zero beat"
        return line + f" bits mod 64 = {remainder}"
    return run


def case_late_ff():
    text = bytearray(english_text(5))
    text[1000:1002] = b"\xff\xfe"
    text = bytes(text)
    block, origin = sort_block(text)
    assert block.index(0xFF) >= 4000, block.index(0xFF)
    result = round_trip(block, origin, Config(), text)
    assert 256 in result.symbols
    position = result.symbols.index(256)
    return describe(result, f" first 0xFF at byte {block.index(0xFF)}, symbol 256 at {position}")


def case_all_symbols(table_limit):
    def run():
        block = all_symbols_block(3)
        result = round_trip(block, 77, Config(table_limit=table_limit, threshold=0))
        assert result.n_tables == 1
        assert result.leaf_counts == [ALPHABET]
        assert max(result.lengths[0]) <= 15
        return describe(result, f" leaves={result.leaf_counts[0]}")
    return run


def case_equal_counts():
    # Symbol 2 sorts first among the equal counts, so it shares the long code with EOB.
    result = round_trip(equal_counts_block(), 2, Config())
    assert result.n_tables == 1
    lengths = result.lengths[0]
    assert lengths[2] == 4 and lengths[EOB] == 4, lengths[:10]
    assert all(lengths[symbol] == 3 for symbol in range(3, 10)), lengths[:10]
    return describe(result, " symbol 2 and EOB 4 bits, 3 to 9 3 bits")


def case_length_limit():
    result = round_trip(length_limit_block(4), 9, Config(table_limit=1))
    counts = result.counts[0]
    weights = sorted(count for count in counts if count)
    depth, optimum = huffman_lengths(weights)
    assert max(depth) == 16 and max(result.lengths[0]) == 15
    assert cost(counts, result.lengths[0]) == optimum + 1
    return describe(result, " unlimited code needs 16 bits")


def case_limit_field_seven():
    text = random_bytes(12)
    block, origin = sort_block(text)
    six = encode_block(block, origin, Config(table_limit=6, threshold=0))
    seven = round_trip(block, origin, Config(table_limit=7, threshold=0), text)
    assert seven.beats == six.beats and seven.founded == 6 and seven.n_tables == 3
    return describe(seven, " same stream as limit 6")


def case_limit_field_zero():
    block = all_symbols_block(5)
    zero = round_trip(block, 0, Config(table_limit=0, threshold=0))
    one = encode_block(block, 0, Config(table_limit=1, threshold=0))
    assert zero.beats == one.beats and zero.n_tables == 1
    return describe(zero, " same stream as limit 1")


def case_worst(seed):
    def run():
        block = worst_case_block(seed)
        result = round_trip(block, 4095, Config())
        leaves = result.leaf_counts
        assert result.founded == 6 and result.n_tables == 3, (result.founded, result.n_tables)
        assert sum(leaves) == 3 * 257 + 1, leaves
        return describe(result, f" founded 6, leaves={leaves}")
    return run


def case_distinct(distinct, merge_width, tables):
    def run():
        block = distinct_symbols_block(distinct, distinct)
        result = encode_block(block, distinct, Config(), check=True, merge_width=merge_width)
        assert decode_block(result.beats) == (distinct, block)
        assert result.distinct == distinct and result.founded == 6, (result.distinct, result.founded)
        assert result.n_tables == tables, result.n_tables
        assert max(result.leaf_counts) == distinct, result.leaf_counts
        if tables < 6:
            assert result.selectors[:6] == [table % tables for table in range(6)]
        return describe(result, f" W={merge_width} D={distinct} leaves={result.leaf_counts}")
    return run


# ==================================================================
# Directed unit cases
# ==================================================================

def case_budget_table():
    # Thresholds of the sort budget, from the design specification's table
    expected = {
        8:  [(1, 80, 6), (81, 121, 5), (122, 173, 4), (174, 258, 3)],
        16: [(1, 1, 6), (2, 9, 4), (10, 65, 3), (66, 203, 2), (204, 258, 1)],
    }
    for width, ranges in expected.items():
        for first, last, tables in ranges:
            for distinct in range(first, last + 1):
                assert tables_allowed(distinct, width) == tables, (width, distinct)
    assert (sort_budget(8), sort_budget(16)) == (5100, 2028)
    assert (table_cycles(258, 8), table_cycles(258, 16), table_cycles(1, 8)) == (1694, 1181, 309)
    assert all(table_cycles(n + 1, width) >= table_cycles(n, width)
               for width in (8, 16) for n in range(1, ALPHABET))
    worst = max((tables_allowed(d, 8) * table_cycles(d, 8), d) for d in range(1, ALPHABET + 1))
    assert worst == (5088, 173), worst
    for width in (12, 32):
        try:
            tables_allowed(100, width)
        except ValueError:
            continue
        raise AssertionError(f"MERGE_WIDTH {width} was accepted")
    return "B_8 5100, B_16 2028, worst D 173 with 4 tables, widths 12 and 32 refused"


def case_fold():
    assert fold_selectors([0, 1, 2, 3, 4, 5, 0], 6, 6) == ([0, 1, 2, 3, 4, 5, 0], 6)
    assert fold_selectors([0, 1, 2, 3, 4, 5, 5], 6, 4) == ([0, 1, 2, 3, 0, 1, 1], 4)
    assert fold_selectors([0, 1, 2, 0], 3, 1) == ([0, 0, 0, 0], 1)
    assert fold_selectors([0, 1, 0], 2, 3) == ([0, 1, 0], 2)
    return "mod T_D only when T is over T_D"



def case_tie_leaf_before_package():
    # Counts 1,1,2,2: a leaf ahead of the equal package gives 2,2,2,2 and not 3,3,2,1.
    counts = [0] * ALPHABET
    counts[5], counts[9], counts[3], counts[7] = 1, 1, 2, 2
    lengths = code_lengths(counts, check=True)
    assert [lengths[s] for s in (5, 9, 3, 7)] == [2, 2, 2, 2], [lengths[s] for s in (5, 9, 3, 7)]
    return "counts 1,1,2,2 give lengths 2,2,2,2"


def case_tie_symbol_order():
    counts = [0] * ALPHABET
    counts[10], counts[4], counts[7] = 1, 1, 1
    lengths = code_lengths(counts, check=True)
    assert (lengths[4], lengths[7], lengths[10]) == (2, 2, 1)
    single = [0] * ALPHABET
    single[EOB] = 1
    assert code_lengths(single)[EOB] == 1 and canonical_codes(code_lengths(single))[EOB] == 0
    return "equal counts: highest symbol shortest, one leaf gets 1 bit"


def case_canonical():
    # Canonical example of the DEFLATE format: lengths 3,3,3,3,3,2,4,4.
    lengths = [3, 3, 3, 3, 3, 2, 4, 4] + [0] * (ALPHABET - 8)
    codes = canonical_codes(lengths)
    assert codes[:8] == [0b010, 0b011, 0b100, 0b101, 0b110, 0b00, 0b1110, 0b1111]
    return "DEFLATE example codes"


def case_selector():
    group_two = [2, 2, 3, 3] * 32
    symbols = [2] * 128 + [3] * 128 + group_two + [EOB]
    assert half_distance_groups(symbols, 2, 0) == half_distance_groups(symbols, 2, 1) == 128
    checks = [
        (Config(threshold=128), ([0, 1, 0, 2], 3)),
        (Config(threshold=127), ([0, 1, 2, 3], 4)),
        (Config(table_limit=2, threshold=127), ([0, 1, 0, 0], 2)),
        (Config(table_limit=0, threshold=0), ([0, 0, 0, 0], 1)),
    ]
    for cfg, expected in checks:
        found = select_tables(symbols, cfg)
        assert (list(found[0]), found[1]) == expected, (cfg, found)
    return "ties to lowest table, threshold strict, limit 0 as 1"


def half_distance_groups(symbols, group_a, group_b):
    histograms = []
    for group in (group_a, group_b):
        histogram = [[0] * ALPHABET, [0] * ALPHABET]
        for position in range(group * GROUP_SIZE, min((group + 1) * GROUP_SIZE, len(symbols))):
            histogram[position & 1][symbols[position]] += 1
        histograms.append(histogram)
    return half_distance(*histograms)


def flip(beats, bit):
    changed = list(beats)
    changed[bit // 64] ^= 1 << (bit % 64)
    return changed


def case_decoder_rejects():
    result = encode_block(record_text(8), 123, Config())
    beats = result.beats
    total = result.total_bits
    header = 34 + 3 * result.n_groups
    malformed = {
        "bit 63 set": beats[:-1] + [beats[-1] | 1 << 63],
        "beat missing": beats[:-1],
        "extra beat": beats + [0],
        "padding bit": beats[:-1] + [beats[-1] | 1 << (total % 64)],
        "symbol count": flip(beats, 12),
        "length field": flip(beats, header),
        "coded bit": flip(beats, result.header_bits + 3),
        "reset marker": [RESET_MARKER],
        "too wide": beats[:-1] + [1 << 64],
    }
    assert is_reset_marker(RESET_MARKER) and not is_reset_marker(beats[0])
    rejected = 0
    for name, stream in malformed.items():
        try:
            decode_block(stream)
        except ValueError:
            rejected += 1
            continue
        raise AssertionError(f"decoder accepted a stream with {name}")
    return f"{rejected} malformed streams rejected"


# ==================================================================
# Main
# ==================================================================

def main():
    runner = Runner()
    for seed in (1, 2, 3):
        runner.case(f"english_text_{seed}", case_english(seed))
    for seed in (1, 2):
        runner.case(f"records_{seed}", case_records(seed))
    runner.case("random_bytes", case_random(8, 3))
    runner.case("random_bytes_w16", case_random(16, 1))
    runner.case("all_equal", case_all_equal)
    runner.case("all_equal_threshold_0", case_all_equal_threshold_zero)
    runner.case("period_two", case_period_two)
    runner.case("late_ff", case_late_ff)
    runner.case("beat_boundary_0", case_beat_boundary(english_text, 27, 0))
    runner.case("beat_boundary_63", case_beat_boundary(record_text, 57, 63))
    runner.case("all_symbols_limit_1", case_all_symbols(1))
    runner.case("all_symbols_limit_0", case_limit_field_zero)
    runner.case("random_limit_7", case_limit_field_seven)
    runner.case("equal_counts", case_equal_counts)
    runner.case("length_limit", case_length_limit)
    for seed in (1, 2):
        runner.case(f"worst_case_{seed}", case_worst(seed))
    for distinct, tables in ((80, 6), (81, 5), (121, 5), (122, 4), (173, 4), (174, 3)):
        runner.case(f"distinct_{distinct}", case_distinct(distinct, 8, tables))
    for distinct, tables in ((65, 3), (66, 2), (203, 2), (204, 1)):
        runner.case(f"distinct_{distinct}_w16", case_distinct(distinct, 16, tables))
    runner.case("budget_table", case_budget_table)
    runner.case("fold", case_fold)
    runner.case("tie_leaf_before_package", case_tie_leaf_before_package)
    runner.case("tie_symbol_order", case_tie_symbol_order)
    runner.case("canonical_codes", case_canonical)
    runner.case("selector_rules", case_selector)
    runner.case("decoder_rejects", case_decoder_rejects)
    print(f"{runner.passed} passed, {runner.failed} failed")
    return 1 if runner.failed or not runner.passed else 0


if __name__ == "__main__":
    sys.exit(main())
