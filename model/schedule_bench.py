import argparse
import random
import sys
from pathlib import Path

from model import ekf_program, fp32, scene

SEND = 0x01
MARKER = 0x03
WINDOW = 0x06
WAIT = 0x05

TRACKS = 24
INFINITY = fp32.POSITIVE_INFINITY


def partition_word(address, u, v, d, new_track=False, marker=False):
    word = u | (v << 32) | (d << 64) | (address << 96)
    word |= int(new_track) << 104
    word |= int(marker) << 105
    return word


class Stream:
    def __init__(self):
        self.records = [ekf_program.Record() for _ in range(256)]
        self.parameter_sets = []
        self.active = None
        self.steps = []
        self.expected = []
        self.causes = set()

    def add_parameters(self, values):
        self.parameter_sets.append([fp32.from_float(value) for value in values])
        return len(self.parameter_sets) - 1

    def marker(self, parameter_set):
        self.steps.append((MARKER, parameter_set))
        self.active = self.parameter_sets[parameter_set]

    def send(self, address, measurement, new_track=False):
        record, result = ekf_program.step(self.records[address], measurement, self.active, new_track)
        self.records[address] = record
        self.expected.append(result.pack(address << 3))
        self.causes.add(result.cause)
        self.steps.append((SEND, partition_word(address, *measurement, new_track=new_track)))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{op:02x}{payload:032x}" for op, payload in self.steps] + ["00" + "0" * 32]
        (folder / "stim.hex").write_text("\n".join(lines) + "\n")
        (folder / "params.hex").write_text("".join(f"{w:08x}\n" for s in self.parameter_sets for w in s))
        (folder / "expect.hex").write_text("".join(f"{w:064x}\n" for w in self.expected))


def build(seed):
    generator = random.Random(seed)
    stream = Stream()
    normal_values = scene.default_parameters()
    normal = stream.add_parameters(normal_values)
    broken = stream.add_parameters(scene.default_parameters(dt=float("nan")))
    behind = stream.add_parameters(scene.default_parameters(translation=(0.0, 0.0, -100.0)))
    singular = stream.add_parameters(scene.default_parameters(r_u=-1.0e6, r_v=-1.0e6, r_d=-1.0e6))

    addresses = generator.sample(range(256), TRACKS)
    points = scene.make_points(TRACKS, seed)

    def measured(index, frame):
        return [fp32.from_float(value) for value in scene.measure(points[index], normal_values, seed, frame, index)]

    # new tracks, three of them failing
    stream.marker(normal)
    for index, address in enumerate(addresses):
        u, v, d = measured(index, 0)
        if index == 1:
            d = 0
        elif index == 2:
            d = fp32.from_float(-3.0)
        elif index == 3:
            u = INFINITY
        stream.send(address, [u, v, d], new_track=True)
    for point in points:
        scene.advance(point, normal_values)

    # full-rate frame, with one track three times back to back
    stream.marker(normal)
    stream.steps.append((WINDOW, 1))
    order = list(range(TRACKS))
    generator.shuffle(order)
    for position, index in enumerate(order):
        u, v, d = measured(index, 1)
        if index == 5:
            u = INFINITY
        repeats = 3 if position == 7 else 1
        for _ in range(repeats):
            stream.send(addresses[index], [u, v, d])
        if position == 12:
            stream.send(addresses[index], [u, v, d], new_track=True)
    stream.steps.append((WAIT, 0))
    stream.steps.append((WINDOW, 0))
    for point in points:
        scene.advance(point, normal_values)

    # one frame with each faulty parameter set, then a normal one
    for parameter_set, count in ((broken, 6), (normal, 6), (behind, 4), (singular, 4), (normal, TRACKS)):
        stream.marker(parameter_set)
        for index in generator.sample(range(TRACKS), count):
            stream.send(addresses[index], measured(index, 2))
    stream.steps.append((WAIT, 0))
    return stream


def from_case(folder, partition):
    # the measurements and results of one partition in a case of the whole bank
    stream = Stream()
    words = [int(line, 16) for line in (folder / "params.hex").read_text().split()]
    count = len(ekf_program.PARAMETER_NAMES)
    for start in range(0, len(words), count):
        stream.parameter_sets.append(words[start:start + count])
    pending = None
    first = True
    for line in (folder / "stim.hex").read_text().split():
        op, payload = int(line[:2], 16), int(line[2:], 16)
        if op == 0x02:
            pending = payload & 0xFF
            if first:
                stream.steps.append((MARKER, pending))
                pending, first = None, False
        elif op == 0x01:
            if (payload >> 108) & 1 and pending is not None:
                stream.steps.append((MARKER, pending))
                pending = None
            track = (payload >> 96) & 0x7FF
            if track & 7 == partition:
                word = payload & ((1 << 96) - 1)
                stream.steps.append((SEND, word | (track >> 3) << 96 | ((payload >> 107) & 1) << 104))
        elif op == 0x03:
            stream.steps.append((WAIT, 0))
    for line in (folder / "expect.hex").read_text().split():
        value = int(line, 16)
        if (value >> 192) & 7 == partition:
            stream.expected.append(value & ~(7 << 192))
            stream.causes.add((value >> 227) & 7)
    return stream


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected results of the partition bench")
    parser.add_argument("--out", default="build/partition/bench")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--case", help="take one partition's share of a case folder instead")
    parser.add_argument("--partition", type=int, default=0)
    arguments = parser.parse_args()

    if arguments.case:
        stream = from_case(Path(arguments.case), arguments.partition)
    else:
        stream = build(arguments.seed)
    stream.write(Path(arguments.out))
    print(f"{len(stream.expected)} results, causes {sorted(stream.causes)}")
    if not arguments.case and stream.causes != set(range(7)):
        print("not every fault cause occurs", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
