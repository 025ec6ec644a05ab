import math
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rwe_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
U64 = np.uint64


def reference_hash(seed, offset, tag, remaining, attempt):
    mask = 2**64 - 1

    def rotate(value, amount):
        return ((value << amount) | (value >> (64 - amount))) & mask

    def self_round(x, add, first, second, constant):
        total = (x + rotate(x, add)) % 2**64
        return total ^ rotate(total, first) ^ rotate(total, second) ^ constant

    def seed_round(x, word, first, second, third):
        total = x ^ word
        return total ^ rotate(total, first) ^ ((rotate(total, second) ^ mask) & rotate(total, third))

    key = int(f"{tag:012b}{remaining:010b}00{offset:040b}", 2) ^ int(f"{attempt:08b}" * 8, 2)
    x0 = key ^ seed
    x1 = self_round(x0, 17, 19, 41, 0x9E3779B97F4A7C15)
    x2 = seed_round(x1, rotate(seed, 32), 13, 29, 51)
    x3 = self_round(x2, 43, 23, 47, 0x94D049BB133111EB)
    return seed_round(x3, seed, 7, 37, 59)


def release_1_0_hash_vector(seed, offset, tag, remaining, attempt):
    """The hash of release 1.0 (constant additions and rotations only), over
    numpy arrays; the single-vertex tests must reject it."""
    def rotate(value, amount):
        return (value << U64(amount)) | (value >> U64(64 - amount))

    key = ((np.asarray(tag, dtype=U64) << U64(52)) | (np.asarray(remaining, dtype=U64) << U64(42))
           | np.asarray(offset, dtype=U64)) ^ (np.asarray(attempt, dtype=U64) * U64(0x0101010101010101))
    seed = U64(seed)
    with np.errstate(over="ignore"):
        x0 = key ^ seed
        x1 = (x0 + U64(0x9E3779B97F4A7C15)) ^ rotate(x0, 19) ^ rotate(x0, 41)
        x2 = (x1 + rotate(seed, 32)) ^ rotate(x1, 13) ^ rotate(x1, 29)
        x3 = (x2 + U64(0xBF58476D1CE4E5B9)) ^ rotate(x2, 23) ^ rotate(x2, 47)
        return (x3 + seed) ^ rotate(x3, 7) ^ rotate(x3, 37)


def row(offset, degree):
    return model.RowEntry(offset, degree).pack()


def column(neighbor, alias_neighbor=0, alias_threshold=0, weight=0):
    return model.ColumnEntry(neighbor, alias_neighbor, alias_threshold, weight).pack()


def query(vertex, length, tag, mode):
    return model.Query(vertex, length, tag, mode).pack()


def fields(records):
    return [tuple(record) for record in records]


class Formats(unittest.TestCase):
    def test_query_fields(self):
        word = query(0x12_3456_789A, 0x3FF, 0xABC, 2)
        self.assertEqual(word, 0xAAF3FF123456789A)
        self.assertEqual(model.Query.unpack(word), model.Query(0x123456789A, 0x3FF, 0xABC, 2))

    def test_row_and_column_fields(self):
        self.assertEqual(row(0xFF_0000_0001, 0xABCDEF), 0xABCDEFFF00000001)
        word = column(0x11, 0x22, 0x334455, 0x667788)
        self.assertEqual(word, 0x667788_334455_0000000022_0000000011)
        self.assertEqual(model.ColumnEntry.unpack(word), model.ColumnEntry(0x11, 0x22, 0x334455, 0x667788))

    def test_record_fields(self):
        record = model.Record(0x00_0000_0005, 0xFFF, 0x3FF, 1, 1)
        self.assertEqual(record.pack(), 0xFFFFFF0000000005)
        self.assertEqual(model.Record.unpack(0x8010010000000007), model.Record(7, 0x001, 1, 0, 1))


