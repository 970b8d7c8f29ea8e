# Reference model tests

import filecmp
import random
import subprocess
import sys
import unittest
from collections import deque
from pathlib import Path

from model import gs_model
from model import rate

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "model" / "cases"


def direct_rows(coords, groups):
    """Convolution straight from the coordinates, without hash or rulebook."""
    owner = {}
    for index, coord in enumerate(coords):
        owner.setdefault(coord, index)
    rows = [[0] * gs_model.CHANNELS for _ in coords]
    for coord, out_index in owner.items():
        for k in range(gs_model.OFFSETS):
            dx, dy, dz = gs_model.offset_delta(k)
            in_index = owner.get((coord[0] + dx, coord[1] + dy, coord[2] + dz))
            if in_index is None:
                continue
            for g in range(groups):
                partial = gs_model.array_partial(k, g, gs_model.feature_row(g, in_index))
                for c in range(gs_model.CHANNELS):
                    rows[out_index][c] = (rows[out_index][c] + partial[c]) & gs_model.MASK32
    return rows


class HashTests(unittest.TestCase):
    def test_home_slot(self):
        print("hash: home slots by hand")
        self.assertEqual(gs_model.home_slot((1, 2, 3)), 561)
        self.assertEqual(gs_model.home_slot((10, 10, 10)), 554)
        self.assertEqual(gs_model.home_slot((511, 511, 511)), 496)

    def test_entry_layout(self):
        print("hash: entry word {valid, index, z, y, x}")
        tile = gs_model.Tile([(3, 4, 5), (6, 7, 8)])
        slot = gs_model.home_slot((6, 7, 8))
        self.assertEqual(tile.table.entry_word(slot), (1 << 37) | (1 << 27) | (8 << 18) | (7 << 9) | 6)
        self.assertEqual(tile.table.entry_word(slot) >> 38, 0)

    def test_linear_probing(self):
        print("hash: a collision takes the next slot")
        first, second = (0, 0, 0), (4, 256, 0)
        self.assertEqual(gs_model.home_slot(first), gs_model.home_slot(second))
        tile = gs_model.Tile([first, second])
        self.assertEqual(tile.table.slots[0], (first, 0))
        self.assertEqual(tile.table.slots[1], (second, 1))
        self.assertEqual(tile.table.lookup(second), 1)
        self.assertIsNone(tile.table.lookup((8, 128, 0)))

    def test_duplicates(self):
        print("hash: duplicates are dropped and drain as zero")
        coords = [(1, 1, 1), (2, 1, 1), (1, 1, 1), (2, 1, 1), (3, 1, 1)]
        tile = gs_model.Tile(coords)
        self.assertEqual(tile.duplicates, [2, 3])
        self.assertEqual(tile.counts[gs_model.CENTRE], 3)
        self.assertEqual(tile.pairs, 7)
        indices = {index for _, i, o in tile.stream(0) for index in (i, o)}
        self.assertEqual(indices, {0, 1, 4})
        rows = gs_model.accumulate(tile, 2)
        self.assertEqual(rows[2], [0] * 8)
        self.assertEqual(rows[3], [0] * 8)
        self.assertEqual(rows, direct_rows(coords, 2))


