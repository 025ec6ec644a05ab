#!/usr/bin/env python3
"""Reference model of the random-walk engine."""

import argparse
import random
import sys
from pathlib import Path
from typing import NamedTuple

MASK24 = (1 << 24) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

# rounds one and three: rotation added to the state, the two rotations of
# the sum, and the constant XORed in
HASH_SELF_ROUNDS = ((17, 19, 41, 0x9E3779B97F4A7C15), (43, 23, 47, 0x94D049BB133111EB))
# rounds two and four: the seed word XORed in, the rotation XORed in, then the
# inverted and the plain rotation of the AND term
HASH_SEED_ROUNDS = ((13, 29, 51), (7, 37, 59))

UNIFORM = 0
ALIAS = 1
REJECTION = 2
RESERVED = 3


class Query(NamedTuple):
    vertex: int
    length: int
    tag: int
    mode: int

    @classmethod
    def unpack(cls, word):
        return cls(word & MASK40, (word >> 40) & 0x3FF, (word >> 50) & 0xFFF, (word >> 62) & 0x3)

    def pack(self):
        return (self.vertex & MASK40) | (self.length & 0x3FF) << 40 | (self.tag & 0xFFF) << 50 | (self.mode & 0x3) << 62


class RowEntry(NamedTuple):
    offset: int
    degree: int

    @classmethod
    def unpack(cls, word):
        return cls(word & MASK40, (word >> 40) & MASK24)

    def pack(self):
        return (self.offset & MASK40) | (self.degree & MASK24) << 40


class ColumnEntry(NamedTuple):
    neighbor: int
    alias_neighbor: int
    alias_threshold: int
    weight: int

    @classmethod
    def unpack(cls, word):
        return cls(word & MASK40, (word >> 40) & MASK40, (word >> 80) & MASK24, (word >> 104) & MASK24)

    def pack(self):
        return ((self.neighbor & MASK40) | (self.alias_neighbor & MASK40) << 40
                | (self.alias_threshold & MASK24) << 80 | (self.weight & MASK24) << 104)


class Record(NamedTuple):
    vertex: int
    tag: int
    remaining: int
    abnormal: int
    last: int

    @classmethod
    def unpack(cls, word):
        return cls(word & MASK40, (word >> 40) & 0xFFF, (word >> 52) & 0x3FF, (word >> 62) & 1, (word >> 63) & 1)

    def pack(self):
        return ((self.vertex & MASK40) | (self.tag & 0xFFF) << 40 | (self.remaining & 0x3FF) << 52
                | (self.abnormal & 1) << 62 | (self.last & 1) << 63)