class Hash(unittest.TestCase):
    def test_key_layout(self):
        self.assertEqual(model.hash_key(0, 0xABC, 0x3FF, 0), 0xABCFFC0000000000)
        self.assertEqual(model.hash_key(0xFF_FFFF_FFFF, 0, 0, 0), 0xFF_FFFF_FFFF)
        self.assertEqual(model.hash_key(0, 0, 0, 0xA5), 0xA5A5A5A5A5A5A5A5)
        # the offset no longer overlaps the query tag
        self.assertNotEqual(model.hash_key(1 << 34, 0, 0, 0), model.hash_key(0, 1, 0, 0))

    def test_first_round_at_zero(self):
        # key and seed zero: the first sum is zero, so the first round gives its constant
        x1 = 0x9E3779B97F4A7C15
        x2 = model.hash_seed_round(x1, 0, 13, 29, 51)
        x3 = model.hash_self_round(x2, 43, 23, 47, 0x94D049BB133111EB)
        expected = model.hash_seed_round(x3, 0, 7, 37, 59)
        self.assertEqual(model.step_hash(0, 0, 0, 0, 0), expected)

    def test_against_spelled_out_hash(self):
        generator = np.random.default_rng(1)
        for _ in range(2000):
            seed = int(generator.integers(0, 2**63)) * 2 + int(generator.integers(0, 2))
            offset = int(generator.integers(0, 2**40))
            tag = int(generator.integers(0, 4096))
            remaining = int(generator.integers(0, 1024))
            attempt = int(generator.integers(0, 256))
            self.assertEqual(model.step_hash(seed, offset, tag, remaining, attempt),
                             reference_hash(seed, offset, tag, remaining, attempt))

    def test_vector_matches_scalar(self):
        generator = np.random.default_rng(2)
        count = 500
        offset = generator.integers(0, 2**40, count, dtype=U64)
        tag = generator.integers(0, 4096, count, dtype=U64)
        remaining = generator.integers(0, 1024, count, dtype=U64)
        attempt = generator.integers(0, 256, count, dtype=U64)
        seed = 0xFEDCBA9876543210
        hashed = model.step_hash_vector(seed, offset, tag, remaining, attempt)
        for index in range(count):
            self.assertEqual(int(hashed[index]), model.step_hash(
                seed, int(offset[index]), int(tag[index]), int(remaining[index]), int(attempt[index])))

    def test_vectors_for_the_testbench(self):
        self.assertEqual(model.step_hash(1, 0, 0, 0, 0), reference_hash(1, 0, 0, 0, 0))
        self.assertEqual(model.step_hash(1, 0, 0, 0, 0), 0x55D3A7EE82DD5911)
        self.assertEqual(model.step_hash(0x5DEECE66D2B7E151, 0xFF_FFFF_FFFF, 0xFFF, 0x3FF, 0xFF),
                         0x608AF620DB52B0BF)


class Index(unittest.TestCase):
    def test_index_ends(self):
        self.assertEqual(model.draw_index(0, 1_000_000), 0)
        self.assertEqual(model.draw_index(2**40 - 1, 1_000_000), 999_999)
        self.assertEqual(model.draw_index(2**40 - 1, 2**24 - 1), 2**24 - 2)

    def test_index_thirds(self):
        # 0xAAAAAAAAAA x 3 = 0x1FFFFFFFFFE and 0xAAAAAAAAAB x 3 = 0x20000000001
        self.assertEqual(model.draw_index(0x55_5555_5555, 3), 0)
        self.assertEqual(model.draw_index(0x55_5555_5556, 3), 1)
        self.assertEqual(model.draw_index(0xAA_AAAA_AAAA, 3), 1)
        self.assertEqual(model.draw_index(0xAA_AAAA_AAAB, 3), 2)

    def test_coin_bits_ignored(self):
        self.assertEqual(model.draw_index(0xFFFFFF_80_0000_0000, 10), model.draw_index(0x80_0000_0000, 10))


