# Gather-scatter reference model

import math

HASH_SLOTS = 2048
MAX_VOXELS = 1024
RULEBOOK_WORDS = 1024
RULEBOOK_MEMORIES = 4
PAIRS_PER_WORD = 6
OFFSETS = 27
CENTRE = 13
CHANNELS = 8
GRID = 512
MASK32 = 0xFFFFFFFF


def offset_delta(k):
    return k % 3 - 1, k // 3 % 3 - 1, k // 9 - 1


def offset_of(dx, dy, dz):
    return 9 * (dz + 1) + 3 * (dy + 1) + (dx + 1)


def coord_word(coord):
    x, y, z = coord
    return (z << 18) | (y << 9) | x


def coord_fields(word):
    return word & 0x1FF, (word >> 9) & 0x1FF, (word >> 18) & 0x1FF


def reverse9(value):
    return int(f"{value:09b}"[::-1], 2)


def home_slot(coord):
    x, y, z = coord
    return (x ^ (reverse9(y) << 2) ^ (z << 4) ^ (z >> 7)) & 0x7FF


class HashTable:
    def __init__(self):
        self.slots = [None] * HASH_SLOTS
        self.accesses = 0

    def insert(self, coord, index):
        slot = home_slot(coord)
        for _ in range(HASH_SLOTS):
            self.accesses += 1
            entry = self.slots[slot]
            if entry is None:
                self.accesses += 1
                self.slots[slot] = (coord, index)
                return True
            if entry[0] == coord:
                return False
            slot = (slot + 1) % HASH_SLOTS
        raise RuntimeError("hash table full")

    def lookup(self, coord):
        slot = home_slot(coord)
        for _ in range(HASH_SLOTS):
            self.accesses += 1
            entry = self.slots[slot]
            if entry is None:
                return None
            if entry[0] == coord:
                return entry[1]
            slot = (slot + 1) % HASH_SLOTS
        return None

    def neighbour(self, coord, k):
        dx, dy, dz = offset_delta(k)
        x, y, z = coord[0] + dx, coord[1] + dy, coord[2] + dz

        # A neighbour outside the tile is a miss without a memory access.
        if not (0 <= x < GRID and 0 <= y < GRID and 0 <= z < GRID):
            return None
        return self.lookup((x, y, z))

    def entries(self):
        for slot, entry in enumerate(self.slots):
            if entry is not None:
                yield slot, entry

    def entry_word(self, slot):
        entry = self.slots[slot]
        if entry is None:
            return 0
        coord, index = entry
        return (1 << 37) | (index << 27) | coord_word(coord)


def pack_pair(in_index, out_index):
    return (in_index << 10) | out_index


def pack_word(k, pairs):
    assert 1 <= len(pairs) <= PAIRS_PER_WORD
    word = (k << 123) | (len(pairs) << 120)
    for slot, (in_index, out_index) in enumerate(pairs):
        word |= pack_pair(in_index, out_index) << (20 * slot)
    return word


def unpack_word(word):
    k = word >> 123
    count = (word >> 120) & 0x7
    pairs = []
    for slot in range(count):
        pair = (word >> (20 * slot)) & 0xFFFFF
        pairs.append((pair >> 10, pair & 0x3FF))
    return k, pairs


def word_location(w):
    return w & 3, w >> 2


def batch_words(count):
    return math.ceil(count / PAIRS_PER_WORD)


def split_runs(counts):
    runs = []
    run = []
    used = 0
    for k in range(OFFSETS):
        words = batch_words(counts[k])
        if run and used + words > RULEBOOK_WORDS:
            runs.append(run)
            run = []
            used = 0
        run.append(k)
        used += words
    runs.append(run)
    return runs


