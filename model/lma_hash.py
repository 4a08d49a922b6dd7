from h3_gen import BLOOM, SET, SET_NAMES

CLASS_BYTES = (4, 6, 8)
CLASS_CODE = {4: 0, 6: 1, 8: 2}


# BYTE TABLES

def byte_tables(rows):
    tables = []
    for byte in range(len(rows) // 8):
        table = []
        for value in range(256):
            result = 0
            for bit in range(8):
                if (value >> bit) & 1:
                    result ^= rows[8 * byte + bit]
            table.append(result)
        tables.append(table)
    return tables


BLOOM_TABLES = {k: byte_tables(BLOOM[k]["rows"]) for k in CLASS_BYTES}
SET_TABLES = {name: byte_tables(SET[name]["rows"][:64]) for name in SET_NAMES}


def apply(tables, constant, data):
    result = constant
    for table, value in zip(tables, data):
        result ^= table[value]
    return result


# HASHES

def class_of_length(length):
    if length >= 8:
        return 8
    if length >= 6:
        return 6
    return 4


def bloom_hash(window):
    k = len(window)
    return apply(BLOOM_TABLES[k], BLOOM[k]["constant"], window)


def bloom_fields(value):
    """Return (bank, word, i0, i1) of a Bloom hash."""
    return value & 7, (value >> 3) & 0xFF, (value >> 11) & 0x3F, (value >> 17) & 0x3F


def bloom_probe(window):
    bank, word, i0, i1 = bloom_fields(bloom_hash(window))
    return bank * 256 + word, i0, i1


def set_hash(name, window):
    table = SET[name]
    result = apply(SET_TABLES[name], table["constant"], window)
    code = CLASS_CODE[len(window)]
    for bit in range(2):
        if (code >> bit) & 1:
            result ^= table["rows"][64 + bit]
    return result


def set_addresses(window, seeds):
    """Set address of (half, choice) for a class window, as a dict."""
    addresses = {}
    for half in range(2):
        for choice in range(2):
            address = set_hash(f"h{half}c{choice}", window)
            if choice == 1:
                address ^= seeds[half]
            addresses[half, choice] = address
    return addresses


def choice_bits(i0, i1, choice):
    if choice == 1:
        return (1 << (i0 ^ 32)) | (1 << (i1 ^ 32))
    return (1 << i0) | (1 << i1)


def bloom_hits(word, i0, i1):
    hits = 0
    for choice in range(2):
        bits = choice_bits(i0, i1, choice)
        if word & bits == bits:
            hits |= 1 << choice
    return hits
