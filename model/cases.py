import argparse
import os
import random
import sys

from model import fp32, scene
from model.ekf_program import MEASUREMENT_WORDS, PARAMETER_NAMES, PROGRAMS, RECORD_WORDS, Record, execute, step

PARTITIONS = 8
COMMIT_SETTLE_CYCLES = 32

OPCODE_MEASUREMENT = 0x01
OPCODE_COMMIT = 0x02
OPCODE_WAIT_RESULTS = 0x03
OPCODE_IDLE = 0x04
OPCODE_WAIT_COPY = 0x05


def measurement_word(track_id, u, v, d, new_track, start_of_frame):
    return u | (v << 32) | (d << 64) | (track_id << 96) | (int(new_track) << 107) | (int(start_of_frame) << 108)


class Bank:
    """Transaction-level model of the eight partitions and the parameter copy."""

    def __init__(self):
        self.records = [[Record() for _ in range(256)] for _ in range(PARTITIONS)]
        self.parameters = None
        self.pending = None

    def commit(self, words):
        # the first commit after a reset is copied at once, later ones wait for a frame start
        if self.parameters is None:
            self.parameters = list(words)
        else:
            assert self.pending is None, "commit while a commit is pending"
            self.pending = list(words)

    def measure(self, track_id, measurement, new_track, start_of_frame):
        assert self.parameters is not None, "measurement before the first copy"
        if start_of_frame and self.pending is not None:
            self.parameters, self.pending = self.pending, None
        partition, address = track_id % PARTITIONS, track_id // PARTITIONS
        record = self.records[partition][address]
        written, result = step(record, measurement, self.parameters, new_track)
        self.records[partition][address] = written
        return result


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.bank = Bank()
        self.parameter_sets = []
        self.stimulus = []
        self.expected = []
        self.results = []
        self.measurements = 0

    def add_parameters(self, values):
        words = [value if isinstance(value, int) else fp32.from_float(value) for value in values]
        self.parameter_sets.append(words)
        return len(self.parameter_sets) - 1

    def commit(self, index):
        # a later commit waits for every result, so no earlier start-of-frame can still take it
        later = self.bank.parameters is not None
        if later:
            self.wait_results()
        self.stimulus.append((OPCODE_COMMIT, index))
        self.bank.commit(self.parameter_sets[index])
        if later:
            self.idle(COMMIT_SETTLE_CYCLES)

    def wait_copy(self):
        self.stimulus.append((OPCODE_WAIT_COPY, 0))

    def idle(self, cycles):
        self.stimulus.append((OPCODE_IDLE, cycles))

    def wait_results(self):
        self.stimulus.append((OPCODE_WAIT_RESULTS, 0))

    def measure(self, track_id, values, new_track=False, start_of_frame=False):
        words = [value if isinstance(value, int) else fp32.from_float(value) for value in values]
        self.stimulus.append((OPCODE_MEASUREMENT, measurement_word(track_id, *words, new_track, start_of_frame)))
        result = self.bank.measure(track_id, words, new_track, start_of_frame)
        self.results.append(result)
        self.expected.append(result.pack(track_id))
        self.measurements += 1
        return result

    def files(self):
        stimulus = "".join(f"{opcode:02X}{payload:032X}\n" for opcode, payload in self.stimulus)
        parameters = "".join(f"{word:08X}\n" for words in self.parameter_sets for word in words)
        expected = "".join(f"{word:064X}\n" for word in self.expected)
        info = (f"measurements {self.measurements}\n"
                f"results {len(self.expected)}\n"
                f"parameter_sets {len(self.parameter_sets)}\n")
        return {"stim.hex": stimulus, "params.hex": parameters, "expect.hex": expected, "info.txt": info}


class Scene:
    """True points that move with the ego motion of the frame's parameter set."""

    def __init__(self, seed, track_ids, depth=(5.0, 60.0)):
        self.seed = seed
        self.points = dict(zip(track_ids, scene.make_points(len(track_ids), seed, depth)))
        self.frame = 0

    def advance(self, parameters):
        for point in self.points.values():
            scene.advance(point, parameters)
        self.frame += 1

    def measure(self, track_id, parameters):
        return scene.measure(self.points[track_id], parameters, self.seed, self.frame, track_id)


def run_frame(case, world, parameters, order, new_track, first=True):
    for position, track_id in enumerate(order):
        case.measure(track_id, world.measure(track_id, parameters), new_track, first and position == 0)