class Tile:
    """Rulebook of one tile, built as the engine builds it."""

    def __init__(self, coords):
        if not 1 <= len(coords) <= MAX_VOXELS:
            raise ValueError(f"a tile holds 1 to {MAX_VOXELS} voxels, not {len(coords)}")
        for coord in coords:
            if not all(0 <= value < GRID for value in coord):
                raise ValueError(f"coordinate {coord} lies outside the tile")
        self.coords = [tuple(coord) for coord in coords]
        self.voxels = len(coords)
        self.table = HashTable()

        # insert in index order
        self.duplicates = []
        for index, coord in enumerate(self.coords):
            if not self.table.insert(coord, index):
                self.duplicates.append(index)
        self.insert_accesses = self.table.accesses

        # count pass
        self.table.accesses = 0
        self.counts = [0] * OFFSETS
        for _, (coord, _) in self.table.entries():
            for k in range(OFFSETS):
                if self.table.neighbour(coord, k) is not None:
                    self.counts[k] += 1
        self.count_accesses = HASH_SLOTS + self.table.accesses

        self.runs = split_runs(self.counts)

        # place pass of every run
        self.run_words = []
        self.place_accesses = []
        for run in self.runs:
            self.table.accesses = 0
            words, walks = self._place(run)
            self.run_words.append(words)
            self.place_accesses.append(walks * HASH_SLOTS + self.table.accesses)

    def _place(self, run):
        words = []
        walks = 0
        for k in run:
            if self.counts[k] == 0:
                continue
            walks += 1
            pairs = []
            for _, (coord, out_index) in self.table.entries():
                in_index = self.table.neighbour(coord, k)
                if in_index is not None:
                    pairs.append((in_index, out_index))
            for start in range(0, len(pairs), PAIRS_PER_WORD):
                words.append(pack_word(k, pairs[start:start + PAIRS_PER_WORD]))
        assert len(words) <= RULEBOOK_WORDS
        return words, walks

    @property
    def pairs(self):
        return sum(self.counts)

    def status(self):
        return {"RUNS": len(self.runs), "PAIRS": self.pairs}

    def memories(self, run):
        images = [[0] * (RULEBOOK_WORDS // RULEBOOK_MEMORIES) for _ in range(RULEBOOK_MEMORIES)]
        for w, word in enumerate(self.run_words[run]):
            memory, address = word_location(w)
            images[memory][address] = word
        return images

    def stream(self, run):
        for word in self.run_words[run]:
            k, pairs = unpack_word(word)
            for in_index, out_index in pairs:
                yield k, in_index, out_index

    def neighbour_counts(self):
        """Neighbours of each voxel other than itself (duplicates give -1)."""
        result = [-1] * self.voxels
        for _, (coord, index) in self.table.entries():
            hits = 0
            for k in range(OFFSETS):
                if k != CENTRE and self._has(coord, k):
                    hits += 1
            result[index] = hits
        return result

    def _has(self, coord, k):
        dx, dy, dz = offset_delta(k)
        x, y, z = coord[0] + dx, coord[1] + dy, coord[2] + dz
        if not (0 <= x < GRID and 0 <= y < GRID and 0 <= z < GRID):
            return False
        slot = home_slot((x, y, z))
        while self.table.slots[slot] is not None:
            if self.table.slots[slot][0] == (x, y, z):
                return True
            slot = (slot + 1) % HASH_SLOTS
        return False


# Testbench array and DMA conventions

def weight(k, g, co, ci):
    return (7 * k + 11 * g + 5 * co + 3 * ci) % 13 - 6


def feature(g, i, c):
    return (37 * i + 17 * g + 11 * c + 5) % 251 - 125


def feature_row(g, i):
    return [feature(g, i, c) for c in range(CHANNELS)]


def weight_matrix(k, g):
    return [[weight(k, g, co, ci) for ci in range(CHANNELS)] for co in range(CHANNELS)]


def array_partial(k, g, row):
    matrix = weight_matrix(k, g)
    return [sum(w * f for w, f in zip(matrix[co], row)) & MASK32 for co in range(CHANNELS)]


def pack_row(channels, bits):
    mask = (1 << bits) - 1
    value = 0
    for c, channel in enumerate(channels):
        value |= (channel & mask) << (bits * c)
    return value


def accumulate(tile, groups):
    """Accumulator rows after every run and group, as eight unsigned INT32 channels."""
    rows = [[0] * CHANNELS for _ in range(tile.voxels)]
    for run in range(len(tile.runs)):
        for g in range(groups):
            matrices = [weight_matrix(k, g) for k in range(OFFSETS)]
            features = [feature_row(g, i) for i in range(tile.voxels)]
            for k, in_index, out_index in tile.stream(run):
                matrix = matrices[k]
                row = features[in_index]
                target = rows[out_index]
                for co in range(CHANNELS):
                    target[co] = (target[co] + sum(w * f for w, f in zip(matrix[co], row))) & MASK32
    return rows


def drain_words(tile, groups):
    return [pack_row(row, 32) for row in accumulate(tile, groups)]


def drain_hex(tile, groups):
    return [f"{word:064x}" for word in drain_words(tile, groups)]
