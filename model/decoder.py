# ==================================================================
# decoder.py : reference decoder and stream checker
# ==================================================================

BLOCK_BYTES  = 4096
ALPHABET     = 258
EOB          = 257
GROUP_SIZE   = 128
MAX_GROUPS   = 32
MAX_TABLES   = 6
MAX_LENGTH   = 15
BEAT_BITS    = 64
RESET_MARKER = 1 << 63


def is_reset_marker(beat):
    return beat == RESET_MARKER


# ==================================================================
# Bit reader
# ==================================================================

class BitReader:
    def __init__(self, beats):
        self.bits = "".join(format(beat, "064b")[::-1] for beat in beats)
        self.position = 0

    def field(self, width, name):
        end = self.position + width
        if end > len(self.bits):
            raise ValueError(f"stream ends inside field {name}")
        value = int(self.bits[self.position:end][::-1], 2)
        self.position = end
        return value

    def bit(self):
        if self.position >= len(self.bits):
            raise ValueError("stream ends inside a coded symbol")
        value = self.bits[self.position] == "1"
        self.position += 1
        return int(value)


# ==================================================================
# Code tables
# ==================================================================

def decoding_table(lengths, table):
    used = [(length, symbol) for symbol, length in enumerate(lengths) if length]
    if not used:
        raise ValueError(f"table {table} has no symbols")
    if len(used) == 1:
        if used[0][0] != 1:
            raise ValueError(f"table {table} has one symbol of length {used[0][0]}")
    else:
        kraft = sum(1 << (MAX_LENGTH - length) for length, _ in used)
        if kraft != 1 << MAX_LENGTH:
            raise ValueError(f"table {table} is not a complete prefix code")

    # canonical assignment
    lookup = {}
    code = 0
    previous = 0
    for length, symbol in sorted(used):
        code <<= length - previous
        previous = length
        lookup[(length, code)] = symbol
        code += 1
    return lookup


def read_symbol(reader, lookup):
    code = 0
    for length in range(1, MAX_LENGTH + 1):
        code = (code << 1) | reader.bit()
        symbol = lookup.get((length, code))
        if symbol is not None:
            return symbol
    raise ValueError("bit pattern matches no code of the table")


# ==================================================================
# Inverse zero-run coding and move-to-front
# ==================================================================

def run_indices(symbols):
    indices = []
    run = 0
    weight = 1
    for symbol in symbols:
        if symbol in (0, 1):
            run += weight * (symbol + 1)
            weight <<= 1
            continue
        indices.extend([0] * run)
        run = 0
        weight = 1
        indices.append(symbol - 1)
    indices.extend([0] * run)
    return indices


def inverse_move_to_front(indices):
    recency = list(range(256))
    data = bytearray()
    for index in indices:
        byte = recency.pop(index)
        recency.insert(0, byte)
        data.append(byte)
    return bytes(data)


# ==================================================================
# Block decoder
# ==================================================================

def decode_block(beats):
    beats = list(beats)
    if not beats:
        raise ValueError("empty stream")
    for beat in beats:
        if not isinstance(beat, int) or not 0 <= beat < 1 << BEAT_BITS:
            raise ValueError(f"beat {beat!r} is not a 64-bit word")
    if beats[-1] >> 63:
        raise ValueError("bit 63 of the last beat is set")
    reader = BitReader(beats)

    # header
    origin = reader.field(12, "origin")
    n_symbols = reader.field(13, "N")
    n_groups = reader.field(6, "G")
    n_tables = reader.field(3, "T")
    if not 2 <= n_symbols <= BLOCK_BYTES + 1:
        raise ValueError(f"symbol count {n_symbols} out of range")
    expected_groups = min((n_symbols + GROUP_SIZE - 1) // GROUP_SIZE, MAX_GROUPS)
    if n_groups != expected_groups:
        raise ValueError(f"group count {n_groups}, expected {expected_groups} for N = {n_symbols}")
    if not 1 <= n_tables <= MAX_TABLES:
        raise ValueError(f"table count {n_tables} out of range")
    selectors = [reader.field(3, f"sel[{g}]") for g in range(n_groups)]

    # Tables are founded in order, so each selector is at most one past the highest so far.
    highest = -1
    for group, selector in enumerate(selectors):
        if selector > highest + 1:
            raise ValueError(f"group {group} selects table {selector} before it is founded")
        highest = max(highest, selector)
    if highest != n_tables - 1:
        raise ValueError(f"{n_tables} tables announced, {highest + 1} used")

    lengths = [[0] * ALPHABET for _ in range(n_tables)]
    for symbol in range(ALPHABET):
        for table in range(n_tables):
            lengths[table][symbol] = reader.field(4, f"length[{table}][{symbol}]")
    lookups = [decoding_table(lengths[table], table) for table in range(n_tables)]

    # coded symbols
    symbols = []
    seen = [[0] * ALPHABET for _ in range(n_tables)]
    for position in range(n_symbols):
        table = selectors[min(position >> 7, MAX_GROUPS - 1)]
        symbol = read_symbol(reader, lookups[table])
        if symbol == EOB and position != n_symbols - 1:
            raise ValueError(f"EOB at position {position} before the end")
        symbols.append(symbol)
        seen[table][symbol] += 1
    if symbols[-1] != EOB:
        raise ValueError("the last symbol is not EOB")
    for table in range(n_tables):
        for symbol in range(ALPHABET):
            if bool(lengths[table][symbol]) != bool(seen[table][symbol]):
                raise ValueError(f"table {table} gives symbol {symbol} a code but it is unused, or the reverse")

    # framing and padding
    total_bits = reader.position
    if len(beats) != total_bits // BEAT_BITS + 1:
        raise ValueError(f"{len(beats)} beats for {total_bits} bits")
    if "1" in reader.bits[total_bits:]:
        raise ValueError("padding is not zero")

    # block contents
    indices = run_indices(symbols[:-1])
    if len(indices) != BLOCK_BYTES:
        raise ValueError(f"block decodes to {len(indices)} bytes")
    return origin, inverse_move_to_front(indices)