def rotl(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def hash_key(offset, tag, remaining, attempt):
    return ((tag & 0xFFF) << 52 | (remaining & 0x3FF) << 42 | (offset & MASK40)) ^ ((attempt & 0xFF) * 0x0101010101010101)


def hash_seed_words(seed):
    """The word XORed into the state in rounds two and four."""
    return rotl(seed, 32), seed


def hash_self_round(state, add, first, second, constant):
    total = (state + rotl(state, add)) & MASK64
    return total ^ rotl(total, first) ^ rotl(total, second) ^ constant


def hash_seed_round(state, word, first, second, third):
    total = state ^ word
    return total ^ rotl(total, first) ^ (~rotl(total, second) & rotl(total, third) & MASK64)


def step_hash(seed, offset, tag, remaining, attempt):
    state = hash_key(offset, tag, remaining, attempt) ^ seed
    for self_round, seed_round, word in zip(HASH_SELF_ROUNDS, HASH_SEED_ROUNDS, hash_seed_words(seed)):
        state = hash_self_round(state, *self_round)
        state = hash_seed_round(state, word, *seed_round)
    return state


def step_hash_vector(seed, offset, tag, remaining, attempt):
    """Same hash over numpy arrays of uint64, for the draw statistics."""
    import numpy as np

    def rotl_vector(value, amount):
        return (value << np.uint64(amount)) | (value >> np.uint64(64 - amount))

    u64 = np.uint64
    offset = np.asarray(offset, dtype=u64)
    tag = np.asarray(tag, dtype=u64)
    remaining = np.asarray(remaining, dtype=u64)
    attempt = np.asarray(attempt, dtype=u64)
    key = ((tag & u64(0xFFF)) << u64(52) | (remaining & u64(0x3FF)) << u64(42)
           | (offset & u64(MASK40))) ^ ((attempt & u64(0xFF)) * u64(0x0101010101010101))
    state = key ^ u64(seed)
    with np.errstate(over="ignore"):
        for (add, first, second, constant), (rotation, inverted, plain), word in zip(
                HASH_SELF_ROUNDS, HASH_SEED_ROUNDS, hash_seed_words(seed)):
            total = state + rotl_vector(state, add)
            state = total ^ rotl_vector(total, first) ^ rotl_vector(total, second) ^ u64(constant)
            total = state ^ u64(word)
            state = total ^ rotl_vector(total, rotation) ^ (~rotl_vector(total, inverted) & rotl_vector(total, plain))
    return state


def draw_index(draw, degree):
    return ((draw & MASK40) * degree) >> 40


class Counts:
    def __init__(self):
        self.lookups = 0
        self.draws = 0
        self.rejections = 0
        self.steps = 0
        self.walks = 0

    def __repr__(self):
        return (f"Counts(lookups={self.lookups}, draws={self.draws}, rejections={self.rejections}, "
                f"steps={self.steps}, walks={self.walks})")


def walk(query, rows, columns, seed, retry_limit, counts=None, trace=None):
    """Records of one walk.

    rows[vertex] gives a 64-bit row entry and columns[address] a 128-bit
    column entry; lists and dicts both work. trace, when given, collects one
    (vertex, offset, degree, attempt, address) tuple for every draw.
    """
    if isinstance(query, int):
        query = Query.unpack(query)
    counts = counts if counts is not None else Counts()
    vertex, remaining = query.vertex, query.length
    records = []
    while True:
        counts.lookups += 1
        row = RowEntry.unpack(rows[vertex])
        if query.mode == RESERVED or remaining == 0 or row.degree == 0:
            records.append(Record(vertex, query.tag, remaining, 1, 1))
            counts.walks += 1
            return records

        attempt = 0
        while True:
            hashed = step_hash(seed, row.offset, query.tag, remaining, attempt)
            coin = hashed >> 40
            address = (row.offset + draw_index(hashed, row.degree)) & MASK40
            entry = ColumnEntry.unpack(columns[address])
            counts.draws += 1
            if trace is not None:
                trace.append((vertex, row.offset, row.degree, attempt, address))
            if query.mode == UNIFORM:
                following = entry.neighbor
            elif query.mode == ALIAS:
                following = entry.neighbor if coin < entry.alias_threshold else entry.alias_neighbor
            elif coin < entry.weight or attempt + 1 >= retry_limit:
                following = entry.neighbor
            else:
                counts.rejections += 1
                attempt += 1
                continue
            break

        remaining -= 1
        counts.steps += 1
        records.append(Record(following, query.tag, remaining, 0, int(remaining == 0)))
        vertex = following
        if remaining == 0:
            counts.walks += 1
            return records


def run(queries, rows, columns, seed, retry_limit, counts=None):
    """Records of every query, one list a query, in query order."""
    return [walk(query, rows, columns, seed, retry_limit, counts) for query in queries]


def read_hex(path):
    """Words of a $readmemh file. Returns a list, or a dict when the file
    uses @address lines."""
    words = {}
    address = 0
    sparse = False
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0]
        for token in line.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
                sparse = True
                continue
            words[address] = int(token.replace("_", ""), 16)
            address += 1
    if sparse:
        return words
    return [words[index] for index in range(len(words))]


def write_hex(path, words, digits, command, notes=None):
    lines = [f"// generated by {command}"]
    for index, word in enumerate(words):
        note = f" // {notes[index]}" if notes else ""
        lines.append(f"{word:0{digits}x}{note}")
    Path(path).write_text("\n".join(lines) + "\n")


def describe_query(query):
    return f"tag {query.tag:03x} vertex {query.vertex} length {query.length} mode {query.mode}"


def describe(record):
    flags = "".join(name for name, bit in (("A", record.abnormal), ("L", record.last)) if bit)
    return f"tag {record.tag:03x} vertex {record.vertex} remaining {record.remaining} {flags}".rstrip()