class Walks(unittest.TestCase):
    seed = 0x0123456789ABCDEF

    def walk(self, word, rows, columns, retry_limit=16, counts=None, trace=None):
        return fields(model.walk(word, rows, columns, self.seed, retry_limit, counts, trace))

    def test_uniform_cycle(self):
        rows = [row(0, 1), row(1, 1), row(2, 1)]
        columns = [column(1), column(2), column(0)]
        records = self.walk(query(0, 4, 0x123, model.UNIFORM), rows, columns)
        self.assertEqual(records, [(1, 0x123, 3, 0, 0), (2, 0x123, 2, 0, 0), (0, 0x123, 1, 0, 0),
                                   (1, 0x123, 0, 0, 1)])

    def test_uniform_picks_indexed_entry(self):
        rows = {40: row(100, 4)}
        columns = {100 + index: column(50 + index) for index in range(4)}
        rows.update({50 + index: row(0, 0) for index in range(4)})
        seen = set()
        for tag in range(64):
            records = self.walk(query(40, 3, tag, model.UNIFORM), rows, columns)
            index = model.draw_index(reference_hash(self.seed, 100, tag, 3, 0), 4)
            self.assertEqual(records, [(50 + index, tag, 2, 0, 0), (50 + index, tag, 2, 1, 1)])
            seen.add(index)
        self.assertEqual(seen, {0, 1, 2, 3})

    def test_alias_threshold_zero_takes_alias(self):
        rows = {0: row(0, 1), 8: row(0, 0)}
        columns = [column(7, alias_neighbor=8, alias_threshold=0)]
        self.assertEqual(self.walk(query(0, 2, 5, model.ALIAS), rows, columns),
                         [(8, 5, 1, 0, 0), (8, 5, 1, 1, 1)])

    def test_alias_compares_coin(self):
        rows = {0: row(0, 1), 7: row(0, 1), 8: row(0, 1)}
        columns = [column(7, alias_neighbor=8, alias_threshold=0x800000)]
        neighbor_count = 0
        for tag in range(200):
            records = self.walk(query(0, 1, tag, model.ALIAS), rows, columns)
            coin = reference_hash(self.seed, 0, tag, 1, 0) >> 40
            self.assertEqual(records, [(7 if coin < 0x800000 else 8, tag, 0, 0, 1)])
            neighbor_count += coin < 0x800000
        self.assertTrue(60 < neighbor_count < 140)

    def test_rejection_weight_zero_reaches_limit(self):
        rows = [row(0, 1), row(0, 1)]
        columns = [column(1, weight=0)]
        for retry_limit, draws in ((0, 1), (1, 1), (2, 2), (5, 5), (255, 255)):
            counts = model.Counts()
            records = self.walk(query(0, 1, 9, model.REJECTION), rows, columns, retry_limit, counts)
            self.assertEqual(records, [(1, 9, 0, 0, 1)])
            self.assertEqual((counts.draws, counts.rejections), (draws, draws - 1))

    def test_rejection_accepts_on_coin(self):
        rows = [row(0, 1), row(0, 1)]
        columns = [column(1, weight=0x400000)]
        for tag in range(100):
            trace = []
            self.walk(query(0, 1, tag, model.REJECTION), rows, columns, 16, trace=trace)
            attempt = 0
            while (reference_hash(self.seed, 0, tag, 1, attempt) >> 40) >= 0x400000 and attempt + 1 < 16:
                attempt += 1
            self.assertEqual(len(trace), attempt + 1)

    def test_rejection_weight_full_accepts_first_draw(self):
        rows = [row(0, 1), row(0, 1)]
        columns = [column(1, weight=0xFFFFFF)]
        counts = model.Counts()
        for tag in range(100):
            self.walk(query(0, 1, tag, model.REJECTION), rows, columns, 16, counts)
        self.assertEqual(counts.rejections, 0)

    def test_retry_draws_keep_row_entry(self):
        rows = [row(0, 2), row(0, 2)]
        columns = [column(1, weight=0), column(1, weight=0)]
        trace = []
        self.walk(query(0, 1, 3, model.REJECTION), rows, columns, 4, trace=trace)
        self.assertEqual([entry[3] for entry in trace], [0, 1, 2, 3])
        self.assertEqual({entry[:3] for entry in trace}, {(0, 0, 2)})

    def test_length_zero(self):
        counts = model.Counts()
        records = self.walk(query(6, 0, 0x7FF, model.UNIFORM), {6: row(0, 3)}, [], counts=counts)
        self.assertEqual(records, [(6, 0x7FF, 0, 1, 1)])
        self.assertEqual((counts.lookups, counts.draws), (1, 0))

    def test_mode_three(self):
        rows = {6: row(0, 3), 7: row(0, 0)}
        self.assertEqual(self.walk(query(6, 9, 1, model.RESERVED), rows, []), [(6, 1, 9, 1, 1)])
        self.assertEqual(self.walk(query(7, 0, 1, model.RESERVED), rows, []), [(7, 1, 0, 1, 1)])

    def test_degree_zero(self):
        rows = [row(0, 1), row(1, 1), row(0, 0)]
        columns = [column(1), column(2)]
        self.assertEqual(self.walk(query(2, 5, 4, model.UNIFORM), rows, columns), [(2, 4, 5, 1, 1)])
        self.assertEqual(self.walk(query(0, 5, 4, model.UNIFORM), rows, columns),
                         [(1, 4, 4, 0, 0), (2, 4, 3, 0, 0), (2, 4, 3, 1, 1)])

    def test_longest_walk(self):
        counts = model.Counts()
        records = self.walk(query(3, 1023, 0xFFF, model.UNIFORM), {3: row(0, 1)}, [column(3)], counts=counts)
        self.assertEqual(len(records), 1023)
        self.assertEqual(records[0], (3, 0xFFF, 1022, 0, 0))
        self.assertEqual(records[-1], (3, 0xFFF, 0, 0, 1))
        self.assertEqual(sum(record[4] for record in records), 1)
        self.assertEqual((counts.lookups, counts.steps, counts.walks), (1023, 1023, 1))

    def test_column_address_wraps(self):
        top = 2**40 - 2
        rows = {1: row(top, 4)}
        columns = {top: column(20), top + 1: column(21), 0: column(22), 1: column(23)}
        rows.update({20 + index: row(0, 0) for index in range(4)})
        addresses = set()
        for tag in range(64):
            trace = []
            records = self.walk(query(1, 1, tag, model.UNIFORM), rows, columns, trace=trace)
            index = model.draw_index(reference_hash(self.seed, top, tag, 1, 0), 4)
            self.assertEqual(records, [(20 + index, tag, 0, 0, 1)])
            addresses.add(trace[0][4])
        self.assertEqual(addresses, {top, top + 1, 0, 1})

    def test_counts_add_up(self):
        rows, columns, queries, seed, retry_limit = model.golden_case()
        counts = model.Counts()
        walks = model.run(queries, rows, columns, seed, retry_limit, counts)
        records = [record for records in walks for record in records]
        abnormal = sum(record.abnormal for record in records)
        self.assertEqual(counts.walks, len(queries))
        self.assertEqual(counts.steps + abnormal, len(records))
        self.assertEqual(counts.lookups, len(records))
        self.assertEqual(counts.draws, counts.steps + counts.rejections)
        self.assertGreater(counts.rejections, 0)
        self.assertTrue(all(sum(record.last for record in walk) == 1 and walk[-1].last for walk in walks))


