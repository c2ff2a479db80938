import argparse
import random
import sys
from collections import deque

PARTITIONS = 8
COLUMNS = 4
SKID_ENTRIES = 2
SLOT_CYCLES = 512
CLOCK_NS = 1.25


class Spine:
    """Cycle model of the input stage, the column stages and the partition intakes."""

    def __init__(self, intake_entries=16, slot_cycles=SLOT_CYCLES):
        self.intake_entries = intake_entries
        self.slot_cycles = slot_cycles
        self.west = deque()
        self.columns = [deque() for _ in range(COLUMNS)]
        self.pins = [None] * PARTITIONS
        self.intakes = [deque() for _ in range(PARTITIONS)]
        self.ready = [False] * PARTITIONS
        self.slot_end = [0] * PARTITIONS
        self.updates = [[] for _ in range(PARTITIONS)]

    def run(self, track_ids, limit=10_000_000):
        pending = deque(track_ids)
        remaining = len(track_ids)
        cycle = 0
        while remaining and cycle < limit:
            # decisions from the flops of this cycle
            take_source = bool(pending) and len(self.west) < SKID_ENTRIES
            take_west = bool(self.west) and len(self.columns[0]) < SKID_ENTRIES
            moves = []
            for column, stage in enumerate(self.columns):
                if not stage:
                    moves.append(None)
                    continue
                partition = stage[0] % PARTITIONS
                if partition // 2 == column:
                    moves.append(("partition", partition) if self.ready[partition] else None)
                elif len(self.columns[column + 1]) < SKID_ENTRIES:
                    moves.append(("east", column + 1))
                else:
                    moves.append(None)
            starts = [cycle >= self.slot_end[p] and bool(self.intakes[p]) for p in range(PARTITIONS)]

            # partitions: slot start, pin register into the intake
            arrivals = [None] * PARTITIONS
            for column in reversed(range(COLUMNS)):
                move = moves[column]
                if move is None:
                    continue
                word = self.columns[column].popleft()
                if move[0] == "partition":
                    arrivals[move[1]] = word
                else:
                    self.columns[move[1]].append(word)
            for p in range(PARTITIONS):
                if starts[p]:
                    track = self.intakes[p].popleft()
                    self.slot_end[p] = cycle + self.slot_cycles
                    self.updates[p].append((track, self.slot_end[p]))
                    remaining -= 1
                if self.pins[p] is not None:
                    self.intakes[p].append(self.pins[p])
                    assert len(self.intakes[p]) <= self.intake_entries, "intake overflow"

                # a word may still land in the pin register on this edge
                in_flight = 1 if self.ready[p] else 0
                self.pins[p] = arrivals[p]
                self.ready[p] = len(self.intakes[p]) + in_flight < self.intake_entries

            if take_west:
                self.columns[0].append(self.west.popleft())
            if take_source:
                self.west.append(pending.popleft())
            cycle += 1
        return max(self.slot_end)


def frame_cycles(track_ids, intake_entries=16):
    spine = Spine(intake_entries)
    cycles = spine.run(track_ids)
    for p in range(PARTITIONS):
        expected = [t for t in track_ids if t % PARTITIONS == p]
        assert [t for t, _ in spine.updates[p]] == expected, "measurement order changed"
    return cycles


def microseconds(cycles):
    return cycles * CLOCK_NS / 1000.0


def main():
    parser = argparse.ArgumentParser(description="frame time of the spine and intakes")
    parser.add_argument("--tracks", type=int, default=2048)
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--entries", type=int, nargs="+", default=[16, 4])
    arguments = parser.parse_args()

    in_order = list(range(arguments.tracks))
    for entries in arguments.entries:
        cycles = frame_cycles(in_order, entries)
        print(f"{entries:2d} entries, ID order: {cycles} cycles, {microseconds(cycles):.1f} us")
        times = []
        for seed in range(1, arguments.seeds + 1):
            shuffled = list(in_order)
            random.Random(seed).shuffle(shuffled)
            cycles = frame_cycles(shuffled, entries)
            times.append(microseconds(cycles))
            print(f"{entries:2d} entries, random order seed {seed}: {cycles} cycles, {times[-1]:.1f} us")
        print(f"{entries:2d} entries, random order: {min(times):.1f} to {max(times):.1f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