def golden_case(seed=0x5DEECE66D2B7E151, retry_limit=3):
    """Small graph and query list that exercise every mode and every end."""
    generator = random.Random(2718)
    vertex_count = 32
    degrees = [generator.randint(1, 5) for _ in range(vertex_count)]
    degrees[5] = 0
    degrees[17] = 0
    degrees[9] = 11

    rows = []
    columns = []
    for vertex in range(vertex_count):
        rows.append(RowEntry(len(columns), degrees[vertex]).pack())
        for _ in range(degrees[vertex]):
            weight = generator.choice((0, MASK24, generator.getrandbits(24)))
            columns.append(ColumnEntry(generator.randrange(vertex_count), generator.randrange(vertex_count),
                                       generator.getrandbits(24), weight).pack())

    # mode 3, length 0, degree 0 at the start, the largest tag
    queries = [
        Query(3, 7, 0x000, UNIFORM),
        Query(4, 0, 0x001, UNIFORM),
        Query(8, 9, 0x002, RESERVED),
        Query(17, 4, 0x003, ALIAS),
        Query(9, 1, 0xFFF, REJECTION),
    ]
    tags = generator.sample(range(0x004, 0xFFF), 23)
    for index, tag in enumerate(tags):
        queries.append(Query(generator.randrange(vertex_count), generator.randint(1, 9), tag, index % 3))
    return rows, columns, [query.pack() for query in queries], seed, retry_limit


def write_case(directory, rows, columns, queries, seed, retry_limit, command, suffix=""):
    """Writes graph_rows.hex, graph_columns.hex, queries.hex, expected.hex
    and settings.hex.

    Every file is plain $readmemh input with one word a line after a comment
    line. expected.hex holds the records of every walk in query order, and
    within a walk in step order. settings.hex holds six 64-bit words: row
    entry count, column entry count, query count, record count, seed and
    retry limit.

    With a suffix (such as "-1.1") only the files that depend on the hash are
    written, as expected<suffix>.hex and settings<suffix>.hex; the graph and
    query files stay as they are, since the case does not depend on the hash.
    """
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    walks = run(queries, rows, columns, seed, retry_limit)
    records = [record for records in walks for record in records]

    if not suffix:
        write_hex(directory / "graph_rows.hex", rows, 16, command)
        write_hex(directory / "graph_columns.hex", columns, 32, command)
        write_hex(directory / "queries.hex", queries, 16, command,
                  [describe_query(Query.unpack(word)) for word in queries])
    write_hex(directory / f"expected{suffix}.hex", [record.pack() for record in records], 16, command,
              [describe(record) for record in records])
    settings = [len(rows), len(columns), len(queries), len(records), seed, retry_limit]
    names = ["row entries", "column entries", "queries", "records", "seed", "retry limit"]
    write_hex(directory / f"settings{suffix}.hex", settings, 16, command, names)
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    golden = commands.add_parser("golden", help="write the built-in golden case")
    golden.add_argument("directory")
    golden.add_argument("--suffix", default="",
                        help="write only expected<SUFFIX>.hex and settings<SUFFIX>.hex (for example -1.1)")

    expect = commands.add_parser("expect", help="records of the queries in a hex file")
    expect.add_argument("--rows", required=True)
    expect.add_argument("--columns", required=True)
    expect.add_argument("--queries", required=True)
    expect.add_argument("--seed", required=True, type=lambda text: int(text, 0))
    expect.add_argument("--retry-limit", required=True, type=lambda text: int(text, 0))
    expect.add_argument("--out", help="expected.hex to write; fields go to stdout otherwise")

    arguments = parser.parse_args(argv)
    if arguments.command == "golden":
        rows, columns, queries, seed, retry_limit = golden_case()
        command = f"python3 model/rwe_model.py golden {arguments.directory}"
        if arguments.suffix:
            command += f" --suffix {arguments.suffix}"
        records = write_case(arguments.directory, rows, columns, queries, seed, retry_limit, command,
                             arguments.suffix)
        print(f"{len(queries)} queries, {len(records)} records in {arguments.directory}")
        return 0

    rows = read_hex(arguments.rows)
    columns = read_hex(arguments.columns)
    queries = read_hex(arguments.queries)
    if isinstance(queries, dict):
        queries = [queries[address] for address in sorted(queries)]
    counts = Counts()
    walks = run(queries, rows, columns, arguments.seed, arguments.retry_limit, counts)
    records = [record for records in walks for record in records]
    if arguments.out:
        command = "python3 model/rwe_model.py " + " ".join(argv if argv is not None else sys.argv[1:])
        write_hex(arguments.out, [record.pack() for record in records], 16, command,
                  [describe(record) for record in records])
    else:
        for record in records:
            print(f"{record.pack():016x} {describe(record)}")
    print(counts, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