class RulebookTests(unittest.TestCase):
    def test_two_voxels(self):
        print("rulebook: two voxels side by side")
        tile = gs_model.Tile([(10, 10, 10), (11, 10, 10)])
        self.assertEqual(tile.status(), {"RUNS": 1, "PAIRS": 4})
        self.assertEqual(tile.run_words[0], [
            0x61000000000000000000000000000001,
            0x6A000000000000000000000040100000,
            0x71000000000000000000000000000400,
        ])
        self.assertEqual(list(tile.stream(0)), [(12, 0, 1), (13, 0, 0), (13, 1, 1), (14, 1, 0)])

        # Row 0 channel 0 with one group, worked out by hand: 558 from the centre, -17 from dx = +1
        rows = gs_model.accumulate(tile, 1)
        self.assertEqual(rows[0][0], 541)
        self.assertEqual(rows, direct_rows(tile.coords, 1))

    def test_tile_faces(self):
        print("rulebook: no pair across a tile face")
        coords = []
        for axis in range(3):
            low = [200, 200, 200]
            high = [200, 200, 200]
            low[axis] = 0
            high[axis] = 511
            coords += [tuple(low), tuple(high)]
        coords += [(0, 0, 0), (511, 511, 511)]
        tile = gs_model.Tile(coords)
        self.assertEqual(tile.pairs, len(coords))
        self.assertEqual(tile.counts[gs_model.CENTRE], len(coords))
        self.assertEqual(gs_model.accumulate(tile, 1), direct_rows(coords, 1))

        # A face miss costs no hash access
        tile.table.accesses = 0
        self.assertIsNone(tile.table.neighbour((0, 5, 5), gs_model.offset_of(-1, 0, 0)))
        self.assertIsNone(tile.table.neighbour((5, 511, 5), gs_model.offset_of(0, 1, 0)))
        self.assertIsNone(tile.table.neighbour((5, 5, 0), gs_model.offset_of(0, 0, -1)))
        self.assertEqual(tile.table.accesses, 0)

    def test_word_layout(self):
        print("rulebook: word fields and memory placement")
        word = gs_model.pack_word(26, [(1, 2), (1023, 1022), (5, 0)])
        self.assertEqual(word >> 123, 26)
        self.assertEqual((word >> 120) & 7, 3)
        self.assertEqual(word & 0xFFFFF, (1 << 10) | 2)
        self.assertEqual((word >> 20) & 0xFFFFF, (1023 << 10) | 1022)
        self.assertEqual((word >> 40) & 0xFFFFF, 5 << 10)
        self.assertEqual((word >> 60) & ((1 << 60) - 1), 0)
        self.assertEqual(gs_model.unpack_word(word), (26, [(1, 2), (1023, 1022), (5, 0)]))
        self.assertEqual(gs_model.word_location(0x2B7), (3, 0xAD))

        tile = gs_model.Tile([(x, 0, 0) for x in range(30)])
        images = tile.memories(0)
        for w, word in enumerate(tile.run_words[0]):
            self.assertEqual(images[w & 3][w >> 2], word)

    def test_batches_start_on_new_words(self):
        print("rulebook: every batch starts on a new word")
        tile = gs_model.Tile([(x, y, 7) for x in range(5) for y in range(3)])
        offsets = [word >> 123 for word in tile.run_words[0]]
        self.assertEqual(offsets, sorted(offsets))
        for k in range(gs_model.OFFSETS):
            count = [(word >> 120) & 7 for word in tile.run_words[0] if word >> 123 == k]
            self.assertEqual(sum(count), tile.counts[k])
            self.assertEqual(len(count), gs_model.batch_words(tile.counts[k]))
            self.assertTrue(all(n == 6 for n in count[:-1]))

    def test_run_split(self):
        print("rulebook: runs cut at 1,024 words")
        self.assertEqual(gs_model.split_runs([6 * 37] * 27), [list(range(27))])
        exact = [6 * 38] * 26 + [6 * 36]
        self.assertEqual(sum(gs_model.batch_words(n) for n in exact), 1024)
        self.assertEqual(gs_model.split_runs(exact), [list(range(27))])
        over = [6 * 38] * 26 + [6 * 36 + 1]
        self.assertEqual(gs_model.split_runs(over), [list(range(26)), [26]])
        self.assertEqual(gs_model.split_runs([0] * 13 + [600] + [0] * 13), [list(range(27))])

    def test_overflow_tile(self):
        print("rulebook: a 5x7x9 block needs two runs and adds every pair once per group")
        coords = [(40 + x, 50 + y, 60 + z) for z in range(9) for y in range(7) for x in range(5)]
        tile = gs_model.Tile(coords)
        self.assertEqual(tile.status(), {"RUNS": 2, "PAIRS": 6175})
        self.assertEqual(tile.runs, [list(range(26)), [26]])
        self.assertTrue(all(len(words) <= 1024 for words in tile.run_words))
        pairs = [pair for run in range(2) for pair in tile.stream(run)]
        self.assertEqual(len(pairs), len(set(pairs)))
        self.assertEqual(gs_model.accumulate(tile, 2), direct_rows(coords, 2))