class GoldenCase(unittest.TestCase):
    """The graph and query files are release 1.0's and do not depend on the
    hash; expected.hex and settings.hex stay release 1.0's (its locked bench
    reads them), and expected-1.1.hex and settings-1.1.hex follow this model."""

    names = ("graph_rows.hex", "graph_columns.hex", "queries.hex")
    hashed_names = ("expected-1.1.hex", "settings-1.1.hex")

    def test_case_files_are_current(self):
        cases = REPOSITORY / "tests" / "cases"
        with tempfile.TemporaryDirectory() as scratch:
            rows, columns, queries, seed, retry_limit = model.golden_case()
            model.write_case(scratch, rows, columns, queries, seed, retry_limit,
                             "python3 model/rwe_model.py golden tests/cases")
            for name in self.names:
                self.assertEqual((cases / name).read_text(), (Path(scratch) / name).read_text(), name)
            model.write_case(scratch, rows, columns, queries, seed, retry_limit,
                             "python3 model/rwe_model.py golden tests/cases --suffix -1.1", "-1.1")
            for name in self.hashed_names:
                self.assertEqual((cases / name).read_text(), (Path(scratch) / name).read_text(), name)

    def test_golden_command_names_the_files(self):
        with tempfile.TemporaryDirectory() as scratch:
            self.assertEqual(model.main(["golden", scratch, "--suffix", "-1.1"]), 0)
            self.assertEqual(sorted(path.name for path in Path(scratch).iterdir()), sorted(self.hashed_names))
            self.assertTrue((Path(scratch) / "expected-1.1.hex").read_text().startswith(
                f"// generated by python3 model/rwe_model.py golden {scratch} --suffix -1.1\n"))

    def test_expect_command_reads_case(self):
        cases = REPOSITORY / "tests" / "cases"
        settings = model.read_hex(cases / "settings-1.1.hex")
        with tempfile.TemporaryDirectory() as scratch:
            output = Path(scratch) / "expected.hex"
            model.main(["expect", "--rows", str(cases / "graph_rows.hex"), "--columns",
                        str(cases / "graph_columns.hex"), "--queries", str(cases / "queries.hex"),
                        "--seed", hex(settings[4]), "--retry-limit", str(settings[5]), "--out", str(output)])
            self.assertEqual(model.read_hex(output), model.read_hex(cases / "expected-1.1.hex"))
        self.assertEqual(len(model.read_hex(cases / "expected-1.1.hex")), settings[3])
        self.assertLess(settings[3], 200)

    def test_sparse_hex(self):
        with tempfile.TemporaryDirectory() as scratch:
            path = Path(scratch) / "sparse.hex"
            path.write_text("// sparse\n@ffffffffff\n0000000000000001\n@0 2 // two\n")
            self.assertEqual(model.read_hex(path), {2**40 - 1: 1, 0: 2})


