# ==================================================================
# blocksort.py : forward and inverse block sort with origin
# ==================================================================


def sort_block(text):
    text = bytes(text)
    size = len(text)
    if not 1 <= size <= 4096:
        raise ValueError(f"block of {size} bytes")

    # Equal rotations keep their start order, so the original string is the first of its kind.
    doubled = text + text
    order = sorted(range(size), key=lambda start: doubled[start:start + size])
    block = bytes(text[start - 1] for start in order)
    return block, order.index(0)


def unsort_block(block, origin):
    block = bytes(block)
    size = len(block)
    if not 0 <= origin < size:
        raise ValueError(f"origin {origin} outside a block of {size} bytes")

    # first row of each byte value
    totals = [0] * 256
    for byte in block:
        totals[byte] += 1
    first = [0] * 256
    for value in range(1, 256):
        first[value] = first[value - 1] + totals[value - 1]

    # last-to-first mapping
    seen = [0] * 256
    previous_row = []
    for byte in block:
        previous_row.append(first[byte] + seen[byte])
        seen[byte] += 1

    text = bytearray(size)
    row = origin
    for position in range(size - 1, -1, -1):
        text[position] = block[row]
        row = previous_row[row]
    return bytes(text)