class DrainTests(unittest.TestCase):
    def test_row_format(self):
        print("drain: channel c in bits 32c+31:32c")
        self.assertEqual(gs_model.pack_row([1, 2, 0, 0, 0, 0, 0, 0xFFFFFFFF], 32),
                         (0xFFFFFFFF << 224) | (2 << 32) | 1)

    def test_random_tiles(self):
        print("drain: random small tiles against the direct convolution")
        rng = random.Random(7)
        for _ in range(5):
            coords = [(rng.randrange(6), rng.randrange(6), rng.choice((0, 1, 510, 511)))
                      for _ in range(rng.randrange(1, 60))]
            tile = gs_model.Tile(coords)
            self.assertEqual(gs_model.accumulate(tile, 3), direct_rows(coords, 3))


class IssueTests(unittest.TestCase):
    def test_conflicting_stream(self):
        print("issue: four pairs in one input bank lose nothing")
        stream = deque([(3, 4 * n, n) for n in range(4)] + [(4, 1, 9)])
        replay = []
        tiles = []
        while stream or replay:
            tiles.append(rate.select_tile(replay, stream))
        self.assertEqual(tiles[0], [(3, 0, 0)])
        self.assertEqual(sorted(pair for tile in tiles for pair in tile),
                         [(3, 4 * n, n) for n in range(4)] + [(4, 1, 9)])
        self.assertTrue(all(len({pair[0] for pair in tile}) == 1 for tile in tiles))

    def test_output_bank_limit(self):
        print("issue: at most two pairs of one output bank in a tile")
        stream = deque([(0, n, 4 * n) for n in range(4)])
        replay = []
        tile = rate.select_tile(replay, stream)
        self.assertEqual(tile, [(0, 0, 0), (0, 1, 4)])
        self.assertEqual(replay, [(0, 2, 8), (0, 3, 12)])


class GeneratedFileTests(unittest.TestCase):
    def test_cases_up_to_date(self):
        print("cases: regenerate into build/model/cases and compare")
        BUILD.mkdir(parents=True, exist_ok=True)
        generator = CASES / "gen_workload.py"
        result = subprocess.run([sys.executable, str(generator), "--out", str(BUILD)],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)
        produced = sorted(path.name for path in BUILD.iterdir() if path.is_file())
        committed = sorted(path.name for path in CASES.iterdir() if path.suffix in (".hex", ".txt"))
        self.assertEqual(produced, committed)
        for name in produced:
            self.assertTrue(filecmp.cmp(BUILD / name, CASES / name, shallow=False),
                            f"tests/cases/{name} differs from the generator's output")

    def test_workload_shape(self):
        print("cases: workload size and neighbours")
        lines = (CASES / "workload_coords.hex").read_text().splitlines()
        self.assertTrue(lines[0].startswith("// generated by"))
        coords = [gs_model.coord_fields(int(line, 16)) for line in lines[1:]]
        self.assertTrue(900 <= len(coords) <= 1024)
        self.assertEqual(len(set(coords)), len(coords))
        tile = gs_model.Tile(coords)
        neighbours = tile.neighbour_counts()
        share = sum(1 for n in neighbours if 3 <= n <= 12) / len(neighbours)
        self.assertGreater(share, 0.8)


if __name__ == "__main__":
    unittest.main()