# index draw statistics

def draw_grid(seed):
    tag, remaining, offset = np.meshgrid(np.arange(4096, dtype=U64), np.arange(1, 257, dtype=U64),
                                         np.array([0x12_3456_7890, 0xFF_FFFF_FF00], dtype=U64), indexing="ij")
    attempt = np.zeros(tag.size, dtype=U64)
    return model.step_hash_vector(seed, offset.ravel(), tag.ravel(), remaining.ravel(), attempt)


def index_of(hashed, degree):
    return ((hashed & U64(model.MASK40)) * U64(degree)) >> U64(40)


def old_index_of(hashed, degree):
    return ((hashed >> U64(40)) * U64(degree)) >> U64(24)


def coarse_statistic(indices, degree, bins=1000):
    """Chi-square over equal-width bins, as an upper-tail normal deviate
    (Wilson and Hilferty)."""
    counts = np.bincount((indices.astype(np.int64) * bins) // degree, minlength=bins).astype(np.float64)
    expected = indices.size / bins
    chi_square = float(np.sum((counts - expected) ** 2 / expected))
    freedom = bins - 1
    return ((chi_square / freedom) ** (1 / 3) - (1 - 2 / (9 * freedom))) / math.sqrt(2 / (9 * freedom))


def fine_statistic(indices, degree):
    """Chi-square over one bin a neighbor, as a normal deviate.

    With fewer samples than neighbors the chi-square law does not hold, but
    mean and variance of the statistic are exact for uniform draws:
    degree - 1 and 2 (degree - 1) (n - 1) / n.
    """
    samples = indices.size
    counts = np.bincount(indices.astype(np.int64), minlength=degree).astype(np.float64)
    chi_square = degree / samples * float(np.sum(counts * counts)) - samples
    return (chi_square - (degree - 1)) / math.sqrt(2 * (degree - 1) * (samples - 1) / samples)


COARSE_LIMIT = 3.09
FINE_LIMIT = 4.0


class IndexDraw(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.hashed = {seed: draw_grid(seed) for seed in (1, 0x5DEECE66D2B7E151)}

    def test_uniform_over_wide_bins(self):
        for seed, hashed in self.hashed.items():
            statistic = coarse_statistic(index_of(hashed, 3_000_000), 3_000_000)
            print(f"\nindex draw d=3000000 seed {seed:#x}: 1000 bins, deviate {statistic:.2f}", end=" ")
            self.assertLess(statistic, COARSE_LIMIT)

    def test_uniform_over_each_neighbor(self):
        for seed, hashed in self.hashed.items():
            for degree in (3_000_000, 9_000_000):
                statistic = fine_statistic(index_of(hashed, degree), degree)
                print(f"\nindex draw d={degree} seed {seed:#x}: one bin a neighbor, deviate {statistic:.2f}",
                      end=" ")
                self.assertLess(statistic, FINE_LIMIT)

    def test_check_rejects_24_bit_draw(self):
        for degree in (3_000_000, 9_000_000):
            statistic = fine_statistic(old_index_of(self.hashed[1], degree), degree)
            print(f"\n(u24 x d) >> 24 at d={degree}: deviate {statistic:.2f}", end=" ")
            self.assertGreater(statistic, FINE_LIMIT)

    def test_check_rejects_weak_hash(self):
        tag, remaining = np.meshgrid(np.arange(4096, dtype=U64), np.arange(1, 513, dtype=U64), indexing="ij")
        key = remaining.ravel() << U64(46) | tag.ravel() << U64(34)
        seed = U64(1)
        with np.errstate(over="ignore"):
            x0 = key ^ seed
            first_round = (x0 + U64(0x9E3779B97F4A7C15)) ^ (x0 << U64(19) | x0 >> U64(45)) ^ (x0 << U64(41) | x0 >> U64(23))
        statistic = coarse_statistic(index_of(first_round, 3_000_000), 3_000_000)
        print(f"\nfirst hash round only: deviate {statistic:.2f}", end=" ")
        self.assertGreater(statistic, COARSE_LIMIT)


def rejection_choices(hashed_by_attempt, weights, retry_limit):
    degree = len(weights)
    weights = np.array(weights, dtype=U64)
    chosen = np.full(hashed_by_attempt[0].size, -1, dtype=np.int64)
    for attempt, hashed in enumerate(hashed_by_attempt):
        index = index_of(hashed, degree).astype(np.int64)
        accept = (chosen < 0) & ((hashed >> U64(40) < weights[index]) | (attempt + 1 >= retry_limit))
        chosen[accept] = index[accept]
    return np.bincount(chosen, minlength=degree) / chosen.size


class RejectionDraw(unittest.TestCase):
    """Two neighbors with weights 1 and 1/4 must be taken 4 to 1."""

    weights = (0xFFFFFF, 0x400000)
    retry_limit = 12
    samples = 1 << 19

    def deviate(self, hashed_by_attempt):
        share = rejection_choices(hashed_by_attempt, self.weights, self.retry_limit)[1]
        return (share - 0.2) / math.sqrt(0.16 / self.samples)

    def test_check_passes_independent_draws(self):
        generator = np.random.default_rng(3)
        hashed = [generator.integers(0, 2**64, self.samples, dtype=U64) for _ in range(self.retry_limit)]
        self.assertLess(abs(self.deviate(hashed)), FINE_LIMIT)

    def test_specified_hash(self):
        generator = np.random.default_rng(4)
        offset = generator.integers(0, 2**40, self.samples, dtype=U64)
        tag = generator.integers(0, 4096, self.samples, dtype=U64)
        remaining = generator.integers(1, 1024, self.samples, dtype=U64)
        hashed = [model.step_hash_vector(1, offset, tag, remaining, np.full(self.samples, attempt, dtype=U64))
                  for attempt in range(self.retry_limit)]
        draws = [(attempt_hash & U64(model.MASK40)).astype(np.float64) for attempt_hash in hashed[:3]]
        correlations = [np.corrcoef(draws[0], draws[later])[0, 1] for later in (1, 2)]
        share = rejection_choices(hashed, self.weights, self.retry_limit)[1]
        statistic = self.deviate(hashed)
        print(f"\nspecified hash, seed 1: draw correlation of attempt 0 with 1 and 2 {correlations[0]:.3f} "
              f"{correlations[1]:.3f}, low-weight share {share:.4f}, deviate {statistic:.1f}", end=" ")
        self.assertLess(abs(statistic), FINE_LIMIT)


# single-vertex statistics (release 1.1, issue fault 2): related keys must draw independently

FIVE_SIGMA = 5.0
SINGLE_VERTEX_SEEDS = (1, 0, 1 << 63, 3, (1 << 40) | (1 << 20), 0x1A7EFE3994553765, 0x5DEECE66D2B7E151)
CASE_D_OFFSETS = (0x0123456789,) + tuple(int(value) for value in np.random.default_rng(1101).integers(
    0, 2**40, 35, dtype=U64))
CASE_D_REMAINING = tuple(range(1, 1024, 128))
CASE_E_BASES = (0x0123400000, 0x5A5A500000, 0xF0F0F00000)
CASE_E_PAIRS = (("offset", 1), ("offset", 4), ("offset", 1 << 8), ("offset", 1 << 20), ("offset", 1 << 39),
                ("tag", 1), ("tag", 0x800), ("remaining", 2), ("remaining", 512), ("attempt", 1))


def case_d_shares(hash_vector, seed, offsets=CASE_D_OFFSETS, retry_limit=16):
    """Case D: vertex X of degree 2 at each row offset, entry 0 (Y) of weight
    2**22 and entry 1 of weight 2**24 - 1, one rejection step for every tag
    and each remaining count. The share of Y in every offset, and its
    deviation from 0.2 in standard deviations."""
    weights = np.array([1 << 22, (1 << 24) - 1], dtype=U64)
    tag, remaining = np.meshgrid(np.arange(4096, dtype=U64), np.array(CASE_D_REMAINING, dtype=U64), indexing="ij")
    tag, remaining = tag.ravel(), remaining.ravel()
    shares = []
    for offset in offsets:
        chosen = np.full(tag.size, -1, dtype=np.int64)
        pending = np.arange(tag.size)
        for attempt in range(retry_limit):
            hashed = hash_vector(seed, np.full(pending.size, offset, dtype=U64), tag[pending], remaining[pending],
                                 np.full(pending.size, attempt, dtype=U64))
            index = index_of(hashed, 2)
            accept = (hashed >> U64(40) < weights[index]) | (attempt + 1 >= retry_limit)
            chosen[pending[accept]] = index[accept].astype(np.int64)
            pending = pending[~accept]
            if pending.size == 0:
                break
        shares.append(float(np.mean(chosen == 0)))
    shares = np.array(shares)
    return shares, (shares - 0.2) / math.sqrt(0.16 / tag.size)


def case_e_shares(hash_vector, seed, kind, delta, bases=CASE_E_BASES, degree=16):
    """Case E: for every tag a one-step uniform walk (remaining 1, attempt 0)
    from a vertex of degree 16, and a second draw with a related key: the
    row offset plus delta, the tag XOR delta, the remaining count plus delta
    or the attempt delta. Share of tags where both pick the same position,
    for each base offset, and its deviation from 1/16."""
    tag = np.arange(4096, dtype=U64)
    ones, zeros = np.ones(4096, dtype=U64), np.zeros(4096, dtype=U64)
    shares = []
    for base in bases:
        first = (np.full(4096, base, dtype=U64), tag, ones, zeros)
        second = list(first)
        position = {"offset": 0, "tag": 1, "remaining": 2, "attempt": 3}[kind]
        second[position] = second[position] ^ U64(delta) if kind == "tag" else second[position] + U64(delta)
        same = index_of(hash_vector(seed, *first), degree) == index_of(hash_vector(seed, *second), degree)
        shares.append(float(np.mean(same)))
    shares = np.array(shares)
    share = 1 / degree
    return shares, (shares - share) / math.sqrt(share * (1 - share) / 4096)


class SingleVertex(unittest.TestCase):
    def test_rejection_share_at_each_vertex(self):
        for seed in SINGLE_VERTEX_SEEDS:
            shares, deviates = case_d_shares(model.step_hash_vector, seed)
            print(f"\ncase D seed {seed:#x}: Y in {shares.min():.2%} to {shares.max():.2%} over "
                  f"{len(CASE_D_OFFSETS)} offsets ({shares[0]:.2%} at 0x0123456789), "
                  f"largest deviate {np.abs(deviates).max():.1f}", end=" ")
            self.assertLess(np.abs(deviates).max(), FIVE_SIGMA, hex(seed))

    def test_shared_tag_draws_independently(self):
        for seed in SINGLE_VERTEX_SEEDS:
            worst = 0.0
            for kind, delta in CASE_E_PAIRS:
                shares, deviates = case_e_shares(model.step_hash_vector, seed, kind, delta)
                worst = max(worst, float(np.abs(deviates).max()))
                self.assertLess(np.abs(deviates).max(), FIVE_SIGMA, f"{seed:#x} {kind} {delta:#x}")
            print(f"\ncase E seed {seed:#x}: {len(CASE_E_PAIRS)} related pairs at {len(CASE_E_BASES)} bases, "
                  f"largest deviate {worst:.1f}", end=" ")

    def test_check_rejects_release_1_0_hash(self):
        for seed in (1, 0x1A7EFE3994553765):
            shares, deviates = case_d_shares(release_1_0_hash_vector, seed)
            near, _ = case_e_shares(release_1_0_hash_vector, seed, "offset", 4)
            far, _ = case_e_shares(release_1_0_hash_vector, seed, "offset", 1 << 20)
            print(f"\nrelease 1.0 hash seed {seed:#x}: case D Y in {shares.min():.2%} to {shares.max():.2%}, "
                  f"largest deviate {np.abs(deviates).max():.1f}; case E same position O/O+4 {near[0]:.1%}, "
                  f"O/O+2^20 {far[0]:.1%}", end=" ")
            if seed == 1:
                self.assertGreater(np.abs(deviates).max(), FIVE_SIGMA)
            self.assertGreater(abs(near[0] - 1 / 16), 0.04)
            self.assertGreater(abs(far[0] - 1 / 16), 0.04)

    def test_avalanche(self):
        """Each key bit and each change of the attempt flips each output bit about half the time."""
        generator = np.random.default_rng(1102)
        count = 1 << 13
        offset = generator.integers(0, 2**40, count, dtype=U64)
        tag = generator.integers(0, 4096, count, dtype=U64)
        remaining = generator.integers(0, 1024, count, dtype=U64)
        zeros = np.zeros(count, dtype=U64)
        bits = np.arange(64, dtype=U64)
        for seed in (1, 0x1A7EFE3994553765):
            base = model.step_hash_vector(seed, offset, tag, remaining, zeros)
            changed = [(offset ^ U64(1 << bit), tag, remaining, zeros) for bit in range(40)]
            changed += [(offset, tag ^ U64(1 << bit), remaining, zeros) for bit in range(12)]
            changed += [(offset, tag, remaining ^ U64(1 << bit), zeros) for bit in range(10)]
            changed += [(offset, tag, remaining, zeros + U64(attempt)) for attempt in (1, 2, 3, 0x80)]
            rates = np.array([(((base ^ model.step_hash_vector(seed, *fields))[:, None] >> bits) & U64(1)).mean(axis=0)
                              for fields in changed])
            deviate = float(np.abs(rates - 0.5).max() / (0.5 / math.sqrt(count)))
            print(f"\navalanche seed {seed:#x}: flip rates {rates.min():.3f} to {rates.max():.3f}, "
                  f"largest deviate {deviate:.1f}", end=" ")
            self.assertLess(deviate, FIVE_SIGMA)

    def test_attempt_draws_uncorrelated(self):
        generator = np.random.default_rng(1103)
        count = 1 << 18
        offset = generator.integers(0, 2**40, count, dtype=U64)
        tag = generator.integers(0, 4096, count, dtype=U64)
        remaining = generator.integers(1, 1024, count, dtype=U64)
        for seed in (1, 0):
            draws = [(model.step_hash_vector(seed, offset, tag, remaining, np.full(count, attempt, dtype=U64))
                      & U64(model.MASK40)).astype(np.float64) for attempt in range(4)]
            correlations = [np.corrcoef(draws[0], draws[later])[0, 1] for later in (1, 2, 3)]
            print(f"\ndraw correlation seed {seed:#x}, attempt 0 with 1 to 3: "
                  + " ".join(f"{value:+.4f}" for value in correlations), end=" ")
            for value in correlations:
                self.assertLess(abs(value) * math.sqrt(count), FIVE_SIGMA)


if __name__ == "__main__":
    unittest.main(verbosity=2)
