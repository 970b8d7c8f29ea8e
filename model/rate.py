# Gather-scatter rate estimate

import argparse
import math
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import gs_model  # noqa: E402

BANKS = 4
TILE_ROWS = 4
REPLAY_SLOTS = 2
TILE_ENTRIES = 7

# Latencies in clk_core edges
TILE_LATENCY = 6
BANK_DECISION = 2
CREDIT_RETURN = 2
RULEBOOK_READ = 2
PREFETCH_PAIRS = 16
ARRAY_LATENCY = (4, 16)


class Bank:
    """Write-combining buffer of one bank, seen from its credits."""

    def __init__(self, entries):
        self.entries = entries
        self.held = []
        self.peak = 0

    def step(self, rows):
        credits = 0
        if self.held:
            # The leaving entry stops matching before the new partials look.
            self.held.pop(0)
            credits += 1
            for row in rows:
                if row in self.held:
                    credits += 1
                else:
                    self.held.append(row)
        elif rows:
            credits += 1
            self.held.extend(rows[1:])
        if len(self.held) > self.entries:
            raise AssertionError("write-combining buffer overflow, the credit loop is wrong")
        self.peak = max(self.peak, len(self.held))
        return credits


def select_tile(replay, stream):
    """One tile by the issue rules. Pairs are (k, in_index, out_index)."""
    first = replay[0] if replay else stream[0]
    offset = first[0]
    tile = []
    in_used = set()
    out_count = [0] * BANKS

    def takeable(pair):
        return pair[0] == offset and pair[1] % BANKS not in in_used and out_count[pair[2] % BANKS] < 2

    def take(pair):
        tile.append(pair)
        in_used.add(pair[1] % BANKS)
        out_count[pair[2] % BANKS] += 1

    for pair in list(replay):
        if takeable(pair):
            replay.remove(pair)
            take(pair)

    # The stream advances over a prefix of the four pairs looked at. It stops at the first
    # pair of another offset and at the first pair that can neither be taken nor parked.
    for _ in range(TILE_ROWS):
        if not stream or stream[0][0] != offset:
            break
        pair = stream[0]
        if takeable(pair):
            take(stream.popleft())
        elif len(replay) < REPLAY_SLOTS:
            replay.append(stream.popleft())
        else:
            break
    return tile