def build_frame64():
    case = Case("frame64", "one frame initializing 64 tracks in ID order, then a frame updating them")
    parameters = scene.default_parameters()
    case.commit(case.add_parameters(parameters))
    case.wait_copy()
    order = list(range(64))
    world = Scene(64, order)
    run_frame(case, world, parameters, order, True)
    world.advance(parameters)
    run_frame(case, world, parameters, order, False)
    case.wait_results()
    return case


def build_workload():
    case = Case("workload", "four frames of 128 tracks in ID order sent without a pause, updates after the first")
    parameters = scene.default_parameters()
    case.commit(case.add_parameters(parameters))
    case.wait_copy()
    order = list(range(128))
    world = Scene(128, order)
    for frame in range(4):
        run_frame(case, world, parameters, order, frame == 0)
        world.advance(parameters)
    case.wait_results()
    return case


def build_random256():
    case = Case("random256", "256 tracks spread over all IDs, an initialization frame and an update frame, each in random ID order")
    parameters = scene.default_parameters()
    case.commit(case.add_parameters(parameters))
    case.wait_copy()
    generator = random.Random("random256")
    track_ids = generator.sample(range(2048), 256)
    world = Scene(256, track_ids)
    run_frame(case, world, parameters, track_ids, True)
    world.advance(parameters)
    order = list(track_ids)
    generator.shuffle(order)
    run_frame(case, world, parameters, order, False)
    case.wait_results()
    return case


def build_same_track():
    case = Case("same_track", "one track of partition 5 initialized and updated five times in consecutive slots")
    parameters = scene.default_parameters()
    case.commit(case.add_parameters(parameters))
    case.wait_copy()
    track_id = 0x2A5
    world = Scene(5, [track_id])
    for frame in range(6):
        case.measure(track_id, world.measure(track_id, parameters), frame == 0, True)
        world.advance(parameters)
    case.wait_results()
    return case