def gather_scatter(words, wcb_entries, rng, tile_entries=TILE_ENTRIES):
    """Cycle estimate of one gather-scatter phase. Returns pairs, cycles and counters."""
    pending_words = deque(words)
    total = sum(len(pairs) for _, pairs in words)
    reads = deque()
    stream = deque()
    replay = []

    tiles_in_flight = 0
    tile_transfers = {}
    array_queue = []
    bank_inputs = {}
    credit_arrivals = {}
    credits = [wcb_entries] * BANKS
    banks = [Bank(wcb_entries) for _ in range(BANKS)]

    req_ready = False
    part_ready = True
    issued = 0
    scattered = 0
    first_request = None
    last_partial = None
    stalls = {"request": 0, "partial": 0}

    edge = 0
    while scattered < total:
        # credits back from the banks
        for bank, count in enumerate(credit_arrivals.pop(edge, [0] * BANKS)):
            credits[bank] += count

        # rulebook read data
        while reads and reads[0][0] <= edge:
            stream.extend(reads.popleft()[1])

        # tile beat taken by the array
        tile = tile_transfers.pop(edge, None)
        if tile is not None:
            tiles_in_flight -= 1
            due = edge + rng.randint(*ARRAY_LATENCY)
            array_queue.append((due, edge, tile))
            array_queue.sort()

        # partial beat
        if array_queue and array_queue[0][0] <= edge:
            if part_ready:
                _, _, tile = array_queue.pop(0)
                ports = [[] for _ in range(BANKS)]
                for k, in_index, out_index in tile:
                    ports[out_index % BANKS].append(out_index // BANKS)
                    credits[out_index % BANKS] -= 1
                bank_inputs[edge + BANK_DECISION] = ports
                scattered += len(tile)
                last_partial = edge
            else:
                stalls["partial"] += 1

        # write-combining buffers
        ports = bank_inputs.pop(edge, [[] for _ in range(BANKS)])
        returned = [banks[bank].step(ports[bank]) for bank in range(BANKS)]
        if any(returned):
            arrival = credit_arrivals.setdefault(edge + CREDIT_RETURN, [0] * BANKS)
            for bank in range(BANKS):
                arrival[bank] += returned[bank]

        # tile request, selected in the next cycle
        if req_ready:
            if first_request is None:
                first_request = edge
            tiles_in_flight += 1
            tile = select_tile(replay, stream)
            assert tile, "an accepted request must receive at least one pair"
            issued += len(tile)
            tile_transfers[edge + TILE_LATENCY] = tile
        elif first_request is not None and issued < total:
            stalls["request"] += 1

        # rulebook prefetch
        queued = len(stream) + sum(len(pairs) for _, pairs in reads)
        if pending_words and queued + gs_model.PAIRS_PER_WORD <= PREFETCH_PAIRS:
            reads.append((edge + RULEBOOK_READ, pending_words.popleft()[1]))

        # ready registers for the next edge
        req_ready = tiles_in_flight < tile_entries and bool(replay or stream)
        part_ready = all(count >= 2 for count in credits)
        edge += 1

    return {
        "pairs": total,
        "cycles": last_partial - first_request,
        "wcb_peak": max(bank.peak for bank in banks),
        "stalls": stalls,
    }


def workload_words(tile, run):
    return [gs_model.unpack_word(word) for word in tile.run_words[run]]


def random_words(words, voxels, rng):
    """The same batches with input and output indices drawn uniformly."""
    return [(k, [(rng.randrange(voxels), rng.randrange(voxels)) for _ in pairs]) for k, pairs in words]


def tile_rate(tile, groups, wcb_entries, seed, uniform=False, tile_entries=TILE_ENTRIES):
    rng = random.Random(seed)
    pairs = 0
    cycles = 0
    for run in range(len(tile.runs)):
        words = workload_words(tile, run)
        for _ in range(groups):
            if uniform:
                words = random_words(words, tile.voxels, rng)
            stream = [(k, [(k, i, o) for i, o in p]) for k, p in words]
            phase = gather_scatter(stream, wcb_entries, rng, tile_entries)
            pairs += phase["pairs"]
            cycles += phase["cycles"]
    return pairs / cycles


def build_cycles(tile, groups):
    """Cycles of the phases outside the rate window, one hash access a cycle."""
    runs = len(tile.runs)
    return {
        "clear": gs_model.HASH_SLOTS,
        "coordinate load": max(math.ceil(tile.voxels / 8), tile.insert_accesses),
        "count pass": tile.count_accesses,
        "place pass": sum(tile.place_accesses),
        "feature load": runs * groups * math.ceil(tile.voxels / 4),
        "drain": tile.voxels,
    }


def read_coords(path):
    coords = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            coords.append(gs_model.coord_fields(int(line, 16)))
    return coords


def main():
    root = Path(__file__).resolve().parents[1]
    parser = argparse.ArgumentParser(description="Estimate the gather-scatter rate of a tile.")
    parser.add_argument("--coords", type=Path, default=root / "tests/cases/workload_coords.hex")
    parser.add_argument("--groups", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--entries", type=int, nargs="+", default=[4, 8, 12, 16])
    parser.add_argument("--tile-entries", type=int, nargs="+", default=[TILE_ENTRIES])
    arguments = parser.parse_args()

    print(f"building the rulebook of {arguments.coords.name}", flush=True)
    tile = gs_model.Tile(read_coords(arguments.coords))
    print(f"voxels {tile.voxels}  pairs {tile.pairs}  runs {len(tile.runs)}  groups {arguments.groups}")

    print(f"pairs a cycle, mean of {arguments.seeds} seeds of the array latency")
    print(f"{'TILE_ENTRIES':>12}  {'WCB_ENTRIES':>11}  {'workload':>8}  {'uniform':>8}")
    for tile_entries in arguments.tile_entries:
        for entries in arguments.entries:
            rates = []
            for uniform in (False, True):
                values = [tile_rate(tile, arguments.groups, entries, seed, uniform, tile_entries)
                          for seed in range(arguments.seeds)]
                rates.append(sum(values) / len(values))
            print(f"{tile_entries:>12}  {entries:>11}  {rates[0]:>8.2f}  {rates[1]:>8.2f}", flush=True)

    figures = build_cycles(tile, arguments.groups)
    print("build and load cycles, outside the rate window")
    for name, cycles in figures.items():
        print(f"  {name:<16} {cycles:>9}")
    print(f"  {'total':<16} {sum(figures.values()):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