def build_commit():
    case = Case("commit", "commits between and at frame starts, with the last measurement of a frame going to a far column")
    old = scene.default_parameters()
    turn = scene.default_parameters(yaw=-0.004, pitch=0.002, translation=(-0.006, 0.001, -0.05))
    slow = scene.default_parameters(yaw=0.001, translation=(0.0, 0.0, -0.01), r_u=1.0, r_v=1.0)
    old_index, turn_index, slow_index = (case.add_parameters(values) for values in (old, turn, slow))
    case.commit(old_index)
    case.wait_copy()
    order = list(range(32))
    world = Scene(32, order)

    # frame 0 initializes, frame 1 carries a commit in its middle
    run_frame(case, world, old, order, True)
    world.advance(old)
    run_frame(case, world, old, order[:16], False)
    case.commit(turn_index)
    run_frame(case, world, old, order[16:-1], False, first=False)

    # the last measurement of the frame goes to partition 7, and the old set must give another result than the new
    track_id = order[-1]
    assert track_id % PARTITIONS == 7
    before = case.bank.records[track_id % PARTITIONS][track_id // PARTITIONS]
    values = world.measure(track_id, old)
    last = case.measure(track_id, values)
    words = [fp32.from_float(value) for value in values]
    _, alternative = step(before, words, case.parameter_sets[turn_index], False)
    assert alternative.pack(track_id) != last.pack(track_id), "old and new sets give the same result"

    # frame 2 starts one step after that measurement, under the new set
    world.advance(turn)
    run_frame(case, world, turn, order, False)

    # frame 3 ends on partition 6, and the next commit comes just before frame 4 starts
    world.advance(turn)
    ending_on_six = [t for t in order if t != 30] + [30]
    run_frame(case, world, turn, ending_on_six, False)
    case.commit(slow_index)
    world.advance(slow)
    run_frame(case, world, slow, order, False)
    case.wait_results()
    return case


def build_faults():
    case = Case("faults", "every fault cause: bad disparities, an overflowing initialization, a depth behind the camera, "
                          "a NaN parameter set then a corrected one, non-finite measurements and a singular innovation covariance")
    good = scene.default_parameters()
    good_index = case.add_parameters(good)
    broken = [fp32.from_float(value) for value in good]
    broken[PARAMETER_NAMES.index("r11")] = 0xFFC00001
    broken_index = case.add_parameters(broken)
    degenerate = scene.default_parameters(r_u=0.0, r_v=0.0, r_d=0.0, q_pos_xy=0.0, q_pos_z=0.0, q_vel_xy=0.0,
                                          q_vel_z=0.0, p0_pos_xy=0.0, p0_pos_z=0.0, p0_vel=0.0)
    degenerate_index = case.add_parameters(degenerate)
    nan = fp32.CANONICAL_NAN
    infinity = fp32.POSITIVE_INFINITY

    case.commit(good_index)
    case.wait_copy()
    healthy = list(range(16))
    world = Scene(16, healthy + [16, 17, 18, 19, 20, 21, 40, 41, 42, 43])

    # initialization faults
    run_frame(case, world, good, healthy, True)
    u, v, _ = world.measure(16, good)
    case.measure(16, [u, v, 0.0], True)
    case.measure(17, [u, v, -2.0], True)
    case.measure(18, [u, v, 1e-37], True)
    case.measure(19, [u, v, 1e6], True)
    case.measure(20, [u, v, fp32.SIGN_BIT], True)
    case.measure(21, [nan, v, 8.0], True)

    # update faults from the measurement and from the depth
    world.advance(good)
    run_frame(case, world, good, healthy, False)
    case.measure(16, world.measure(16, good), False)
    case.measure(19, world.measure(19, good), False)
    u, v, d = world.measure(5, good)
    case.measure(5, [nan, v, d], False)
    u, v, d = world.measure(6, good)
    case.measure(6, [u, v, infinity], False)

    # a NaN parameter set, then the corrected one
    case.commit(broken_index)
    world.advance(good)
    run_frame(case, world, good, healthy, False)
    case.commit(good_index)
    world.advance(good)
    run_frame(case, world, good, healthy, False)

    # zero covariance and noise make the innovation covariance singular
    case.commit(degenerate_index)
    world.advance(degenerate)
    singular = [40, 41, 42, 43]
    run_frame(case, world, degenerate, singular, True)
    case.measure(0, world.measure(0, degenerate), False)
    world.advance(degenerate)
    run_frame(case, world, degenerate, singular, False)
    case.wait_results()

    causes = {result.cause for result in case.results}
    missing = set(range(1, 7)) - causes
    assert not missing, f"fault causes {sorted(missing)} never occur"
    return case


def build_after_reset():
    case = Case("after_reset", "a commit, 16 new tracks and one update frame, run from an empty store after a core reset")
    parameters = scene.default_parameters()
    case.commit(case.add_parameters(parameters))
    case.wait_copy()
    order = [3, 12, 25, 38, 47, 50, 61, 70, 1000, 1013, 1022, 1031, 2040, 2045, 2046, 2047]
    world = Scene(99, order)

    # the last four arrive without the new-track bit and start from the cleared records
    for position, track_id in enumerate(order):
        case.measure(track_id, world.measure(track_id, parameters), position < 12, position == 0)
    world.advance(parameters)
    run_frame(case, world, parameters, order, False)
    case.wait_results()
    return case


# Scene seeds and partition-0 addresses whose measurements on the predicted projection make an
# innovation cancel to below 2^15 units of the product's last place, in carry-save patterns that the
# anticipator's terms at bits 14 and 16 of the FMA decide. They were picked by running the innovations
# of 199 seeds through the FMA with those terms altered, which changed the result of one track in 340.
CANCEL_TRACKS = [(80, [18, 204]), (94, [1, 178, 219])]
CANCEL_LEAD_LIMIT = 15


def on_prediction(record, parameters):
    """Measurement words at the projection that the update of the record predicts."""
    inputs = dict(zip(RECORD_WORDS, record.words))
    inputs.update(zip(MEASUREMENT_WORDS, [0, 0, 0]))
    inputs.update(zip(PARAMETER_NAMES, parameters))
    values = execute("update", inputs)
    p = dict(zip(PARAMETER_NAMES, parameters))
    one = fp32.from_float(1.0)
    u = fp32.fma(p["cx"], one, fp32.multiply(p["fx"], values["xn"]))
    v = fp32.fma(p["cy"], one, fp32.multiply(p["fy"], values["yn"]))
    d = fp32.multiply(p["fb"], values["iz"])
    return [u, v, d]


def cancellation_lead(a, b, c, negate_product, negate_addend):
    """Leading one of an exact multiply-add sum, counted from the last place of the product."""
    if fp32.is_zero(a) or fp32.is_zero(b) or fp32.is_zero(c):
        return None
    (mantissa_a, exponent_a), (mantissa_b, exponent_b) = fp32._significand(a), fp32._significand(b)
    mantissa_c, exponent_c = fp32._significand(c)
    shift = exponent_c - exponent_a - exponent_b
    if shift < 0:
        return None
    product = mantissa_a * mantissa_b
    addend = mantissa_c << shift
    if ((a ^ b) >> 31) ^ int(negate_product) != (c >> 31) ^ int(negate_addend):
        addend = -addend
    total = abs(product + addend)
    return total.bit_length() - 1 if total else None


def innovation_leads(record, measurement, parameters):
    inputs = dict(zip(RECORD_WORDS, record.words))
    inputs.update(zip(MEASUREMENT_WORDS, measurement))
    inputs.update(zip(PARAMETER_NAMES, parameters))
    values = execute("update", inputs)
    leads = []
    for operation in PROGRAMS["update"]:
        if operation[0] == "fma" and operation[1] in ("yu", "yv", "yd"):
            _, _, a, b, c, negate_product, negate_addend = operation
            leads.append(cancellation_lead(values[a], values[b], values[c], negate_product, negate_addend))
    return leads


def build_cancel():
    case = Case("cancel", "five tracks of partition 0 initialized and then measured exactly at their predicted projection, "
                          "with focal lengths that are not round numbers, so that the innovations cancel to the "
                          "rounding residue of the projection")
    parameters = scene.default_parameters(fx=801.7, fy=801.2, fb=96.2)
    index = case.add_parameters(parameters)
    case.commit(index)
    case.wait_copy()
    words = case.parameter_sets[index]

    # initialization frame, the points of each scene spread over all 256 addresses of partition 0
    track_ids = []
    for seed, addresses in CANCEL_TRACKS:
        world = Scene(seed, [PARTITIONS * address for address in range(256)])
        for address in addresses:
            track_ids.append(PARTITIONS * address)
            case.measure(track_ids[-1], world.measure(track_ids[-1], parameters), True, len(track_ids) == 1)
    assert len(set(track_ids)) == len(track_ids), "the scenes share an address"

    # update frame on the predicted projections
    first = True
    for track_id in track_ids:
        record = case.bank.records[0][track_id // PARTITIONS]
        measurement = on_prediction(record, words)
        leads = innovation_leads(record, measurement, words)
        assert any(lead is not None and lead < CANCEL_LEAD_LIMIT for lead in leads), \
            f"track {track_id}: no innovation cancels below bit {CANCEL_LEAD_LIMIT} ({leads})"
        case.measure(track_id, measurement, False, first)
        first = False
    case.wait_results()
    return case


BUILDERS = [build_frame64, build_workload, build_random256, build_same_track, build_commit, build_faults,
            build_after_reset, build_cancel]


def readme(cases):
    width = max(len(case.name) for case in cases) + 4
    rule = "=" * width + "  " + "=" * 100
    lines = [
        "Test cases",
        "==========",
        "",
        "The case folders are written by the reference model with ``python3 -m model.cases --out tests/cases``",
        "from the repository root, and ``--check`` compares them with the committed files. Each folder holds",
        "``stim.hex``, ``params.hex``, ``expect.hex`` and ``info.txt``. Every case starts from a reset bank, so its",
        "first steps are a commit and a wait for the copy.",
        "",
        rule,
        "case".ljust(width) + "  " + "contents",
        rule,
    ]
    for case in cases:
        counts = f" ({case.measurements} measurements)"
        lines.append(f"``{case.name}``".ljust(width) + "  " + case.description + counts)
    lines += [rule, ""]
    return "\n".join(lines)


def generate():
    cases = [builder() for builder in BUILDERS]
    files = {}
    for case in cases:
        for name, text in case.files().items():
            files[os.path.join(case.name, name)] = text
    files["README.rst"] = readme(cases)
    return cases, files


def main():
    parser = argparse.ArgumentParser(description="write the test cases from the reference model")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    arguments = parser.parse_args()

    cases, files = generate()
    if arguments.check:
        differences = []
        for name, text in files.items():
            path = os.path.join(arguments.out, name)
            if not os.path.exists(path):
                differences.append(f"missing {path}")
            elif open(path).read() != text:
                differences.append(f"differs {path}")
        for case in cases:
            present = set(os.listdir(os.path.join(arguments.out, case.name))) if os.path.isdir(
                os.path.join(arguments.out, case.name)) else set()
            for extra in sorted(present - set(case.files())):
                differences.append(f"extra {os.path.join(arguments.out, case.name, extra)}")
        for line in differences:
            print(line)
        print("cases match" if not differences else f"{len(differences)} differences")
        return 1 if differences else 0

    for name, text in files.items():
        path = os.path.join(arguments.out, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    for case in cases:
        causes = sorted({result.cause for result in case.results} - {0})
        print(f"{case.name}: {case.measurements} measurements, {len(case.parameter_sets)} parameter sets,"
              f" fault causes {causes or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
